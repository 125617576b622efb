// Register port and register block unit test: top registers, lane writes with their
// acknowledge, the status mirror, and each reset alone, both together and in every cycle of
// a transfer, with an access right after each reset.
module tb_regport;
  import sre_pkg::*;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  always #0.4445 clk = !clk;
  always #2.0 reg_clk = !reg_clk;

  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_mode = 1'b0;

  int errors = 0;

  // Reset structure as in the top
  logic core_rst_n;
  logic reg_side_rst_n;
  logic middle_rst_n_q;

  sre_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  sre_reset_sync u_reg_reset_sync (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(reg_side_rst_n)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      middle_rst_n_q <= 1'b0;
    end else begin
      middle_rst_n_q <= 1'b1;
    end
  end

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack_q;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  assign reg_ack = reg_ack_q & reg_rst_n;

  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  logic [LANES-1:0]    running;
  logic [LANES-1:0]    accept;
  logic [LANES-1:0]    power_enable;
  logic [3*LANES-1:0]  next_hop;
  logic                hop_load;
  logic [LANES-1:0]    write_busy;
  logic [LANES-1:0]    lane_wr_valid;
  logic [4*LANES-1:0]  lane_wr_addr;
  logic [32*LANES-1:0] lane_wr_data;
  logic [LANES-1:0]    lane_st_valid;
  logic [4*LANES-1:0]  lane_st_addr;
  logic [32*LANES-1:0] lane_st_data;

  sre_regport u_regport (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_side_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack_q),
    .reg_rdata   (reg_rdata),
    .clk         (clk),
    .rst_n       (middle_rst_n_q),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_done (access_done),
    .access_rdata(access_rdata)
  );

  sre_csr u_csr (
    .clk          (clk),
    .rst_n        (middle_rst_n_q),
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

  // Lane side: accept is under test control (a stopped lane takes no write); each write is
  // acknowledged a few cycles after it arrives, and status words are pushed on request.
  logic [LANES-1:0] lane_accept = '1;
  logic [31:0]      lane_config [LANES];
  int               lane_writes [LANES];
  int               ack_delay [LANES];
  logic [LANES-1:0] push_request = '0;
  logic [3:0]       push_addr [LANES];
  logic [31:0]      push_data [LANES];

  assign accept = lane_accept;
  assign running = lane_accept;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_st_valid[l] <= 1'b0;
      if (!middle_rst_n_q) begin
        ack_delay[l] <= 0;
        lane_writes[l] <= 0;
      end else begin
        if (lane_wr_valid[l]) begin
          if (!lane_accept[l]) begin
            $error("write reached lane %0d while it was not accepting", l);
            errors++;
          end
          lane_writes[l] <= lane_writes[l] + 1;
          if (lane_wr_addr[4*l +: 4] == LREG_CONFIG) begin
            lane_config[l] <= lane_wr_data[32*l +: 32];
          end
          ack_delay[l] <= 3;
        end else if (ack_delay[l] > 1) begin
          ack_delay[l] <= ack_delay[l] - 1;
        end else if (ack_delay[l] == 1) begin
          ack_delay[l] <= 0;
          lane_st_valid[l] <= 1'b1;
          lane_st_addr[4*l +: 4] <= LREG_WRITE_ACK;
        end else if (push_request[l]) begin
          lane_st_valid[l] <= 1'b1;
          lane_st_addr[4*l +: 4] <= push_addr[l];
          lane_st_data[32*l +: 32] <= push_data[l];
        end
      end
    end
  end

  // Host side of the four-phase handshake
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    @(posedge reg_clk);
    while (reg_ack) @(posedge reg_clk);
    #0.5;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    do @(posedge reg_clk); while (!reg_ack);
    rdata = reg_rdata;
    #0.5;
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, addr, '0, value);
    if (value !== expected) begin
      $error("%s: read 0x%03h gave 0x%08h, expected 0x%08h", what, addr, value, expected);
      errors++;
    end
  endtask

  task automatic push_status(input int lane, input logic [3:0] index, input logic [31:0] value);
    @(negedge clk);
    push_addr[lane] = index;
    push_data[lane] = value;
    push_request[lane] = 1'b1;
    do @(posedge clk); while (!(lane_st_valid[lane] && lane_st_addr[4*lane +: 4] == index));
    @(negedge clk);
    push_request[lane] = 1'b0;
  endtask

  task automatic reset_core(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
  endtask

  task automatic reset_reg_side(input int cycles);
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #0.3;
    reg_rst_n = 1'b1;
  endtask

  // reg_ack must fall with the raw reset, with no clock edge in between.
  always @(negedge reg_rst_n) begin
    #0.01;
    if (reg_ack !== 1'b0) begin
      $error("reg_ack still high after reg_rst_n fell");
      errors++;
    end
  end

  // A write that starts, then a core reset at a chosen clk cycle after the request rises.
  // The write must be acknowledged; it stays in effect unless the core had acknowledged it
  // before the reset reached it (two edges through the synchronizer and the region register).
  task automatic core_reset_during_write(input int delay, inout int kept, inout int cleared);
    logic acked_before;
    logic [31:0] value;
    logic [31:0] data;
    data = 32'hA5000000 | 32'(delay);
    write_reg(REG_SCRATCH, 32'h1111_1111);
    fork
      begin
        logic [31:0] unused;
        access(1'b1, REG_SCRATCH, data, unused);
      end
      begin
        acked_before = 1'b0;
        wait (reg_req);
        // sampled mid-cycle, where the reset is then asserted
        repeat (delay + 1) begin
          @(negedge clk);
          acked_before = acked_before || u_regport.acked_q;
        end
        fork
          reset_core(16);
          while (middle_rst_n_q) begin
            @(negedge clk);
            acked_before = acked_before || u_regport.acked_q;
          end
        join

      end
    join
    access(1'b0, REG_SCRATCH, '0, value);
    if (acked_before) begin
      cleared++;
      if (value !== 32'h0) begin
        $error("core reset %0d cycles in: acknowledged write survived the reset (0x%08h)", delay, value);
        errors++;
      end
    end else begin
      kept++;
      if (value !== data) begin
        $error("core reset %0d cycles in: write lost or wrong (0x%08h)", delay, value);
        errors++;
      end
    end
  endtask

  // A write, then a register-port reset at a chosen reg_clk cycle; the host drops its
  // request with the reset. The write is done exactly when the core took it as a write.
  task automatic reg_reset_during_write(input int delay, inout int done_count, inout int lost_count);
    logic taken;
    logic [31:0] value;
    logic [31:0] data;
    data = 32'h5A000000 | 32'(delay);
    write_reg(REG_SCRATCH, 32'h2222_2222);
    taken = 1'b0;
    @(posedge reg_clk);
    #0.5;
    reg_we = 1'b1;
    reg_addr = REG_SCRATCH;
    reg_wdata = data;
    reg_req = 1'b1;
    fork
      begin
        repeat (delay) @(posedge reg_clk);
        #0.7;
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        repeat (4) @(posedge reg_clk);
        #0.3;
        reg_rst_n = 1'b1;
      end
      begin
        // a take counts until the core has seen the request fall through its synchronizer
        logic reset_seen;
        reset_seen = 1'b0;
        while (!reset_seen || !reg_rst_n || u_regport.front_req_sync || u_regport.busy_q) begin
          @(negedge clk);
          reset_seen = reset_seen || !reg_rst_n;
          if (access_valid && access_write && access_addr == REG_SCRATCH && access_wdata == data) begin
            taken = 1'b1;
          end
        end
      end
    join
    // access in the first cycle after the reset ends
    access(1'b0, REG_SCRATCH, '0, value);
    if (value === data) begin
      done_count++;
      if (!taken) begin
        $error("reg reset %0d cycles in: write done though the core never took it", delay);
        errors++;
      end
    end else if (value === 32'h2222_2222) begin
      lost_count++;
      if (taken) begin
        $error("reg reset %0d cycles in: write taken by the core but lost", delay);
        errors++;
      end
    end else begin
      $error("reg reset %0d cycles in: SCRATCH holds 0x%08h", delay, value);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] value;
    int kept;
    int cleared;
    int done_count;
    int lost_count;

    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (10) @(posedge reg_clk);

    // Top registers after reset
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_SCRATCH, 32'h0, "SCRATCH reset");
    expect_read(REG_POWER_ENABLE, 32'hFF, "POWER_ENABLE reset");
    expect_read(REG_POWER_STATUS, 32'hFF, "POWER_STATUS");
    expect_read(REG_NEXT_HOP, 32'h00FAC688, "NEXT_HOP reset");
    expect_read(12'h005, 32'h0, "unmapped top address");
    expect_read(12'h800, 32'h0, "unmapped high address");
    write_reg(REG_SCRATCH, 32'hDEAD_BEEF);
    expect_read(REG_SCRATCH, 32'hDEAD_BEEF, "SCRATCH");
    write_reg(REG_POWER_ENABLE, 32'hFFFF_FF0F);
    expect_read(REG_POWER_ENABLE, 32'h0F, "POWER_ENABLE");
    write_reg(REG_NEXT_HOP, 32'hFF12_3456);
    expect_read(REG_NEXT_HOP, 32'h0012_3456, "NEXT_HOP");
    write_reg(REG_ID, 32'h0);
    expect_read(REG_ID, ID_VALUE, "ID after write");
    write_reg(12'h7FF, 32'h1234);

    // Lane writes: CONFIG copy, COMMAND reads 0, RO lane registers ignore writes
    for (int l = 0; l < LANES; l++) begin
      expect_read(12'h100 + 12'(16 * l), 32'h4, "CONFIG reset");
      write_reg(12'h100 + 12'(16 * l), 32'(l + 9));
      expect_read(12'h100 + 12'(16 * l), 32'(l + 9), "CONFIG copy");
      if (lane_config[l] !== 32'(l + 9)) begin
        $error("lane %0d did not get its CONFIG write", l);
        errors++;
      end
    end
    write_reg(12'h131, 32'h4);
    expect_read(12'h131, 32'h0, "COMMAND");
    if (lane_writes[3] != 2) begin
      $error("lane 3 saw %0d writes, expected 2", lane_writes[3]);
      errors++;
    end
    write_reg(12'h132, 32'hFFFF);
    if (lane_writes[3] != 2) begin
      $error("a write to STATUS reached the lane");
      errors++;
    end

    // A write to a lane that is not accepting waits for it
    lane_accept[5] = 1'b0;
    fork
      write_reg(12'h150, 32'h10);
      begin
        repeat (60) @(posedge clk);
        if (lane_writes[5] != 1) begin
          $error("write to a stopped lane did not wait");
          errors++;
        end
        if (!write_busy[5]) begin
          $error("write_busy low with a write waiting for lane 5");
          errors++;
        end
        lane_accept[5] = 1'b1;
      end
    join
    expect_read(12'h150, 32'h10, "CONFIG after a wait");

    // Mirror: pushes show up in reads; reads need no accepting lane
    lane_accept = '0;
    for (int l = 0; l < LANES; l++) begin
      push_status(l, LREG_STATUS, 32'hFFFF_FC00 | 32'(l));
      push_status(l, LREG_NBR_DROPS, 32'h1000 + 32'(l));
      push_status(l, LREG_LOC_DROPS, 32'h2000 + 32'(l));
      push_status(l, LREG_SEG_ERRORS, 32'h3000 + 32'(l));
      push_status(l, LREG_SEG_DONE, 32'h4000 + 32'(l));
      push_status(l, LREG_BIST_FAIL, 32'hFFFF_FFE0 | 32'(l));
    end
    for (int l = 0; l < LANES; l++) begin
      expect_read(12'h102 + 12'(16 * l), 32'(l), "STATUS mirror");
      expect_read(12'h103 + 12'(16 * l), 32'h1000 + 32'(l), "NBR_DROPS mirror");
      expect_read(12'h104 + 12'(16 * l), 32'h2000 + 32'(l), "LOC_DROPS mirror");
      expect_read(12'h105 + 12'(16 * l), 32'h3000 + 32'(l), "SEG_ERRORS mirror");
      expect_read(12'h106 + 12'(16 * l), 32'h4000 + 32'(l), "SEG_DONE mirror");
      expect_read(12'h107 + 12'(16 * l), 32'h20 | 32'(l), "BIST_FAIL mirror");
      expect_read(12'h108 + 12'(16 * l), 32'h0, "unmapped lane index");
    end
    lane_accept = '1;

    // Core reset in each clk cycle of a write transfer
    kept = 0;
    cleared = 0;
    for (int delay = 0; delay < 36; delay++) begin
      core_reset_during_write(delay, kept, cleared);
    end
    $display("core reset during a write: %0d redone after the reset, %0d cleared by it", kept, cleared);
    if (kept == 0 || cleared == 0) begin
      $error("core reset sweep missed one of its two outcomes");
      errors++;
    end

    // Register-port reset in each reg_clk cycle of a write transfer
    done_count = 0;
    lost_count = 0;
    for (int delay = 0; delay < 10; delay++) begin
      reg_reset_during_write(delay, done_count, lost_count);
    end
    $display("register-port reset during a write: %0d done, %0d lost", done_count, lost_count);
    if (done_count == 0 || lost_count == 0) begin
      $error("register-port reset sweep missed one of its two outcomes");
      errors++;
    end

    // Both resets together at their minimum lengths, in the middle of a lane write
    lane_accept[2] = 1'b0;
    @(posedge reg_clk);
    #0.5;
    reg_we = 1'b1;
    reg_addr = 12'h120;
    reg_wdata = 32'h7;
    reg_req = 1'b1;
    repeat (12) @(posedge clk);
    fork
      reset_core(16);
      begin
        reg_req = 1'b0;
        reset_reg_side(4);
      end
    join
    lane_accept[2] = 1'b1;
    expect_read(REG_SCRATCH, 32'h0, "SCRATCH after both resets");
    expect_read(12'h120, 32'h4, "CONFIG after both resets");
    expect_read(REG_ID, ID_VALUE, "ID after both resets");

    // Core reset while a read of the mirror waits for nothing: the read is redone after it
    fork
      expect_read(REG_POWER_ENABLE, 32'hFF, "read across a core reset");
      begin
        repeat (3) @(posedge reg_clk);
        reset_core(16);
      end
    join

    if (errors == 0) begin
      $display("tb_regport: 1 passed, 0 failed");
    end else begin
      $display("tb_regport: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $error("time-out");
    $finish;
  end

endmodule
