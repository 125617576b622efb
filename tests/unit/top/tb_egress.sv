// Egress crossbar unit test: each lane's peak rate with grant held high, FIFO depth against
// the credit loop, chunk-atomic round-robin arbitration, next-hop changes under traffic, and
// no path from egr_grant to the port outputs.

// Result source of one lane, with the lane's own credit loop: the credit passes an input
// register, the packer's count register and one pipeline stage before the output register.
// It sends while it holds a credit and at most one flit every GAP cycles.
module egress_lane_source
  import sre_pkg::*;
#(
  parameter int LANE = 0,
  parameter int GAP = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable,
  input  logic              short_chunks,
  input  logic              credit,
  output logic              valid,
  output logic [DATA_W-1:0] data,
  output logic [SIDE_W-1:0] side,
  output int                sent,
  output int                stalls
);

  int credits;
  int seq;
  int left;
  int wait_cycles;
  logic go;
  logic credit_q;
  logic stage_valid;
  logic [DATA_W-1:0] stage_data;
  logic [SIDE_W-1:0] stage_side;

  // a chunk once started is finished, since its port stays locked to it
  assign go = (enable || left != 0) && credits > 0 && wait_cycles == 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 0;
      seq <= 0;
      left <= 0;
      credit_q <= 1'b0;
      stage_valid <= 1'b0;
      valid <= 1'b0;
      sent <= 0;
      stalls <= 0;
      wait_cycles <= 0;
    end else begin
      stalls <= stalls + int'((enable || left != 0) && wait_cycles == 0 && credits == 0);
      stage_valid <= 1'b0;
      wait_cycles <= go ? GAP - 1 : (wait_cycles != 0) ? wait_cycles - 1 : 0;
      if (go) begin
        int length;
        int remaining;
        length = short_chunks ? 1 + int'($urandom_range(0, 5)) : 16;
        remaining = (left == 0) ? length : left;
        stage_valid <= 1'b1;
        stage_data <= '0;
        stage_data[31:0] <= seq;
        stage_data[34:32] <= 3'(LANE);
        stage_side <= '0;
        stage_side[SIDE_SOP] <= left == 0;
        stage_side[SIDE_EOP] <= remaining == 1;
        left <= remaining - 1;
        seq <= seq + 1;
        sent <= sent + 1;
      end
      valid <= stage_valid;
      if (stage_valid) begin
        data <= stage_data;
        side <= stage_side;
      end
      credit_q <= credit;
      credits <= credits + int'(credit_q) - int'(go);
    end
  end

endmodule

