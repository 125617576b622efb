// Lane stop and wake unit test. The top's power controller, ingress stages, egress crossbar
// and register block run around two behavioural lane models (lane 0 without and lane 3 with a
// neighbor repeater stage). Covered: lanes stop when quiet, a single neighbor or local flit or
// a register write wakes a stopped lane, a lane with egress credits outstanding is not
// stopped and loses no credit, nothing is sent into a lane whose clock will not tick, and a
// flit that arrives in any cycle of a lane's drain, from the one in which the stages'
// quiet flags are registered on, is delivered.

// Lane model at the lane ports: neighbor flits are forwarded to the egress under its
// credits (counted in a register), local chunks hold a staging place for ten cycles, and
// writes are acknowledged two cycles after they arrive.
module power_lane_model
  import sre_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              nbr_valid,
  input  logic [DATA_W-1:0] nbr_data,
  input  logic [SIDE_W-1:0] nbr_side,
  input  logic              loc_valid,
  input  logic [SIDE_W-1:0] loc_side,
  output logic              loc_credit,
  output logic              out_valid,
  output logic [DATA_W-1:0] out_data,
  output logic [SIDE_W-1:0] out_side,
  input  logic              out_credit,
  input  logic              wr_valid,
  output logic              st_valid,
  output logic [3:0]        st_addr,
  output logic              pwr_busy,
  output int                credits,
  output int                nbr_flits,
  output int                loc_flits,
  output int                writes
);

  logic [DATA_W+SIDE_W-1:0] queue [64];
  int  head;
  int  tail;
  int  place_timer [8];
  int  ack_timer;
  logic any_place;

  always_comb begin
    any_place = 1'b0;
    for (int i = 0; i < 8; i++) begin
      any_place = any_place || place_timer[i] != 0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 0;
      tail <= 0;
      credits <= 0;
      out_valid <= 1'b0;
      loc_credit <= 1'b0;
      st_valid <= 1'b0;
      ack_timer <= 0;
      pwr_busy <= 1'b0;
      nbr_flits <= 0;
      loc_flits <= 0;
      writes <= 0;
      for (int i = 0; i < 8; i++) begin
        place_timer[i] <= 0;
      end
    end else begin
      logic send;
      logic freed;
      send = credits > 0 && head != tail;
      if (nbr_valid) begin
        queue[tail % 64] <= {nbr_side, nbr_data};
        tail <= tail + 1;
        nbr_flits <= nbr_flits + 1;
      end
      out_valid <= send;
      if (send) begin
        {out_side, out_data} <= queue[head % 64];
        head <= head + 1;
      end
      credits <= credits + int'(out_credit) - int'(send);

      freed = 1'b0;
      for (int i = 0; i < 8; i++) begin
        if (place_timer[i] == 1) begin
          freed = 1'b1;
        end
        if (place_timer[i] != 0) begin
          place_timer[i] <= place_timer[i] - 1;
        end
      end
      if (loc_valid) begin
        loc_flits <= loc_flits + 1;
        if (loc_side[SIDE_SOP]) begin
          for (int i = 0; i < 8; i++) begin
            if (place_timer[i] == 0) begin
              place_timer[i] <= 10;
              break;
            end
          end
        end
      end
      loc_credit <= freed;

      st_valid <= 1'b0;
      if (wr_valid) begin
        ack_timer <= 2;
        writes <= writes + 1;
      end else if (ack_timer == 1) begin
        ack_timer <= 0;
        st_valid <= 1'b1;
        st_addr <= LREG_WRITE_ACK;
      end else if (ack_timer != 0) begin
        ack_timer <= ack_timer - 1;
      end

      pwr_busy <= head != tail || send || nbr_valid || loc_valid || any_place || loc_credit ||
                  wr_valid || ack_timer != 0 || st_valid;
    end
  end

endmodule