module tb_egress;
  import sre_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = !clk;

  int errors = 0;

  // Four crossbars. Sets 0 and 1 run at the lanes' merge width, set 2 at four pairs per cycle,
  // where a lane may send a flit on every cycle; sets 1 and 3 are one entry short on every lane
  // and must fall below the peak rate.
  localparam int SETS = 4;
  // Credit loop of the source above through the crossbar, in cycles, near and far lanes
  localparam int SOURCE_NEAR_LOOP = 7;
  localparam int SOURCE_FAR_LOOP = 9;
  localparam int WIDTH [SETS] = '{LANE_MERGE_WIDTH, LANE_MERGE_WIDTH, 4, 4};
  localparam bit SHORT [SETS] = '{1'b0, 1'b1, 1'b0, 1'b1};

  logic [LANES-1:0]        enable;
  logic                    short_chunks;
  logic [LANES-1:0]        lane_valid [SETS];
  logic [LANES*DATA_W-1:0] lane_data [SETS];
  logic [LANES*SIDE_W-1:0] lane_side [SETS];
  logic [LANES-1:0]        lane_credit [SETS];
  logic [LANES-1:0]        credits_home [SETS];
  logic [LANES-1:0]        repeater_busy [SETS];
  int                      sent [SETS][LANES];
  int                      stalls [SETS][LANES];
  logic                    hop_load;
  logic [3*LANES-1:0]      hop_value;
  logic [PORTS-1:0]        egr_valid [SETS];
  logic [PORTS*DATA_W-1:0] egr_data [SETS];
  logic [PORTS*SIDE_W-1:0] egr_side [SETS];
  logic [3*PORTS-1:0]      egr_lane [SETS];
  logic [PORTS-1:0]        egr_grant;

  for (genvar s = 0; s < SETS; s++) begin : g_set
    for (genvar l = 0; l < LANES; l++) begin : g_source
      egress_lane_source #(
        .LANE(l),
        .GAP (PAIRS_PER_FLIT / WIDTH[s])
      ) u_source (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (enable[l]),
        .short_chunks(short_chunks),
        .credit      (lane_credit[s][l]),
        .valid       (lane_valid[s][l]),
        .data        (lane_data[s][DATA_W*l +: DATA_W]),
        .side        (lane_side[s][SIDE_W*l +: SIDE_W]),
        .sent        (sent[s][l]),
        .stalls      (stalls[s][l])
      );
    end

    // Full sets keep the crossbar's own loop counts. A short set is sized for loops one send
    // interval shorter than the source's, one entry less per FIFO.
    if (SHORT[s]) begin : g_short
      localparam int CUT = PAIRS_PER_FLIT / WIDTH[s];

      sre_egress #(
        .MERGE_WIDTH(WIDTH[s]),
        .NEAR_LOOP  (SOURCE_NEAR_LOOP - CUT),
        .FAR_LOOP   (SOURCE_FAR_LOOP - CUT)
      ) u_dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .accept       ('1),
        .lane_valid   (lane_valid[s]),
        .lane_data    (lane_data[s]),
        .lane_side    (lane_side[s]),
        .lane_credit  (lane_credit[s]),
        .credits_home (credits_home[s]),
        .repeater_busy(repeater_busy[s]),
        .hop_load     (hop_load),
        .hop_value    (hop_value),
        .egr_valid    (egr_valid[s]),
        .egr_data     (egr_data[s]),
        .egr_side     (egr_side[s]),
        .egr_lane     (egr_lane[s]),
        .egr_grant    (egr_grant)
      );
    end else begin : g_full
      sre_egress #(
        .MERGE_WIDTH(WIDTH[s])
      ) u_dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .accept       ('1),
        .lane_valid   (lane_valid[s]),
        .lane_data    (lane_data[s]),
        .lane_side    (lane_side[s]),
        .lane_credit  (lane_credit[s]),
        .credits_home (credits_home[s]),
        .repeater_busy(repeater_busy[s]),
        .hop_load     (hop_load),
        .hop_value    (hop_value),
        .egr_valid    (egr_valid[s]),
        .egr_data     (egr_data[s]),
        .egr_side     (egr_side[s]),
        .egr_lane     (egr_lane[s]),
        .egr_grant    (egr_grant)
      );
    end
  end

  // Scoreboard on the first crossbar
  int   next_seq [LANES];
  int   received [LANES];
  int   port_flits [PORTS];
  int   chunks [LANES];
  logic owned [PORTS];
  int   owner [PORTS];
  logic [LANES-1:0] lane_open;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        if (egr_valid[0][p] && egr_grant[p]) begin
          automatic int lane = int'(egr_lane[0][3*p +: 3]);
          automatic logic [DATA_W-1:0] data = egr_data[0][DATA_W*p +: DATA_W];
          automatic logic [SIDE_W-1:0] side = egr_side[0][SIDE_W*p +: SIDE_W];
          port_flits[p]++;
          if (int'(data[34:32]) != lane) begin
            $error("port %0d: egr_lane %0d but flit of lane %0d", p, lane, data[34:32]);
            errors++;
          end
          if (int'(data[31:0]) != next_seq[lane]) begin
            $error("lane %0d: flit %0d out of order, expected %0d", lane, data[31:0], next_seq[lane]);
            errors++;
          end
          next_seq[lane] = int'(data[31:0]) + 1;
          received[lane]++;
          if (side[SIDE_SOP]) begin
            if (owned[p]) begin
              $error("port %0d: chunk of lane %0d starts inside a chunk of lane %0d", p, lane, owner[p]);
              errors++;
            end
            if (lane_open[lane]) begin
              $error("lane %0d: new chunk before the last one ended", lane);
              errors++;
            end
            owned[p] = 1'b1;
            owner[p] = lane;
            lane_open[lane] = 1'b1;
            chunks[lane]++;
          end else if (!owned[p] || owner[p] != lane) begin
            $error("port %0d: flit of lane %0d outside its chunk", p, lane);
            errors++;
          end
          if (side[SIDE_EOP]) begin
            owned[p] = 1'b0;
            lane_open[lane] = 1'b0;
          end
        end
      end
    end
  end

  // The outputs may change only at the clock edge, whatever the grant does in the cycle.
  logic [PORTS-1:0]        held_valid;
  logic [PORTS*DATA_W-1:0] held_data;
  logic [PORTS*SIDE_W-1:0] held_side;
  logic [3*PORTS-1:0]      held_lane;
  logic                    grant_random;
  logic                    grant_all;

  initial begin
    egr_grant = '0;
    forever begin
      @(posedge clk);
      #0.1;
      held_valid = egr_valid[0];
      held_data = egr_data[0];
      held_side = egr_side[0];
      held_lane = egr_lane[0];
      for (int step = 0; step < 3; step++) begin
        egr_grant = grant_all ? '1 : grant_random ? PORTS'($urandom) : '0;
        #0.1;
        if (egr_valid[0] !== held_valid || egr_data[0] !== held_data ||
            egr_side[0] !== held_side || egr_lane[0] !== held_lane) begin
          $error("egress outputs moved with egr_grant inside a cycle");
          errors++;
        end
      end
      if (grant_all) begin
        egr_grant = '1;
      end else if (grant_random) begin
        egr_grant = PORTS'($urandom) | PORTS'($urandom);
      end else begin
        egr_grant = '0;
      end
    end
  end

  task automatic set_hops(input logic [3*LANES-1:0] hops);
    @(negedge clk);
    hop_value = hops;
    hop_load = 1'b1;
    @(negedge clk);
    hop_load = 1'b0;
  endtask

  task automatic drain_and_check(input string phase);
    int total_sent;
    int total_received;
    enable = '0;
    grant_random = 1'b0;
    grant_all = 1'b1;
    repeat (200) @(posedge clk);
    for (int l = 0; l < LANES; l++) begin
      if (received[l] != sent[0][l]) begin
        $error("%s: lane %0d sent %0d flits, %0d left", phase, l, sent[0][l], received[l]);
        errors++;
      end
      total_sent += sent[0][l];
      total_received += received[l];
    end
    if (credits_home[0] !== '1 || repeater_busy[0] !== '0) begin
      $error("%s: credits not home after drain (%b)", phase, credits_home[0]);
      errors++;
    end
    $display("%s: %0d flits sent, %0d received", phase, total_sent, total_received);
  endtask

  initial begin
    int stalls_before [SETS][LANES];
    int rate_flits [SETS][PORTS];
    int best;
    int worst;

    enable = '0;
    short_chunks = 1'b0;
    hop_load = 1'b0;
    hop_value = 24'hFAC688;
    grant_random = 1'b0;
    grant_all = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      owned[p] = 1'b0;
    end
    lane_open = '0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // Peak rate: every lane to its own port, grant always high
    grant_all = 1'b1;
    enable = '1;
    repeat (100) @(posedge clk);
    for (int s = 0; s < SETS; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        rate_flits[s][p] = 0;
        stalls_before[s][p] = stalls[s][p];
      end
    end
    repeat (400) begin
      @(posedge clk);
      for (int s = 0; s < SETS; s++) begin
        for (int p = 0; p < PORTS; p++) begin
          rate_flits[s][p] += int'(egr_valid[s][p] && egr_grant[p]);
        end
      end
    end
    for (int s = 0; s < SETS; s++) begin
      automatic int peak = 400 * WIDTH[s] / PAIRS_PER_FLIT;
      for (int p = 0; p < PORTS; p++) begin
        $display("merge width %0d, lane %0d: %0d flits in 400 cycles of %0d at peak rate%s",
                 WIDTH[s], p, rate_flits[s][p], peak, SHORT[s] ? ", one entry short" : "");
        if (!SHORT[s] && (rate_flits[s][p] != peak || stalls[s][p] != stalls_before[s][p])) begin
          $error("merge width %0d: lane %0d stalls %0d cycles for credits", WIDTH[s], p,
                 stalls[s][p] - stalls_before[s][p]);
          errors++;
        end
        if (SHORT[s] && rate_flits[s][p] >= peak) begin
          $error("merge width %0d: lane %0d keeps its peak rate one entry short", WIDTH[s], p);
          errors++;
        end
      end
    end
    drain_and_check("peak rate");

    // Shared ports: lanes 0 to 3 on port 0, lanes 4 to 7 on port 5, random grants
    set_hops({3'd5, 3'd5, 3'd5, 3'd5, 3'd0, 3'd0, 3'd0, 3'd0});
    short_chunks = 1'b1;
    grant_all = 1'b0;
    grant_random = 1'b1;
    enable = '1;
    repeat (3000) @(posedge clk);
    best = 0;
    worst = 1 << 30;
    for (int l = 0; l < LANES; l++) begin
      best = (chunks[l] > best) ? chunks[l] : best;
      worst = (chunks[l] < worst) ? chunks[l] : worst;
    end
    drain_and_check("shared ports");
    $display("chunks per lane between %0d and %0d", worst, best);
    if (best - worst > best / 10 + 2) begin
      $error("round robin is unfair: %0d to %0d chunks per lane", worst, best);
      errors++;
    end

    // Next hops change under traffic
    short_chunks = 1'b1;
    grant_all = 1'b0;
    grant_random = 1'b1;
    enable = '1;
    repeat (40) begin
      repeat (int'($urandom_range(5, 60))) @(posedge clk);
      set_hops(24'($urandom));
    end
    drain_and_check("next hop changes");

    if (errors == 0) begin
      $display("tb_egress: 1 passed, 0 failed");
    end else begin
      $display("tb_egress: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("time-out");
    $finish;
  end

endmodule