module tb_power;
  import sre_pkg::*;

  logic clk = 1'b0;
  always #0.5 clk = !clk;
  logic rst_n = 1'b0;

  int errors = 0;

  localparam int MODELED [2] = '{0, 3};

  logic [LANES-1:0]        lane_clk;
  logic [LANES-1:0]        running;
  logic [LANES-1:0]        accept;
  logic [LANES-1:0]        power_enable;
  logic [LANES-1:0]        pwr_busy;
  logic [LANES-1:0]        nbr_busy;
  logic [LANES-1:0]        nbr_repeater_busy;
  logic [LANES-1:0]        loc_busy;
  logic [LANES-1:0]        nbr_pending;
  logic [LANES-1:0]        loc_pending;
  logic [LANES-1:0]        credits_home;
  logic [LANES-1:0]        egress_busy;
  logic [LANES-1:0]        write_busy;

  logic [LANES-1:0]        nbr_in_valid;
  logic [DATA_W-1:0]       nbr_in_data [LANES];
  logic [SIDE_W-1:0]       nbr_in_side [LANES];
  logic [LANES-1:0]        nbr_in_ready;
  logic [LANES-1:0]        nbr_credit_valid;
  logic [LANES-1:0]        loc_in_valid;
  logic [SIDE_W-1:0]       loc_in_side [LANES];
  logic [LANES-1:0]        loc_in_ready;

  logic [LANES-1:0]        lane_nbr_valid;
  logic [DATA_W-1:0]       lane_nbr_data [LANES];
  logic [SIDE_W-1:0]       lane_nbr_side [LANES];
  logic [LANES-1:0]        lane_loc_valid;
  logic [SIDE_W-1:0]       lane_loc_side [LANES];
  logic [LANES-1:0]        lane_loc_credit;
  logic [LANES-1:0]        lane_out_valid;
  logic [LANES*DATA_W-1:0] lane_out_data;
  logic [LANES*SIDE_W-1:0] lane_out_side;
  logic [LANES-1:0]        lane_out_credit;
  logic [LANES-1:0]        lane_wr_valid;
  logic [LANES*4-1:0]      lane_wr_addr;
  logic [LANES*32-1:0]     lane_wr_data;
  logic [LANES-1:0]        lane_st_valid;
  logic [LANES*4-1:0]      lane_st_addr;
  logic [LANES*32-1:0]     lane_st_data;

  logic [PORTS-1:0]        egr_valid;
  logic [PORTS*DATA_W-1:0] egr_data;
  logic [PORTS*SIDE_W-1:0] egr_side;
  logic [3*PORTS-1:0]      egr_lane;
  logic [PORTS-1:0]        egr_grant;

  logic                    access_valid;
  logic                    access_write;
  logic [11:0]             access_addr;
  logic [31:0]             access_wdata;
  logic                    access_done;
  logic [31:0]             access_rdata;
  logic [3*LANES-1:0]      next_hop;
  logic                    hop_load;

  int credits [LANES];
  int nbr_flits [LANES];
  int loc_flits [LANES];
  int writes [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sre_nbr_stage #(
      .REPEATER(l == 3)
    ) u_nbr (
      .clk              (clk),
      .rst_n            (rst_n),
      .accept           (accept[l]),
      .pin_valid        (nbr_in_valid[l]),
      .pin_data         (nbr_in_data[l]),
      .pin_side         (nbr_in_side[l]),
      .pin_ready        (nbr_in_ready[l]),
      .pin_pending      (nbr_pending[l]),
      .pin_credit_valid (nbr_credit_valid[l]),
      .pin_credit_reset (),
      .pin_credit_seg   (),
      .pin_credit_gen   (),
      .pin_credit_seq   (),
      .lane_valid       (lane_nbr_valid[l]),
      .lane_data        (lane_nbr_data[l]),
      .lane_side        (lane_nbr_side[l]),
      .lane_credit_valid(1'b0),
      .lane_credit_reset(1'b0),
      .lane_credit_seg  (4'd0),
      .lane_credit_gen  (1'b0),
      .lane_credit_seq  ('0),
      .busy             (nbr_busy[l]),
      .repeater_busy    (nbr_repeater_busy[l])
    );

    sre_loc_stage u_loc (
      .clk        (clk),
      .rst_n      (rst_n),
      .accept     (accept[l]),
      .pin_valid  (loc_in_valid[l]),
      .pin_data   ('0),
      .pin_side   (loc_in_side[l]),
      .pin_ready  (loc_in_ready[l]),
      .pin_pending(loc_pending[l]),
      .lane_valid (lane_loc_valid[l]),
      .lane_data  (),
      .lane_side  (lane_loc_side[l]),
      .lane_credit(lane_loc_credit[l]),
      .busy       (loc_busy[l])
    );

    if (l == 0 || l == 3) begin : g_model
      power_lane_model u_model (
        .clk       (lane_clk[l]),
        .rst_n     (rst_n),
        .nbr_valid (lane_nbr_valid[l]),
        .nbr_data  (lane_nbr_data[l]),
        .nbr_side  (lane_nbr_side[l]),
        .loc_valid (lane_loc_valid[l]),
        .loc_side  (lane_loc_side[l]),
        .loc_credit(lane_loc_credit[l]),
        .out_valid (lane_out_valid[l]),
        .out_data  (lane_out_data[DATA_W*l +: DATA_W]),
        .out_side  (lane_out_side[SIDE_W*l +: SIDE_W]),
        .out_credit(lane_out_credit[l]),
        .wr_valid  (lane_wr_valid[l]),
        .st_valid  (lane_st_valid[l]),
        .st_addr   (lane_st_addr[4*l +: 4]),
        .pwr_busy  (pwr_busy[l]),
        .credits   (credits[l]),
        .nbr_flits (nbr_flits[l]),
        .loc_flits (loc_flits[l]),
        .writes    (writes[l])
      );
    end else begin : g_idle
      assign lane_loc_credit[l] = 1'b0;
      assign lane_out_valid[l] = 1'b0;
      assign lane_out_data[DATA_W*l +: DATA_W] = '0;
      assign lane_out_side[SIDE_W*l +: SIDE_W] = '0;
      assign lane_st_valid[l] = 1'b0;
      assign lane_st_addr[4*l +: 4] = '0;
      assign pwr_busy[l] = 1'b0;
    end
    assign lane_st_data[32*l +: 32] = '0;
  end

  sre_egress u_egress (
    .clk          (clk),
    .rst_n        (rst_n),
    .accept       (accept),
    .lane_valid   (lane_out_valid),
    .lane_data    (lane_out_data),
    .lane_side    (lane_out_side),
    .lane_credit  (lane_out_credit),
    .credits_home (credits_home),
    .repeater_busy(egress_busy),
    .hop_load     (hop_load),
    .hop_value    (next_hop),
    .egr_valid    (egr_valid),
    .egr_data     (egr_data),
    .egr_side     (egr_side),
    .egr_lane     (egr_lane),
    .egr_grant    (egr_grant)
  );

  sre_csr u_csr (
    .clk          (clk),
    .rst_n        (rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .running      (running),
    .accept       (accept),
    .power_enable (power_enable),
    .next_hop     (next_hop),
    .hop_load     (hop_load),
    .write_busy   (write_busy),
    .lane_wr_valid(lane_wr_valid),
    .lane_wr_addr (lane_wr_addr),
    .lane_wr_data (lane_wr_data),
    .lane_st_valid(lane_st_valid),
    .lane_st_addr (lane_st_addr),
    .lane_st_data (lane_st_data)
  );

  sre_power_ctrl u_power (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_rst_n       (rst_n),
    .scan_en          (1'b0),
    .power_enable     (power_enable),
    .lane_busy        (pwr_busy),
    .nbr_busy         (nbr_busy),
    .nbr_repeater_busy(nbr_repeater_busy),
    .nbr_pending      (nbr_pending),
    .loc_busy         (loc_busy),
    .loc_pending      (loc_pending),
    .credits_home     (credits_home),
    .egress_busy      (egress_busy),
    .write_busy       (write_busy),
    .lane_clk         (lane_clk),
    .running          (running),
    .accept           (accept)
  );

  // Nothing may sit at a lane input in a cycle after which the lane's clock does not tick.
  always @(negedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        if (!running[l] && (lane_nbr_valid[l] || lane_loc_valid[l] || lane_out_credit[l] || lane_wr_valid[l])) begin
          $error("lane %0d: input offered while its clock is stopped", l);
          errors++;
        end
      end
    end
  end

  // Payload registers have no reset, so check that no handshake is unknown once reset is over.
  always @(negedge clk) begin
    if (rst_n && $isunknown({nbr_in_ready, nbr_credit_valid, loc_in_ready, egr_valid, running, accept,
                             lane_nbr_valid, lane_loc_valid, lane_out_credit, lane_wr_valid,
                             credits_home, egress_busy, nbr_busy, nbr_repeater_busy, loc_busy,
                             write_busy, access_done})) begin
      $error("a handshake or status signal is unknown after reset");
      errors++;
    end
  end

  // Egress flits seen per port
  int port_flits [PORTS];
  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        if (egr_valid[p] && egr_grant[p]) begin
          port_flits[p]++;
        end
      end
    end
  end

  // Drivers
  task automatic send_nbr(input int lane, input int flits);
    for (int i = 0; i < flits; i++) begin
      @(negedge clk);
      nbr_in_valid[lane] = 1'b1;
      nbr_in_data[lane] = DATA_W'(i);
      nbr_in_side[lane] = '0;
      nbr_in_side[lane][SIDE_SOP] = i == 0;
      nbr_in_side[lane][SIDE_EOP] = i == flits - 1;
      do @(posedge clk); while (!nbr_in_ready[lane]);
    end
    @(negedge clk);
    nbr_in_valid[lane] = 1'b0;
  endtask

  task automatic send_loc(input int lane);
    @(negedge clk);
    loc_in_valid[lane] = 1'b1;
    loc_in_side[lane] = '0;
    loc_in_side[lane][SIDE_SOP] = 1'b1;
    loc_in_side[lane][SIDE_EOP] = 1'b1;
    do @(posedge clk); while (!loc_in_ready[lane]);
    @(negedge clk);
    loc_in_valid[lane] = 1'b0;
  endtask

  task automatic register_write(input logic [11:0] addr, input logic [31:0] data);
    @(negedge clk);
    access_valid = 1'b1;
    access_write = 1'b1;
    access_addr = addr;
    access_wdata = data;
    @(negedge clk);
    access_valid = 1'b0;
    do @(posedge clk); while (!access_done);
  endtask

  // The stages' quiet flags as registered at their sources, before the controller's copies
  function automatic bit flags_quiet(input int lane);
    return !nbr_busy[lane] && !nbr_repeater_busy[lane] && !loc_busy[lane] && credits_home[lane] &&
           !egress_busy[lane] && !write_busy[lane] && !pwr_busy[lane];
  endfunction

  // A second flit offered in each cycle after a first one has woken the lane, through the
  // cycle in which the quiet flags are registered and the whole drain. Both must arrive and
  // the lane must stop again.
  task automatic drain_sweep(input int lane, input bit local_flit);
    int flag_hits;
    int drain_hits;
    flag_hits = 0;
    drain_hits = 0;
    for (int offset = 0; offset < 48; offset++) begin
      int nbr_before;
      int loc_before;
      int port_before;
      bit quiet_before;
      bit quiet_now;
      expect_stopped(lane, 100, "before a drain step");
      nbr_before = nbr_flits[lane];
      loc_before = loc_flits[lane];
      port_before = port_flits[lane];
      if (local_flit) begin
        send_loc(lane);
      end else begin
        send_nbr(lane, 1);
      end
      quiet_now = flags_quiet(lane);
      for (int k = 0; k <= offset; k++) begin
        @(negedge clk);
        quiet_before = quiet_now;
        quiet_now = flags_quiet(lane);
      end
      flag_hits += int'(quiet_now && !quiet_before);
      drain_hits += int'(running[lane] && !accept[lane]);
      if (local_flit) begin
        loc_in_valid[lane] = 1'b1;
        loc_in_side[lane] = '0;
        loc_in_side[lane][SIDE_SOP] = 1'b1;
        loc_in_side[lane][SIDE_EOP] = 1'b1;
        do @(posedge clk); while (!loc_in_ready[lane]);
        @(negedge clk);
        loc_in_valid[lane] = 1'b0;
      end else begin
        nbr_in_valid[lane] = 1'b1;
        nbr_in_data[lane] = DATA_W'(offset);
        nbr_in_side[lane] = '0;
        nbr_in_side[lane][SIDE_SOP] = 1'b1;
        nbr_in_side[lane][SIDE_EOP] = 1'b1;
        do @(posedge clk); while (!nbr_in_ready[lane]);
        @(negedge clk);
        nbr_in_valid[lane] = 1'b0;
      end
      expect_stopped(lane, 120, "after a flit in the drain");
      if (local_flit && loc_flits[lane] != loc_before + 2) begin
        $error("lane %0d, offset %0d: %0d of 2 local flits delivered", lane, offset,
               loc_flits[lane] - loc_before);
        errors++;
      end
      if (!local_flit && (nbr_flits[lane] != nbr_before + 2 || port_flits[lane] != port_before + 2)) begin
        $error("lane %0d, offset %0d: lane got %0d and port sent %0d of 2 neighbor flits", lane,
               offset, nbr_flits[lane] - nbr_before, port_flits[lane] - port_before);
        errors++;
      end
    end
    if (flag_hits == 0 || drain_hits == 0) begin
      $error("lane %0d drain sweep: %0d flits offered as the quiet flags were registered, %0d in the drain",
             lane, flag_hits, drain_hits);
      errors++;
    end
    $display("lane %0d %s drain sweep: %0d offers as the quiet flags were registered, %0d in the drain",
             lane, local_flit ? "local" : "neighbor", flag_hits, drain_hits);
  endtask

  task automatic expect_stopped(input int lane, input int limit, input string what);
    int waited;
    waited = 0;
    while (running[lane] && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (running[lane]) begin
      $error("%s: lane %0d still running after %0d cycles", what, lane, limit);
      errors++;
    end
  endtask

  initial begin
    int sent_before;
    int stopped_cycles;

    nbr_in_valid = '0;
    loc_in_valid = '0;
    egr_grant = '1;
    access_valid = 1'b0;
    access_write = 1'b0;
    access_addr = '0;
    access_wdata = '0;
    for (int l = 0; l < LANES; l++) begin
      nbr_in_data[l] = '0;
      nbr_in_side[l] = '0;
      loc_in_side[l] = '0;
    end
    repeat (16) @(posedge clk);
    rst_n = 1'b1;

    // Idle lanes stop once their initial credits are out
    for (int l = 0; l < LANES; l++) begin
      expect_stopped(l, 40, "after reset");
    end
    foreach (MODELED[m]) begin
      if (credits[MODELED[m]] != (MODELED[m] == 0 ? u_egress.FAR_DEPTH : u_egress.NEAR_DEPTH)) begin
        $error("lane %0d holds %0d egress credits after reset", MODELED[m], credits[MODELED[m]]);
        errors++;
      end
    end

    // A single neighbor flit to each sleeping lane
    foreach (MODELED[m]) begin
      automatic int l = MODELED[m];
      sent_before = port_flits[l];
      send_nbr(l, 1);
      repeat (30) @(posedge clk);
      if (nbr_flits[l] != 1 || port_flits[l] != sent_before + 1) begin
        $error("single flit to sleeping lane %0d: lane got %0d, port sent %0d", l, nbr_flits[l],
               port_flits[l] - sent_before);
        errors++;
      end
      expect_stopped(l, 40, "after a single flit");
    end

    // A single local flit and a register write to sleeping lane 3
    send_loc(3);
    repeat (5) @(posedge clk);
    if (loc_flits[3] != 1) begin
      $error("local flit to sleeping lane 3 not delivered");
      errors++;
    end
    expect_stopped(3, 60, "after a local flit");
    if (u_loc_credit_check(3) != 8) begin
      $error("lane 3: %0d staging places counted after the local chunk", u_loc_credit_check(3));
      errors++;
    end
    register_write(12'h130, 32'h6);
    if (writes[3] != 1) begin
      $error("register write to sleeping lane 3 not delivered");
      errors++;
    end
    expect_stopped(3, 40, "after a register write");

    // Credits outstanding: port 0 withholds grants while lane 0 sends two flits, fewer
    // than its credits, so the lane itself goes idle with its flits in the egress FIFO.
    egr_grant[0] = 1'b0;
    sent_before = port_flits[0];
    send_nbr(0, 2);
    stopped_cycles = 0;
    repeat (200) begin
      @(posedge clk);
      stopped_cycles += int'(!running[0]);
    end
    if (stopped_cycles != 0) begin
      $error("lane 0 stopped for %0d cycles with egress credits outstanding", stopped_cycles);
      errors++;
    end
    if (pwr_busy[0]) begin
      $error("lane 0 model still busy; the case needs an idle lane with credits out");
      errors++;
    end
    egr_grant[0] = 1'b1;
    expect_stopped(0, 60, "after the grants resumed");
    send_nbr(0, 16);
    repeat (60) @(posedge clk);
    if (port_flits[0] != sent_before + 18) begin
      $error("lane 0: %0d of 18 flits left port 0", port_flits[0] - sent_before);
      errors++;
    end
    expect_stopped(0, 40, "after the second segment");
    if (credits[0] != u_egress.FAR_DEPTH) begin
      $error("lane 0 holds %0d egress credits at rest, expected %0d", credits[0], u_egress.FAR_DEPTH);
      errors++;
    end

    // Flits arriving while the lane drains
    foreach (MODELED[m]) begin
      drain_sweep(MODELED[m], 1'b0);
      drain_sweep(MODELED[m], 1'b1);
    end
    foreach (MODELED[m]) begin
      if (credits[MODELED[m]] != (MODELED[m] == 0 ? u_egress.FAR_DEPTH : u_egress.NEAR_DEPTH)) begin
        $error("lane %0d holds %0d egress credits after the drain sweeps", MODELED[m], credits[MODELED[m]]);
        errors++;
      end
    end

    // A lane that may not stop wakes and keeps running
    register_write(REG_POWER_ENABLE, 32'hFE);
    repeat (10) @(posedge clk);
    if (!running[0] || running[3]) begin
      $error("POWER_ENABLE: lane 0 running %b, lane 3 running %b", running[0], running[3]);
      errors++;
    end
    repeat (100) @(posedge clk);
    if (!running[0]) begin
      $error("lane 0 stopped although POWER_ENABLE forbids it");
      errors++;
    end

    if (errors == 0) begin
      $display("tb_power: 1 passed, 0 failed");
    end else begin
      $display("tb_power: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  function automatic int u_loc_credit_check(input int lane);
    return (lane == 3) ? int'(g_lane[3].u_loc.places_q) : int'(g_lane[0].u_loc.places_q);
  endfunction

  initial begin
    #200000;
    $error("time-out");
    $finish;
  end

endmodule
