// Top-level testbench of larvikite_sre
`timescale 1ns / 1ps

module larvikite_sre_tb;

  import sre_pkg::*;
  import sre_ref_pkg::*;
  import sre_tb_pkg::*;

  localparam real REG_PERIOD_NS = 4.0;
  localparam real DRIVE_NS = 0.1;
  localparam real REG_DRIVE_NS = 0.3;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int MERGE_WIDTH = LANE_MERGE_WIDTH;
  localparam int BIST_CYCLES = 646;
  localparam int PUSH_CYCLES = 16;

  // Ports
  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS_TOP-1:0] scan_in;
  logic [SCAN_CHAINS_TOP-1:0] scan_out;

  logic [LANES-1:0] nbr_in_valid;
  logic [LANES*DATA_W-1:0] nbr_in_data;
  logic [LANES*SIDE_W-1:0] nbr_in_side;
  logic [LANES-1:0] nbr_in_ready;
  logic [LANES-1:0] nbr_credit_valid;
  logic [LANES-1:0] nbr_credit_reset;
  logic [LANES*4-1:0] nbr_credit_seg;
  logic [LANES-1:0] nbr_credit_gen;
  logic [LANES*SEQ_W-1:0] nbr_credit_seq;

  logic [LANES-1:0] loc_in_valid;
  logic [LANES*DATA_W-1:0] loc_in_data;
  logic [LANES*SIDE_W-1:0] loc_in_side;
  logic [LANES-1:0] loc_in_ready;

  logic [PORTS-1:0] egr_valid;
  logic [PORTS*DATA_W-1:0] egr_data;
  logic [PORTS*SIDE_W-1:0] egr_side;
  logic [PORTS*3-1:0] egr_lane;
  logic [PORTS-1:0] egr_grant;

  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  larvikite_sre dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .nbr_in_valid(nbr_in_valid),
    .nbr_in_data(nbr_in_data),
    .nbr_in_side(nbr_in_side),
    .nbr_in_ready(nbr_in_ready),
    .nbr_credit_valid(nbr_credit_valid),
    .nbr_credit_reset(nbr_credit_reset),
    .nbr_credit_seg(nbr_credit_seg),
    .nbr_credit_gen(nbr_credit_gen),
    .nbr_credit_seq(nbr_credit_seq),
    .loc_in_valid(loc_in_valid),
    .loc_in_data(loc_in_data),
    .loc_in_side(loc_in_side),
    .loc_in_ready(loc_in_ready),
    .egr_valid(egr_valid),
    .egr_data(egr_data),
    .egr_side(egr_side),
    .egr_lane(egr_lane),
    .egr_grant(egr_grant),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  sre_tb_env env;
  real period_ns;
  string test_name;
  int seed;
  longint reset_rise_cycle;
  bit [LANES-1:0] ready_seen_nbr;
  bit [LANES-1:0] ready_seen_loc;
  bit ready_window_checked;
  bit reg_busy;
  real request_ns;
  real acknowledge_ns;
  int fault_inject;
  bit trace;
  int offered_at_reset;
  bit held_valid[PORTS];
  flit_t held_flit[PORTS];
  logic [2:0] held_lane[PORTS];

  // Clocks

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The register clock starts at an irrational offset, so its phase to clk keeps moving
  initial begin
    reg_clk = 1'b0;
    #(1.41421356);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // Lane fields of the packed buses

  function automatic flit_t egress_flit(int p);
    flit_t flit;
    flit.data = egr_data[p*DATA_W +: DATA_W];
    flit.side = egr_side[p*SIDE_W +: SIDE_W];
    return flit;
  endfunction

  // Pin sampling at each rising edge of clk

  task automatic sample_edge();
    env.cycle++;
    if (rst_n !== 1'b1) begin
      for (int l = 0; l < LANES; l++)
        if (nbr_in_ready[l] !== 1'b0 || loc_in_ready[l] !== 1'b0 || nbr_credit_valid[l] !== 1'b0)
          env.fail($sformatf("lane %0d: handshake output not low in core reset", l));
      if (egr_valid !== '0)
        env.fail("egr_valid not low in core reset");
    end else begin
      if ($isunknown({nbr_in_ready, loc_in_ready, nbr_credit_valid, egr_valid}))
        env.fail($sformatf("unknown handshake output: nbr_in_ready %b loc_in_ready %b nbr_credit_valid %b egr_valid %b",
                           nbr_in_ready, loc_in_ready, nbr_credit_valid, egr_valid));
      if (env.cycle - reset_rise_cycle <= 32) begin
        ready_seen_nbr |= nbr_in_ready;
        ready_seen_loc |= loc_in_ready;
      end else if (!ready_window_checked) begin
        ready_window_checked = 1'b1;
        if (ready_seen_nbr !== '1 || ready_seen_loc !== '1)
          env.fail($sformatf("ready not up within 32 cycles of the core reset: nbr %b loc %b", ready_seen_nbr,
                             ready_seen_loc));
      end
    end

    if (trace) begin
      for (int l = 0; l < LANES; l++) begin
        if (env.neighbor_valid[l] && nbr_in_ready[l] === 1'b1)
          $display("TRACE %0d nbr %0d side %07h", env.cycle, l, env.neighbor_flit[l].side);
        if (env.local_valid[l] && loc_in_ready[l] === 1'b1)
          $display("TRACE %0d loc %0d side %07h", env.cycle, l, env.local_flit[l].side);
        if (nbr_credit_valid[l] === 1'b1)
          $display("TRACE %0d credit %0d reset %b seg %0d gen %b seq %0d", env.cycle, l, nbr_credit_reset[l],
                   nbr_credit_seg[4*l +: 4], nbr_credit_gen[l], nbr_credit_seq[SEQ_W*l +: SEQ_W]);
      end
      for (int p = 0; p < PORTS; p++)
        if (egr_valid[p] !== 1'b0)
          $display("TRACE %0d egr %0d valid %b grant %b lane %0d side %07h", env.cycle, p, egr_valid[p], env.grant[p],
                   egr_lane[3*p +: 3], egr_side[p*SIDE_W +: SIDE_W]);
    end
    for (int l = 0; l < LANES; l++) begin
      env.sample_neighbor(l, nbr_in_ready[l] === 1'b1);
      env.sample_local(l, loc_in_ready[l] === 1'b1);
    end
    for (int l = 0; l < LANES; l++)
      if (nbr_credit_valid[l] === 1'b1)
        env.sample_credit(l, nbr_credit_reset[l], nbr_credit_seg[4*l +: 4], nbr_credit_gen[l],
                          int'(nbr_credit_seq[SEQ_W*l +: SEQ_W]));
    // an offered result flit stays until granted
    for (int p = 0; p < PORTS; p++) begin
      if (rst_n === 1'b1 && held_valid[p] && (egr_valid[p] !== 1'b1 || egress_flit(p) !== held_flit[p]
                                               || egr_lane[3*p +: 3] !== held_lane[p]))
        env.fail($sformatf("port %0d: offered flit changed or withdrawn without a grant", p));
      held_valid[p] = rst_n === 1'b1 && egr_valid[p] === 1'b1 && !env.grant[p];
      held_flit[p] = egress_flit(p);
      held_lane[p] = egr_lane[3*p +: 3];
    end
    for (int p = 0; p < PORTS; p++) begin
      if (egr_valid[p] === 1'b1 && env.grant[p])
        env.sample_egress(p, int'(egr_lane[3*p +: 3]), egress_flit(p));
      env.sample_gap(p, egr_valid[p] === 1'b1);
    end
    for (int l = 0; l < LANES; l++)
      env.sample_next_hop(l);

    // offered flits must be taken
    for (int l = 0; l < LANES; l++) begin
      if (env.neighbor_valid[l] && rst_n === 1'b1 && env.cycle - env.neighbor_offer_cycle[l] == 3000)
        env.fail($sformatf("lane %0d: neighbor flit offered for 3000 cycles and not taken", l));
      if (env.local_valid[l] && rst_n === 1'b1 && env.cycle - env.local_offer_cycle[l] == 60000)
        env.fail($sformatf("lane %0d: local flit offered for 60000 cycles and not taken", l));
    end
  endtask

  task automatic drive_inputs();
    for (int l = 0; l < LANES; l++) begin
      env.drive_neighbor(l);
      env.drive_local(l);
      nbr_in_valid[l] = env.neighbor_valid[l];
      nbr_in_data[l*DATA_W +: DATA_W] = env.neighbor_flit[l].data;
      nbr_in_side[l*SIDE_W +: SIDE_W] = env.neighbor_flit[l].side;
      loc_in_valid[l] = env.local_valid[l];
      loc_in_data[l*DATA_W +: DATA_W] = env.local_flit[l].data;
      loc_in_side[l*SIDE_W +: SIDE_W] = env.local_flit[l].side;
    end
    for (int p = 0; p < PORTS; p++) begin
      env.drive_grant(p, egr_valid[p] === 1'b1, egr_side[p*SIDE_W +: SIDE_W], int'(egr_lane[3*p +: 3]));
      egr_grant[p] = env.grant[p];
    end
  endtask

  initial begin
    nbr_in_valid = '0;
    nbr_in_data = '0;
    nbr_in_side = '0;
    loc_in_valid = '0;
    loc_in_data = '0;
    loc_in_side = '0;
    egr_grant = '0;
    wait (env != null);
    forever begin
      @(posedge clk);
      sample_edge();
      #(DRIVE_NS);
      drive_inputs();
    end
  end

  // Register port host

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int waited;
    done = 1'b0;
    read_data = 'x;
    while (reg_busy)
      @(posedge reg_clk);
    reg_busy = 1'b1;
    if (reg_rst_n !== 1'b1) begin
      reg_busy = 1'b0;
      return;
    end
    #(REG_DRIVE_NS);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    request_ns = $realtime;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_rst_n !== 1'b1)
        break;
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        acknowledge_ns = $realtime;
        done = 1'b1;
        break;
      end
      waited++;
      if (waited == 2000) begin
        env.fail($sformatf("register access to %03h not acknowledged", address));
        break;
      end
    end
    #(REG_DRIVE_NS);
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = $urandom;
    reg_wdata = $urandom;
    if (done) begin
      waited = 0;
      while (reg_ack !== 1'b0 && reg_rst_n === 1'b1 && waited < 2000) begin
        @(posedge reg_clk);
        waited++;
      end
      if (waited == 2000)
        env.fail($sformatf("reg_ack of %03h stays high", address));
    end
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, address, data, unused, done);
    if (!done)
      env.fail($sformatf("register write to %03h lost", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, '0, data, done);
    if (!done)
      env.fail($sformatf("register read of %03h lost", address));
  endtask

  function automatic logic [11:0] lane_reg(int l, logic [3:0] index);
    return 12'h100 + 12'(16 * l) + 12'(index);
  endfunction

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      env.fail($sformatf("%s (%03h) reads %08h, expected %08h", what, address, value, expected));
  endtask

  // Polls a register until it shows the value; the mirror may lag
  task automatic poll_reg(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                          input int tries, input string what);
    logic [31:0] value;
    for (int i = 0; i < tries; i++) begin
      reg_read(address, value);
      if ((value & mask) === (expected & mask))
        return;
    end
    env.fail($sformatf("%s (%03h) reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
  endtask

  task automatic set_credits(int l, int value);
    env.credits_before[l] = env.credits_config[l];
    env.credits_settle[l] = 64'h7FFF_FFFF_FFFF_FFFF;
    env.credits_config[l] = value;
    reg_write(lane_reg(l, LREG_CONFIG), 32'(value));
    env.credits_settle[l] = env.cycle + 16;
  endtask

  task automatic set_next_hop(logic [23:0] map);
    reg_write(REG_NEXT_HOP, {8'd0, map});
    for (int l = 0; l < LANES; l++)
      env.port_of_lane[l] = int'(map[3*l +: 3]);
  endtask

  // Resets

  task automatic check_released_low(string what);
    #0.02;
    if (nbr_in_ready !== '0 || loc_in_ready !== '0 || nbr_credit_valid !== '0 || egr_valid !== '0)
      env.fail($sformatf("%s: handshake outputs not forced low as rst_n falls", what));
  endtask

  // rst_n low for the given cycles, falling offset_ns after an edge
  task automatic core_reset(int cycles, real offset_ns);
    @(posedge clk);
    #(offset_ns);
    rst_n = 1'b0;
    offered_at_reset = $countones(nbr_in_valid) + $countones(loc_in_valid);
    step($sformatf("rst_n falls, %0d flits offered", offered_at_reset));
    env.core_reset();
    check_released_low("core reset");
    repeat (cycles)
      @(posedge clk);
    #(offset_ns);
    rst_n = 1'b1;
    reset_rise_cycle = env.cycle;
    ready_seen_nbr = '0;
    ready_seen_loc = '0;
    ready_window_checked = 1'b0;
    step("rst_n rises");
  endtask

  task automatic reg_reset(int cycles, real offset_ns);
    @(posedge reg_clk);
    #(offset_ns);
    reg_rst_n = 1'b0;
    #0.02;
    if (reg_ack !== 1'b0)
      env.fail("reg_ack not forced low as reg_rst_n falls");
    reg_req = 1'b0;
    repeat (cycles)
      @(posedge reg_clk);
    #(offset_ns);
    reg_rst_n = 1'b1;
  endtask

  // Both resets at their minimum lengths, falling together
  task automatic both_resets(real offset_ns);
    fork
      core_reset(CORE_RESET_CYCLES, offset_ns);
      begin
        @(posedge clk);
        #(offset_ns + 0.01);
        reg_rst_n = 1'b0;
        #0.02;
        if (reg_ack !== 1'b0)
          env.fail("reg_ack not forced low as reg_rst_n falls");
        reg_req = 1'b0;
        #(REG_RESET_CYCLES * REG_PERIOD_NS - 0.02);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  task automatic wait_credit_resets(int l_mask = 8'hFF);
    for (int i = 0; i < 3000; i++) begin
      bit missing;
      missing = 1'b0;
      for (int l = 0; l < LANES; l++)
        if (l_mask[l] && (env.credit_reset_needed[l] || env.flush_waiting[l]))
          missing = 1'b1;
      if (!missing)
        return;
      @(posedge clk);
    end
    for (int l = 0; l < LANES; l++)
      if (l_mask[l] && (env.credit_reset_needed[l] || env.flush_waiting[l]))
        env.fail($sformatf("lane %0d: no credit reset within 3000 cycles", l));
  endtask

  function automatic void step(string what);
    $display("BENCH %0.3f ns cycle %0d: %s", $realtime, env.cycle, what);
  endfunction

  task automatic cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  // Waits until every segment has closed and every link is quiet
  task automatic drain(int limit, string what);
    for (int i = 0; i < limit; i++) begin
      if (env.pending_all() == 0 && env.links_quiet() && egr_valid === '0)
        return;
      @(posedge clk);
    end
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < env.out_queue[l].size(); i++) begin
        sre_tb_segment seg;
        seg = env.out_queue[l][i];
        env.fail($sformatf("%s: lane %0d segment %0d (number %0d gen %0d) never completed: local %0d/%0d flits, neighbor chunks %0d taken, limit %0d, result %0d/%0d flits",
                           what, l, seg.index, seg.number, seg.gen, seg.local_position, seg.local_flits.size(),
                           seg.chunks_taken, seg.limit_seen, seg.out_position, seg.expected.size()));
        if (i >= 2)
          break;
      end
      for (int i = 0; i < env.neighbor_list[l].size(); i++) begin
        if (!env.neighbor_list[l][i].done)
          continue;
        env.fail($sformatf("%s: lane %0d segment %0d closed but its neighbor stream did not finish (limit %0d, %0d chunks)",
                           what, l, env.neighbor_list[l][i].index, env.credit[l].limit[env.neighbor_list[l][i].number],
                           env.neighbor_list[l][i].chunk_start.size()));
        break;
      end
    end
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    reset_rise_cycle = 0;
    ready_window_checked = 1'b1;
    fork
      begin
        #(REG_RESET_CYCLES * REG_PERIOD_NS);
        @(posedge reg_clk);
        #(REG_DRIVE_NS);
        reg_rst_n = 1'b1;
      end
      begin
        #(CORE_RESET_CYCLES * period_ns);
        @(posedge clk);
        #(0.3);
        rst_n = 1'b1;
        reset_rise_cycle = env.cycle;
        ready_seen_nbr = '0;
        ready_seen_loc = '0;
        ready_window_checked = 1'b0;
      end
    join
    wait_credit_resets();
  endtask

  // Traffic

  function automatic sre_tb_segment random_segment(int l, int scale);
    int roll;
    kind_e kind;
    roll = env.rng.range(0, 99);
    kind = roll < 45 ? KIND_OVERLAP : roll < 70 ? KIND_DISJOINT : roll < 85 ? KIND_BLOCKS : KIND_FIRST_HOP;
    return env.new_segment(l, kind, env.rng.range(scale / 2, scale), env.rng.range(scale / 2, scale),
                           env.rng.range(20, 80));
  endfunction

  // Keeps a lane's queue of segments topped up until stop_cycle
  task automatic feed_lane(int l, int scale, longint stop_cycle, int ahead = 3);
    while (env.cycle < stop_cycle) begin
      while (env.local_queue[l].size() < ahead)
        env.add_segment(random_segment(l, scale));
      @(posedge clk);
    end
  endtask

  // Counters of a lane against the scoreboard
  task automatic check_counters(int l, int nbr_low, int nbr_high, int loc_low, int loc_high);
    logic [31:0] value;
    poll_reg(lane_reg(l, LREG_SEG_DONE), '1, 32'(env.segments_done[l]), 8, $sformatf("lane %0d SEG_DONE", l));
    poll_reg(lane_reg(l, LREG_SEG_ERRORS), '1, 32'(env.segments_err[l]), 8, $sformatf("lane %0d SEG_ERRORS", l));
    reg_read(lane_reg(l, LREG_NBR_DROPS), value);
    if (int'(value) < nbr_low || int'(value) > nbr_high)
      env.fail($sformatf("lane %0d NBR_DROPS %0d, expected %0d to %0d", l, value, nbr_low, nbr_high));
    reg_read(lane_reg(l, LREG_LOC_DROPS), value);
    if (int'(value) < loc_low || int'(value) > loc_high)
      env.fail($sformatf("lane %0d LOC_DROPS %0d, expected %0d to %0d", l, value, loc_low, loc_high));
  endtask

  // Sustained window of the loaded lanes; prints the throughput figures
  task automatic measure_window(bit [LANES-1:0] lanes, int warm, int window, bit main_figures);
    longint start_cycle;
    longint end_cycle;
    longint retired_start[LANES];
    longint stalls_start;
    longint stalls;
    longint port0_start;
    longint unmatched_flits_start;
    longint unmatched_cycles_start;
    real slowest;
    int slowest_lane;
    cycles(warm);
    start_cycle = env.cycle;
    for (int l = 0; l < LANES; l++)
      retired_start[l] = env.retired[l];
    stalls_start = 0;
    for (int l = 0; l < LANES; l++)
      stalls_start += env.neighbor_stalls[l];
    port0_start = env.port_flits[env.port_of_lane[0]];
    unmatched_flits_start = env.unmatched_flits[0];
    unmatched_cycles_start = env.unmatched_cycles[0];
    $display("FIGURE window_start_ns %0.3f", $realtime);
    cycles(window);
    end_cycle = env.cycle;
    $display("FIGURE window_end_ns %0.3f", $realtime);
    slowest = 1.0e9;
    slowest_lane = -1;
    for (int l = 0; l < LANES; l++) begin
      real rate;
      if (!lanes[l])
        continue;
      rate = real'(env.retired[l] - retired_start[l]) / real'(end_cycle - start_cycle);
      $display("BENCH lane %0d retired %0.4f input pairs per cycle", l, rate);
      if (rate < slowest) begin
        slowest = rate;
        slowest_lane = l;
      end
    end
    stalls = -stalls_start;
    for (int l = 0; l < LANES; l++)
      stalls += env.neighbor_stalls[l];
    if (main_figures) begin
      $display("FIGURE lane_pairs_per_cycle %0.4f", slowest);
      $display("FIGURE merge_width %0d", MERGE_WIDTH);
      $display("FIGURE lane0_egress_flits_per_cycle %0.4f",
               real'(env.port_flits[env.port_of_lane[0]] - port0_start) / real'(end_cycle - start_cycle));
      // segments without equal keys make one result pair per input pair
      if (env.unmatched_cycles[0] > unmatched_cycles_start)
        $display("FIGURE lane0_unmatched_egress_flits_per_cycle %0.4f",
                 real'(env.unmatched_flits[0] - unmatched_flits_start)
                 / real'(env.unmatched_cycles[0] - unmatched_cycles_start));
      $display("FIGURE neighbor_stall_cycles %0d", stalls);
      $display("FIGURE sop_blocked_cycles %0d", env.sop_blocked);
    end
    $display("BENCH slowest lane %0d", slowest_lane);
    // throughput goal of the full-load run (Larvikite-SRE design plan, section Throughput)
    if (main_figures && slowest < 0.97 * MERGE_WIDTH)
      env.fail($sformatf("lane %0d retired %0.4f input pairs per cycle, below 0.97 of the merge width %0d",
                         slowest_lane, slowest, MERGE_WIDTH));
    // the neighbor sends only under credit, and a running lane takes a flit every cycle
    if (stalls != 0)
      env.fail($sformatf("neighbor flits stalled on %0d lane cycles of the sustained window", stalls));
  endtask

  task automatic test_workload();
    int window;
    int scale;
    longint stop_cycle;
    if (!$value$plusargs("window=%d", window))
      window = 12000;
    if (!$value$plusargs("scale=%d", scale))
      scale = 1200;
    stop_cycle = env.cycle + 2000 + window;
    for (int l = 0; l < LANES; l++) begin
      automatic int lane = l;
      fork
        feed_lane(lane, scale, stop_cycle);
      join_none
    end
    measure_window('1, 2000, window, 1'b1);
    drain(20000, "workload");
    for (int l = 0; l < LANES; l++)
      check_counters(l, 0, 0, 0, 0);
  endtask

  task automatic test_two_lanes();
    int window;
    longint stop_cycle;
    logic [31:0] status;
    if (!$value$plusargs("window=%d", window))
      window = 12000;
    stop_cycle = env.cycle + 2000 + window;
    fork
      feed_lane(0, 1200, stop_cycle);
      feed_lane(5, 1200, stop_cycle);
      begin
        cycles(2000 + window / 2);
        poll_reg(REG_POWER_STATUS, 32'hFF, 32'h21, 50, "POWER_STATUS with lanes 0 and 5 merging");
      end
    join_none
    measure_window(8'h21, 2000, window, 1'b0);
    drain(20000, "two_lanes");
    check_counters(0, 0, 0, 0, 0);
    check_counters(5, 0, 0, 0, 0);
  endtask

  // Every register of the block with its reset value
  function automatic void register_map(ref logic [11:0] address[$], ref logic [31:0] value[$]);
    address = '{REG_ID, REG_SCRATCH, REG_POWER_ENABLE, REG_NEXT_HOP};
    value = '{ID_VALUE, 32'h0, 32'hFF, 32'hFAC688};
    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < 8; i++) begin
        address.push_back(lane_reg(l, 4'(i)));
        value.push_back(i == 0 ? 32'h4 : 32'h0);
      end
  endfunction

  task automatic test_idle();
    logic [11:0] address[$];
    logic [31:0] expected[$];
    logic [31:0] value;
    int running_reads;
    int rounds;
    register_map(address, expected);
    poll_reg(REG_POWER_STATUS, 32'hFFFF_FFFF, 32'h0, 400, "POWER_STATUS with no open segment");
    $display("FIGURE window_start_ns %0.3f", $realtime);
    running_reads = 0;
    rounds = 0;
    while (rounds < 3) begin
      foreach (address[i]) begin
        reg_read(address[i], value);
        if (value !== expected[i])
          env.fail($sformatf("idle read of %03h gives %08h, expected %08h", address[i], value, expected[i]));
        reg_read(REG_POWER_STATUS, value);
        if (value !== 32'h0)
          running_reads++;
      end
      rounds++;
    end
    $display("FIGURE window_end_ns %0.3f", $realtime);
    $display("FIGURE idle_status_reads_with_lane_running %0d", running_reads);
    if (running_reads != 0)
      env.fail($sformatf("%0d POWER_STATUS reads show a lane clock running while idle", running_reads));
  endtask

  // Reordered, uncredited, corrupted, abandoned and stray traffic
  task automatic test_errors();
    sre_tb_segment seg;
    sre_tb_segment held;
    logic [31:0] value;

    // lane 0: deep reordering
    step("lane 0: deep reordering");
    set_credits(0, 8);
    env.reorder_pct[0] = 90;
    env.neighbor_gap_pct[0] = 10;
    env.cut_chunks[0] = 1'b1;
    for (int i = 0; i < 6; i++)
      env.add_segment(env.new_segment(0, KIND_OVERLAP, env.rng.range(200, 500), env.rng.range(300, 700), 50));

    // lane 1: one chunk past the granted window
    step("lane 1: one chunk past the granted window");
    set_credits(1, 2);
    seg = env.new_segment(1, KIND_OVERLAP, 100, 6 * 64, 30);
    seg.uncredited = 1'b1;
    env.add_segment(seg);
    for (int i = 0; i < 2; i++)
      env.add_segment(env.new_segment(1, KIND_OVERLAP, 150, 150, 40));

    // lane 2: malformed header on chunk 3 of 6, the stream goes on to its end
    step("lane 2: malformed header on chunk 3 of 6, the stream goes on to its end");
    seg = env.new_segment(2, KIND_OVERLAP, 200, 6 * 64, 30);
    seg.bad_chunk = 3;
    env.add_segment(seg);
    for (int i = 0; i < 2; i++)
      env.add_segment(env.new_segment(2, KIND_OVERLAP, 150, 150, 40));

    // lane 3: local chunk out of sequence
    step("lane 3: local chunk out of sequence");
    env.add_segment(env.new_segment(3, KIND_OVERLAP, 100, 100, 40), 1'b0, 1'b0, 1);
    for (int i = 0; i < 2; i++)
      env.add_segment(env.new_segment(3, KIND_OVERLAP, 150, 150, 40));

    // lane 4: stray local flit
    step("lane 4: stray local flit");
    env.local_stray[4] = 1;
    for (int i = 0; i < 2; i++)
      env.add_segment(env.new_segment(4, KIND_OVERLAP, 150, 150, 40));

    // lanes 5 and 6: streams abandoned upstream
    step("lanes 5 and 6: streams abandoned upstream");
    env.add_segment(env.new_segment(5, KIND_OVERLAP, 120, 200, 40), 1'b0, 1'b1);
    env.add_segment(env.new_segment(5, KIND_DISJOINT, 100, 100));
    env.add_segment(env.new_segment(6, KIND_OVERLAP, 200, 120, 40), 1'b1, 1'b0);
    env.add_segment(env.new_segment(6, KIND_FIRST_HOP, 90, 0));

    // lane 7: open segment, stray neighbor flit, link error and flush
    step("lane 7: open segment, stray neighbor flit, link error and flush");
    held = env.new_segment(7, KIND_OVERLAP, 60, 60, 40);
    held.hold_neighbor = 1'b1;
    env.add_segment(held);
    while (held.local_done_cycle < 0)
      cycles(1);
    cycles(50);
    begin
      flit_t stray;
      stray.data = sre_ref_stream::fill_data(env.rng);
      stray.side = make_side(1'b0, 4'd2, 1'b0, 12'd0, 1'b0, 1'b0, 1'b0, 1'b0, 3'd4);
      env.neighbor_extra[7].push_back(stray);
    end
    poll_reg(lane_reg(7, LREG_STATUS), 32'h1, 32'h1, 50, "lane 7 STATUS.link_error after a stray flit");
    env.flush_lane(7);
    reg_write(lane_reg(7, LREG_COMMAND), 32'h1);
    wait_credit_resets(8'h80);
    poll_reg(lane_reg(7, LREG_STATUS), 32'h3FF, 32'h0, 50, "lane 7 STATUS after the flush");
    cycles(100);
    env.flush_settled(7);
    for (int i = 0; i < 2; i++)
      env.add_segment(env.new_segment(7, KIND_OVERLAP, 150, 150, 40));

    drain(20000, "errors");
    // chunks that an errored segment discards may or may not count as drops
    check_counters(0, 0, 0, 0, 0);
    check_counters(1, 1, 6, 0, 2);
    check_counters(2, 1, 6, 0, 4);
    check_counters(3, 0, 2, 1, 2);
    check_counters(4, 0, 0, 1, 1);
    check_counters(5, 0, 0, 0, 2);
    check_counters(6, 0, 2, 0, 0);
    check_counters(7, 0, 1, 0, 0);
    if (env.segments_err[1] != 1 || env.segments_err[2] != 1 || env.segments_err[3] != 1
        || env.segments_err[5] != 1 || env.segments_err[6] != 1)
      env.fail("an errored segment did not close with err");
  endtask

  // Empty streams, tails, number reuse and a full window of open segments
  task automatic test_streams();
    sre_tb_segment held;
    sre_tb_segment reused;
    sre_tb_segment seg;
    logic [31:0] value;
    int open_max;
    longint stop_cycle;

    // lane 0: empty streams
    step("lane 0: empty streams");
    env.add_segment(env.new_segment(0, KIND_OVERLAP, 0, 100));
    env.add_segment(env.new_segment(0, KIND_OVERLAP, 70, 0));
    env.add_segment(env.new_segment(0, KIND_OVERLAP, 0, 0));
    env.add_segment(env.new_segment(0, KIND_FIRST_HOP, 0, 0));
    env.add_segment(env.new_segment(0, KIND_FIRST_HOP, 1, 0));
    env.add_segment(env.new_segment(0, KIND_DISJOINT, 64, 64));
    env.add_segment(env.new_segment(0, KIND_OVERLAP, 64, 64, 100));
    env.add_segment(env.new_segment(0, KIND_BLOCKS, 63, 65));

    // lane 0: a number used again while its last use is open, directly and across a first-hop use
    step("lane 0: a number used again while its last use is open, directly and across a first-hop use");
    env.reuse_wait[0] = 1'b0;
    reused = env.new_segment(0, KIND_OVERLAP, 30, 30, 50, -1, 9);
    reused.hold_neighbor = 1'b1;
    env.add_segment(reused);
    env.add_segment(env.new_segment(0, KIND_OVERLAP, 30, 70, 50, -1, 9));
    env.add_segment(env.new_segment(0, KIND_OVERLAP, 20, 20, 50, -1, 10));
    env.add_segment(env.new_segment(0, KIND_FIRST_HOP, 12, 0, 0, -1, 10));
    env.add_segment(env.new_segment(0, KIND_OVERLAP, 20, 90, 50, -1, 10));

    // lane 1: tails of 40 local and 50 neighbor pairs with 10 and 40 matches, merged with all input present
    step("lane 1: tails of 40 local and 50 neighbor pairs with 10 and 40 matches, merged with all input present");
    held = env.new_segment(1, KIND_OVERLAP, 20, 20, 50);
    held.hold_neighbor = 1'b1;
    env.add_segment(held);
    for (int i = 0; i < 4; i++) begin
      int match_count;
      match_count = i % 2 == 0 ? 10 : 40;
      seg = i < 2 ? env.new_segment(1, KIND_OVERLAP, 40, 50, 0, match_count)
                  : env.new_segment(1, KIND_OVERLAP, 64 + 40, 64 + 50, 0, match_count);
      seg.gap_check = 1'b1;
      env.add_segment(seg);
    end

    // lane 2: more segments than numbers
    step("lane 2: more segments than numbers");
    env.reuse_wait[2] = 1'b0;
    env.cut_chunks[2] = 1'b1;
    for (int i = 0; i < 40; i++)
      env.add_segment(random_segment(2, 60));

    // lane 3: as many open segments as the lane takes while the oldest waits
    step("lane 3: as many open segments as the lane takes while the oldest waits");
    seg = env.new_segment(3, KIND_OVERLAP, 10, 10, 50);
    seg.hold_neighbor = 1'b1;
    env.add_segment(seg);
    for (int i = 0; i < 17; i++)
      env.add_segment(env.new_segment(3, KIND_OVERLAP, 10, 10, 50));

    // lane 4: every class of value
    step("lane 4: every class of value");
    env.values = VALUES_SPECIAL;
    for (int i = 0; i < 6; i++)
      env.add_segment(env.new_segment(4, KIND_OVERLAP, 150, 150, 70));
    env.add_segment(env.new_segment(4, KIND_DISJOINT, 80, 80));
    env.values = VALUES_PLAIN;

    // lanes 5 to 7: random grants, tight next hop, gaps
    step("lanes 5 to 7: random grants, tight next hop, gaps");
    for (int l = 5; l < LANES; l++) begin
      env.grant_mode[l] = GRANT_RANDOM;
      env.next_hop_window[l] = env.rng.range(1, 3);
      env.next_hop_delay[l] = env.rng.range(5, 40);
      env.next_hop_open_delay[l] = env.rng.range(0, 100);
      env.local_gap_pct[l] = 20;
      env.neighbor_gap_pct[l] = 20;
      env.reorder_pct[l] = 60;
      env.cut_chunks[l] = 1'b1;
      for (int i = 0; i < 10; i++)
        env.add_segment(random_segment(l, 150));
    end

    // the held segments wait while the later ones open
    step("the held segments wait while the later ones open");
    cycles(1500);
    open_max = 0;
    for (int i = 0; i < 4; i++) begin
      reg_read(lane_reg(3, LREG_STATUS), value);
      if (int'(value[9:5]) > open_max)
        open_max = int'(value[9:5]);
    end
    $display("FIGURE lane3_open_segments %0d", open_max);
    if (open_max > 16 || open_max < 2)
      env.fail($sformatf("lane 3 STATUS shows %0d open segments", open_max));
    for (int i = 0; i < env.out_queue[1].size(); i++)
      if (env.out_queue[1][i].gap_check && (env.out_queue[1][i].local_done_cycle < 0
                                            || env.out_queue[1][i].neighbor_done_cycle < 0))
        env.fail("lane 1 tail segment inputs did not all arrive while the oldest segment waited");
    held.hold_neighbor = 1'b0;
    reused.hold_neighbor = 1'b0;
    env.out_queue[3][0].hold_neighbor = 1'b0;
    drain(20000, "streams");
    $display("FIGURE tail_gap_max_cycles %0d", env.gap_max);
    // an output flit needs at most eight input pairs, 8 / MERGE_WIDTH merge cycles
    if (env.gap_max > 8 / MERGE_WIDTH)
      env.fail($sformatf("egr_valid low for %0d cycles inside a tail chunk with its inputs present", env.gap_max));
    for (int l = 0; l < LANES; l++)
      check_counters(l, 0, 0, 0, 0);
  endtask

  // Lane clock stop and wake
  task automatic test_power();
    sre_tb_segment seg;
    logic [31:0] value;
    longint quiet_cycle;
    int idle_cycles;

    // idle time, from the last activity to a stopped clock
    step("idle time, from the last activity to a stopped clock");
    quiet_cycle = env.cycle;
    poll_reg(REG_POWER_STATUS, 32'hFF, 32'h0, 400, "POWER_STATUS after reset");
    idle_cycles = int'(env.cycle - quiet_cycle);
    $display("FIGURE stop_after_reset_cycles %0d", idle_cycles);
    if (idle_cycles < 100)
      idle_cycles = 100;

    // a lane with egress credits out, then a second segment
    step("a lane with egress credits out, then a second segment");
    env.grant_mode[2] = GRANT_LOW;
    env.add_segment(env.new_segment(2, KIND_DISJOINT, 5, 6));
    cycles(2 * idle_cycles);
    reg_read(REG_POWER_STATUS, value);
    if (value[2] !== 1'b1)
      env.fail("lane 2 stopped with its results waiting at the egress");
    env.grant_mode[2] = GRANT_HIGH;
    drain(20000, "power, egress held");
    poll_reg(REG_POWER_STATUS, 32'h4, 32'h0, 400, "lane 2 stopped after its segment");
    env.add_segment(env.new_segment(2, KIND_OVERLAP, 100, 120, 50));
    drain(20000, "power, second segment");

    // single flits to sleeping lanes 0 and 3
    step("single flits to sleeping lanes 0 and 3");
    poll_reg(REG_POWER_STATUS, 32'hFF, 32'h0, 400, "POWER_STATUS before single flits");
    env.add_segment(env.new_segment(0, KIND_FIRST_HOP, 3, 0));
    drain(5000, "power, one flit to lane 0");
    poll_reg(REG_POWER_STATUS, 32'hFF, 32'h0, 400, "POWER_STATUS before the neighbor flit");
    begin
      flit_t orphan;
      orphan.data = sre_ref_stream::fill_data(env.rng);
      orphan.side = make_side(1'b1, 4'd9, 1'b1, 12'd0, 1'b0, 1'b0, 1'b1, 1'b1, 3'd2);
      env.neighbor_extra[3].push_back(orphan);
    end
    poll_reg(lane_reg(3, LREG_NBR_DROPS), '1, 32'h1, 50, "lane 3 NBR_DROPS after a flit to a sleeping lane");
    poll_reg(REG_POWER_STATUS, 32'hFF, 32'h0, 400, "POWER_STATUS after the neighbor flit");
    env.add_segment(env.new_segment(3, KIND_FIRST_HOP, 4, 0));
    drain(5000, "power, one flit to lane 3");

    // short segments, then silence
    step("short segments, then silence");
    for (int l = 4; l < LANES; l++)
      env.add_segment(env.new_segment(l, l % 2 ? KIND_FIRST_HOP : KIND_OVERLAP, env.rng.range(1, 9),
                                      env.rng.range(1, 9), 50));
    drain(5000, "power, short segments");
    poll_reg(REG_POWER_STATUS, 32'hFF, 32'h0, 400, "POWER_STATUS after the short segments");

    // power enable off keeps every clock running
    step("power enable off keeps every clock running");
    reg_write(REG_POWER_ENABLE, 32'h0);
    poll_reg(REG_POWER_STATUS, 32'hFF, 32'hFF, 50, "POWER_STATUS with POWER_ENABLE clear");
    cycles(2 * idle_cycles);
    expect_reg(REG_POWER_STATUS, 32'hFF, "POWER_STATUS with POWER_ENABLE clear");
    reg_write(REG_POWER_ENABLE, 32'hFF);
    poll_reg(REG_POWER_STATUS, 32'hFF, 32'h0, 400, "POWER_STATUS with POWER_ENABLE set again");
    check_counters(3, 1, 1, 0, 0);
    for (int l = 0; l < LANES; l++)
      if (l != 3)
        check_counters(l, 0, 0, 0, 0);
  endtask

  // Segments that keep every lane busy for a while
  task automatic start_traffic(int count, int scale);
    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < count; i++)
        env.add_segment(random_segment(l, scale));
  endtask

  // After a core reset: ready, credit resets, and a segment in the first cycle on lane 0
  task automatic after_core_reset(string what);
    sre_tb_segment seg;
    seg = env.new_segment(0, KIND_OVERLAP, 30, 30, 50);
    env.add_segment(seg);
    wait_credit_resets();
    drain(20000, what);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] written;
    bit done;

    // core reset alone in mid-traffic, falling mid-cycle with flits offered
    step("core reset alone in mid-traffic, falling mid-cycle with flits offered");
    start_traffic(4, 800);
    cycles(env.rng.range(200, 500));
    for (int i = 0; i < 5000; i++) begin
      if (env.local_valid[1] && env.neighbor_segment[2] != null)
        if (env.neighbor_position[2] > env.neighbor_segment[2].chunk_start[env.neighbor_chunk[2]])
          break;
      cycles(1);
    end
    fork
      begin
        logic [31:0] id;
        reg_read(REG_ID, id);
        if (id !== ID_VALUE)
          env.fail($sformatf("ID read across a core reset gives %08h", id));
      end
    join_none
    core_reset(CORE_RESET_CYCLES, 0.3);
    if (offered_at_reset == 0)
      env.fail("the mid-traffic core reset met no flit offered");
    after_core_reset("core reset in mid-traffic");

    // register access in the first register cycle after a core reset
    step("register access in the first register cycle after a core reset");
    start_traffic(2, 200);
    cycles(400);
    fork
      core_reset(CORE_RESET_CYCLES, 0.5);
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        @(posedge reg_clk);
        reg_read(REG_NEXT_HOP, value);
        if (value !== 32'hFAC688)
          env.fail($sformatf("NEXT_HOP read right after a core reset gives %08h", value));
      end
    join
    after_core_reset("register access after a core reset");

    // register reset alone in each cycle of a write; traffic goes on
    step("register reset alone in each cycle of a write; traffic goes on");
    start_traffic(3, 300);
    for (int phase = 0; phase < 10; phase++) begin
      logic [31:0] old_value;
      reg_read(REG_SCRATCH, old_value);
      written = env.rng.next32();
      fork
        begin
          bit write_done;
          logic [31:0] unused;
          reg_access(1'b1, REG_SCRATCH, written, unused, write_done);
        end
        begin
          @(posedge reg_clk);
          repeat (phase)
            @(posedge reg_clk);
          reg_reset(REG_RESET_CYCLES, 0.7);
        end
      join
      // first register cycle after the reset
      reg_read(REG_SCRATCH, value);
      if (value !== old_value && value !== written)
        env.fail($sformatf("SCRATCH after a register reset in write phase %0d: %08h, neither %08h nor %08h", phase,
                           value, old_value, written));
      reg_write(REG_SCRATCH, 32'h0);
    end
    drain(20000, "register resets in mid-traffic");
    for (int l = 0; l < LANES; l++)
      check_counters(l, 0, 0, 0, 0);

    // core reset under a register write: acknowledged after the reset, old or new value
    step("core reset under a register write: acknowledged after the reset, old or new value");
    reg_write(REG_SCRATCH, 32'h1234_5678);
    written = 32'hA5A5_0F0F;
    fork
      begin
        reg_access(1'b1, REG_SCRATCH, written, value, done);
        if (!done)
          env.fail("write across a core reset not acknowledged");
        if (rst_n !== 1'b1)
          env.fail("write across a core reset acknowledged in the reset");
      end
      begin
        @(posedge reg_clk);
        @(posedge reg_clk);
        core_reset(CORE_RESET_CYCLES, 0.4);
      end
    join
    reg_read(REG_SCRATCH, value);
    if (value !== 32'h0 && value !== written)
      env.fail($sformatf("SCRATCH after a write across a core reset: %08h", value));
    after_core_reset("write across a core reset");

    // both resets at their minimum lengths in each cycle of a register transfer, from random traffic
    step("both resets at their minimum lengths in each cycle of a register transfer, from random traffic");
    for (int phase = 0; phase < 12; phase++) begin
      start_traffic(1, 200);
      cycles(env.rng.range(50, 400));
      reg_write(lane_reg(phase % LANES, LREG_CONFIG), 32'(env.rng.range(1, 16)));
      written = env.rng.next32();
      fork
        begin
          bit access_done;
          logic [31:0] unused;
          reg_access(phase % 2 == 1, REG_SCRATCH, written, unused, access_done);
        end
        begin
          @(posedge reg_clk);
          repeat (phase)
            @(posedge reg_clk);
          both_resets(0.37 + 0.05 * phase);
        end
      join
      @(posedge reg_clk);
      reg_read(REG_SCRATCH, value);
      if (value !== 32'h0 && !(phase % 2 == 1 && value === written))
        env.fail($sformatf("SCRATCH after both resets in transfer phase %0d: %08h", phase, value));
      expect_reg(lane_reg(phase % LANES, LREG_CONFIG), 32'h4, "CONFIG after both resets");
      for (int l = 0; l < LANES; l++)
        env.credits_config[l] = 4;
      after_core_reset($sformatf("both resets in phase %0d", phase));
    end
    for (int l = 0; l < LANES; l++)
      check_counters(l, 0, 0, 0, 0);

    // in test mode rst_n bypasses the core's reset synchronizer, so ready comes back sooner
    step("core reset in function mode and in test mode");
    begin
      int function_cycles;
      int test_cycles;
      ready_after_reset(function_cycles);
      test_mode = 1'b1;
      ready_after_reset(test_cycles);
      test_mode = 1'b0;
      wait_credit_resets();
      $display("BENCH ready %0d cycles after rst_n in function mode, %0d in test mode", function_cycles,
               test_cycles);
      if (test_cycles >= function_cycles)
        env.fail($sformatf("ready %0d cycles after rst_n in test mode, %0d in function mode", test_cycles,
                           function_cycles));
    end

    step("quiet window at the pins after rst_n and after a flush");
    quiet_window();
  endtask

  // The neighbor may put a flit on the link until 16 cycles after the credit reset reaches it,
  // and the link may take eight cycles each way, so a flit at the pins up to 32 cycles after
  // the credit reset left them must be discarded, uncounted, with no link error. One flit
  // without sop goes to every lane k cycles after its own credit reset at the pins (edge C),
  // k = 20 to 32, after rst_n and after a COMMAND.flush write.
  localparam int QUIET_FIRST = 20;
  localparam int QUIET_LAST = 32;

  task automatic probe_quiet(int k, output bit [LANES-1:0] late);
    bit [LANES-1:0] waiting;
    bit [LANES-1:0] offered;
    longint at[LANES];
    waiting = '1;
    offered = '0;
    late = '0;
    for (int i = 0; i < 3000 && (waiting != 0 || offered != 0); i++) begin
      @(posedge clk);
      #(DRIVE_NS / 2.0);
      for (int l = 0; l < LANES; l++) begin
        if (offered[l] && env.cycle == at[l]) begin
          offered[l] = 1'b0;
          late[l] = env.neighbor_valid[l];
        end
        if (waiting[l] && env.credit_reset_cycle[l] >= 0 && env.cycle == env.credit_reset_cycle[l] + k - 1) begin
          flit_t flit;
          flit.data = sre_ref_stream::fill_data(env.rng);
          flit.side = make_side(1'b0, 4'd0, 1'b0, 12'd0, 1'b0, 1'b0, 1'b0, 1'b0, 3'd4);
          env.neighbor_extra[l].push_back(flit);
          waiting[l] = 1'b0;
          offered[l] = 1'b1;
          at[l] = env.cycle + 1;
        end
      end
    end
    if (waiting != 0)
      env.fail($sformatf("quiet window probe: no credit reset on lanes %b", waiting));
  endtask

  task automatic quiet_window();
    logic [31:0] drops[LANES];
    logic [31:0] value;
    string failed[2][LANES];
    string first_seen[2][LANES];
    string cause[2];
    cause = '{"rst_n", "a flush"};
    for (int by_flush = 0; by_flush < 2; by_flush++) begin
      for (int l = 0; l < LANES; l++) begin
        failed[by_flush][l] = "";
        if (by_flush == 1)
          reg_read(lane_reg(l, LREG_NBR_DROPS), drops[l]);
        else
          drops[l] = 0;
      end
      for (int k = QUIET_FIRST; k <= QUIET_LAST; k++) begin
        bit [LANES-1:0] late;
        for (int l = 0; l < LANES; l++)
          env.credit_reset_cycle[l] = -1;
        fork
          probe_quiet(k, late);
          if (by_flush == 1) begin
            for (int l = 0; l < LANES; l++) begin
              env.flush_lane(l);
              reg_write(lane_reg(l, LREG_COMMAND), 32'h1);
            end
          end else begin
            core_reset(CORE_RESET_CYCLES, 0.3);
          end
        join
        wait_credit_resets();
        cycles(40);
        for (int l = 0; l < LANES; l++) begin
          logic [31:0] status;
          if (late[l])
            env.fail($sformatf("lane %0d: flit without sop not taken at C + %0d after %s, nbr_in_ready low", l, k,
                               cause[by_flush]));
          reg_read(lane_reg(l, LREG_NBR_DROPS), value);
          reg_read(lane_reg(l, LREG_STATUS), status);
          if (value != drops[l] || status[0]) begin
            if (failed[by_flush][l] == "")
              first_seen[by_flush][l] = $sformatf("NBR_DROPS %0d (was %0d), STATUS %08h", value, drops[l], status);
            failed[by_flush][l] = {failed[by_flush][l], $sformatf(" %0d", k)};
          end
          drops[l] = value;
        end
      end
      for (int l = 0; l < LANES; l++)
        if (failed[by_flush][l] != "")
          env.fail($sformatf("lane %0d: a flit without sop k cycles after the credit reset at the pins, after %s, was counted or set link_error for k =%s (first: %s); the window must hold to k = %0d",
                             l, cause[by_flush], failed[by_flush][l], first_seen[by_flush][l], QUIET_LAST));
    end
  endtask

  // Cycles from the rise of rst_n to nbr_in_ready of lane 0
  task automatic ready_after_reset(output int count);
    core_reset(CORE_RESET_CYCLES, 0.3);
    count = 0;
    while (nbr_in_ready[0] !== 1'b1 && count < 100) begin
      @(posedge clk);
      count++;
    end
    wait_credit_resets();
  endtask

  // Register map, access types, unmapped addresses, BIST
  task automatic test_regport_bist();
    logic [11:0] address[$];
    logic [31:0] expected[$];
    logic [31:0] value;
    sre_tb_segment held;
    logic [31:0] patterns[$];
    logic [11:0] unmapped[$];

    // reset values, then writes of all ones and a pattern
    step("reset values, then writes of all ones and a pattern");
    register_map(address, expected);
    foreach (address[i])
      expect_reg(address[i], expected[i], "reset value");
    expect_reg(REG_ID, ID_VALUE, "ID");
    reg_write(REG_ID, 32'h0);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    patterns = '{32'hFFFF_FFFF, 32'h5A5A_A5A5, 32'h0};
    foreach (patterns[i]) begin
      reg_write(REG_SCRATCH, patterns[i]);
      expect_reg(REG_SCRATCH, patterns[i], "SCRATCH");
    end
    reg_write(REG_POWER_ENABLE, 32'hFFFF_FF5A);
    expect_reg(REG_POWER_ENABLE, 32'h5A, "POWER_ENABLE");
    reg_write(REG_POWER_ENABLE, 32'hFF);
    reg_write(REG_POWER_STATUS, 32'h0);
    reg_write(REG_NEXT_HOP, 32'hFF05_39A7);
    expect_reg(REG_NEXT_HOP, 32'h05_39A7, "NEXT_HOP");
    set_next_hop(24'hFAC688);
    for (int l = 0; l < LANES; l++) begin
      reg_write(lane_reg(l, LREG_CONFIG), 32'hFFFF_FFE0 | 32'(l));
      expect_reg(lane_reg(l, LREG_CONFIG), 32'(l), "CONFIG");
      reg_write(lane_reg(l, LREG_CONFIG), 32'h4);
      expect_reg(lane_reg(l, LREG_COMMAND), 32'h0, "COMMAND");
      for (int i = 2; i < 8; i++) begin
        reg_write(lane_reg(l, 4'(i)), 32'hFFFF_FFFF);
        expect_reg(lane_reg(l, 4'(i)), 32'h0, "read-only lane register after a write");
      end
      for (int i = 8; i < 16; i++) begin
        reg_write(lane_reg(l, 4'(i)), 32'hFFFF_FFFF);
        expect_reg(lane_reg(l, 4'(i)), 32'h0, "unmapped lane index");
      end
    end

    // unmapped addresses read 0 and ignore writes
    step("unmapped addresses read 0 and ignore writes");
    unmapped = '{12'h005, 12'h00F, 12'h0FF, 12'h180, 12'h1FF, 12'h800, 12'hFFF};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hDEAD_BEEF);
      expect_reg(unmapped[i], 32'h0, "unmapped address");
    end
    foreach (address[i])
      expect_reg(address[i], expected[i], "value after the unmapped writes");

    // CONFIG.credits 0 acts as 1 and above 16 as 16
    step("CONFIG.credits 0 acts as 1 and above 16 as 16");
    set_credits(1, 0);
    set_credits(2, 31);
    expect_reg(lane_reg(1, LREG_CONFIG), 32'h0, "CONFIG credits 0");
    expect_reg(lane_reg(2, LREG_CONFIG), 32'd31, "CONFIG credits 31");
    env.add_segment(env.new_segment(1, KIND_OVERLAP, 200, 5 * 64, 40));
    env.add_segment(env.new_segment(2, KIND_OVERLAP, 200, 20 * 64, 40));
    drain(20000, "credit settings");
    set_credits(1, 4);
    set_credits(2, 4);

    // BIST on an idle lane
    step("BIST on an idle lane");
    reg_write(lane_reg(4, LREG_COMMAND), 32'h2);
    poll_reg(lane_reg(4, LREG_STATUS), 32'h1E, 32'h2, 20, "lane 4 STATUS.bist_busy");
    env.add_segment(env.new_segment(4, KIND_FIRST_HOP, 4, 0));
    env.out_queue[4][0].lost = 1'b1;
    void'(env.out_queue[4].pop_back());
    cycles(20);
    expect_reg(lane_reg(4, LREG_STATUS), 32'h2, "lane 4 STATUS while BIST runs");
    poll_reg(lane_reg(4, LREG_STATUS), 32'h1E, 32'h4, 400, "lane 4 STATUS.bist_done without failure");
    expect_reg(lane_reg(4, LREG_BIST_FAIL), 32'h0, "lane 4 BIST_FAIL");
    poll_reg(lane_reg(4, LREG_LOC_DROPS), '1, 32'h1, 20, "lane 4 LOC_DROPS after a chunk in BIST");
    reg_write(lane_reg(4, LREG_COMMAND), 32'h4);
    poll_reg(lane_reg(4, LREG_LOC_DROPS), '1, 32'h0, 20, "lane 4 LOC_DROPS after clear_counters");
    env.add_segment(env.new_segment(4, KIND_OVERLAP, 300, 300, 40));
    drain(20000, "BIST lane after its test");

    // BIST refused while a segment is open
    step("BIST refused while a segment is open");
    held = env.new_segment(6, KIND_OVERLAP, 80, 80, 40);
    held.hold_neighbor = 1'b1;
    env.add_segment(held);
    while (held.local_done_cycle < 0)
      cycles(1);
    cycles(40);
    reg_write(lane_reg(6, LREG_COMMAND), 32'h2);
    poll_reg(lane_reg(6, LREG_STATUS), 32'h1E, 32'h10, 20, "lane 6 STATUS.bist_refused");
    held.hold_neighbor = 1'b0;
    drain(20000, "segment after a refused BIST");
    for (int l = 0; l < LANES; l++)
      check_counters(l, 0, 0, 0, 0);

    step("BIST on every lane, timed");
    bist_timed();

    step("BIST start against a local first header");
    bist_against_header();
  endtask

  // COMMAND.bist_start on an idle lane while the first header of a one-chunk local stream
  // reaches the pins k cycles after the rise of reg_req of the write, k = 3 to 10 over the
  // lanes. Either the start is refused and the segment merges, or BIST runs, the local chunk
  // is dropped and counted and no segment opens.
  task automatic bist_against_header();
    sre_tb_segment seg[LANES];
    logic [31:0] loc_before[LANES];
    logic [31:0] early[LANES];
    longint request_cycle[LANES];
    string where[LANES];
    real last_request_ns;
    for (int l = 0; l < LANES; l++)
      reg_read(lane_reg(l, LREG_LOC_DROPS), loc_before[l]);
    for (int l = 0; l < LANES; l++) begin
      automatic int k = l + 3;
      seg[l] = env.new_segment(l, KIND_OVERLAP, 12, 12, 40);
      fork
        reg_write(lane_reg(l, LREG_COMMAND), 32'h2);
        begin
          wait (reg_req === 1'b1);
          request_cycle[l] = env.cycle;
          repeat (k - 1)
            @(posedge clk);
          #(DRIVE_NS / 2.0);
          env.add_segment(seg[l]);
        end
      join
      last_request_ns = request_ns;
      wait_until(acknowledge_ns + 18 * period_ns);
      reg_read(lane_reg(l, LREG_STATUS), early[l]);
      where[l] = $sformatf("lane %0d, header presented %0d and taken %0d cycles after reg_req rose", l, k,
                           seg[l].open_cycle - request_cycle[l]);
      if (early[l][1] && early[l][9:5] != 0)
        env.fail($sformatf("%s: STATUS %08h while BIST runs, %0d segment open", where[l], early[l], early[l][9:5]));
    end
    wait_until(last_request_ns + (BIST_CYCLES + PUSH_CYCLES + 20) * period_ns);

    for (int l = 0; l < LANES; l++) begin
      if (early[l][4] && !early[l][1]) begin
        $display("BENCH %s: start refused", where[l]);
      end else if (early[l][1] && !early[l][4]) begin
        logic [31:0] status;
        logic [31:0] fail_bits;
        logic [31:0] drops;
        reg_read(lane_reg(l, LREG_STATUS), status);
        reg_read(lane_reg(l, LREG_BIST_FAIL), fail_bits);
        reg_read(lane_reg(l, LREG_LOC_DROPS), drops);
        if ((status & 32'h3FE) !== 32'h4 || fail_bits !== 0)
          env.fail($sformatf("%s: STATUS %08h BIST_FAIL %08h after BIST", where[l], status, fail_bits));
        if (drops != loc_before[l] + 1 || seg[l].limit_seen >= 0 || seg[l].out_position != 0) begin
          env.fail($sformatf("%s: BIST ran and LOC_DROPS went from %0d to %0d, highest grant %0d, %0d result flits; expected the chunk dropped and counted and no segment opened",
                             where[l], loc_before[l], drops, seg[l].limit_seen, seg[l].out_position));
        end else begin
          $display("BENCH %s: BIST ran, local chunk dropped", where[l]);
          seg[l].lost = 1'b1;
          foreach (env.out_queue[l][i])
            if (env.out_queue[l][i] == seg[l]) begin
              env.out_queue[l].delete(i);
              break;
            end
          foreach (env.neighbor_list[l][i])
            if (env.neighbor_list[l][i] == seg[l]) begin
              env.neighbor_list[l].delete(i);
              break;
            end
        end
      end else begin
        env.fail($sformatf("%s: STATUS %08h after the start, neither bist_busy nor bist_refused", where[l], early[l]));
      end
    end
    drain(5000, "BIST start against a local header");
    for (int l = 0; l < LANES; l++)
      if (early[l][4])
        poll_reg(lane_reg(l, LREG_LOC_DROPS), '1, loc_before[l], 4, $sformatf("lane %0d LOC_DROPS after a refused start", l));
  endtask

  task automatic wait_until(real time_ns);
    if ($realtime < time_ns)
      #(time_ns - $realtime);
  endtask

  // BIST on every lane, timed at the register port. A lane takes its write between the rise of
  // reg_req and the acknowledge, so only bounds can be checked here. Their reads would collide,
  // so each bound gets a BIST run of its own.
  task automatic bist_timed();
    real earliest[LANES];
    real latest[LANES];
    logic [31:0] value;

    // done by the latest end
    for (int l = 0; l < LANES; l++) begin
      reg_write(lane_reg(l, LREG_COMMAND), 32'h2);
      latest[l] = acknowledge_ns + (BIST_CYCLES + PUSH_CYCLES) * period_ns;
    end
    for (int l = 0; l < LANES; l++) begin
      wait_until(latest[l]);
      reg_read(lane_reg(l, LREG_STATUS), value);
      if (value !== 32'h4)
        env.fail($sformatf("lane %0d: STATUS reads %08h %0d cycles after the BIST write was acknowledged, expected 00000004",
                           l, value, BIST_CYCLES + PUSH_CYCLES));
    end
    for (int l = 0; l < LANES; l++)
      expect_reg(lane_reg(l, LREG_BIST_FAIL), 32'h0, $sformatf("lane %0d BIST_FAIL", l));

    // still busy just before the earliest end
    for (int l = 0; l < LANES; l++) begin
      reg_write(lane_reg(l, LREG_COMMAND), 32'h2);
      earliest[l] = request_ns + BIST_CYCLES * period_ns;
    end
    for (int l = 0; l < LANES; l++) begin
      wait_until(earliest[l] - 40.0);
      reg_read(lane_reg(l, LREG_STATUS), value);
      if (acknowledge_ns >= earliest[l])
        env.fail($sformatf("lane %0d: STATUS read before the earliest BIST end came too late", l));
      else if (value !== 32'h2)
        env.fail($sformatf("lane %0d: STATUS reads %08h %0.1f ns before BIST can end, expected 00000002", l,
                           value, earliest[l] - acknowledge_ns));
    end
    for (int l = 0; l < LANES; l++)
      poll_reg(lane_reg(l, LREG_STATUS), '1, 32'h4, 20, $sformatf("lane %0d STATUS.bist_done, second run", l));
  endtask

  // Several lanes on one port, random grants, tight next hop
  task automatic test_crossbar();
    longint stop_cycle;
    set_next_hop({3'd6, 3'd6, 3'd6, 3'd2, 3'd1, 3'd1, 3'd1, 3'd1});
    env.values = VALUES_SPECIAL;
    for (int l = 0; l < LANES; l++) begin
      set_credits(l, env.rng.range(1, 8));
      env.next_hop_window[l] = env.rng.range(1, 4);
      env.next_hop_delay[l] = env.rng.range(2, 30);
      env.next_hop_open_delay[l] = env.rng.range(0, 60);
      env.local_gap_pct[l] = env.rng.range(0, 30);
      env.neighbor_gap_pct[l] = env.rng.range(0, 30);
      env.reorder_pct[l] = env.rng.range(0, 90);
      env.reuse_wait[l] = 1'b0;
      env.cut_chunks[l] = env.rng.chance(60);
      env.cut_max[l] = env.rng.chance(50) ? 2 : CHUNK_FLITS;
    end
    for (int p = 0; p < PORTS; p++)
      env.grant_mode[p] = GRANT_RANDOM;
    stop_cycle = env.cycle + 15000;
    for (int l = 0; l < LANES; l++) begin
      automatic int lane = l;
      fork
        feed_lane(lane, 250, stop_cycle, 2);
      join_none
    end
    cycles(15000);
    drain(30000, "crossbar");
    for (int l = 0; l < LANES; l++)
      check_counters(l, 0, 0, 0, 0);
  endtask

  // Waits until a lane has taken a segment's local stream and the lane has settled
  task automatic settle_segment(sre_tb_segment seg, int quiet);
    for (int i = 0; i < 5000 && seg.local_done_cycle < 0; i++)
      cycles(1);
    if (seg.local_done_cycle < 0)
      env.fail($sformatf("lane %0d segment %0d: local stream not taken", seg.lane, seg.index));
    cycles(quiet);
  endtask

  task automatic expect_limit(sre_tb_segment seg, int limit, string what);
    if (seg.limit_seen != limit)
      env.fail($sformatf("lane %0d segment %0d (number %0d): %s, granted up to seq %0d, expected %0d", seg.lane,
                         seg.index, seg.number, what, seg.limit_seen, limit));
  endtask

  // Grants against free slots: four segments behind a held head, one stream ending early
  task automatic control_grants(int l);
    sre_tb_segment first;
    sre_tb_segment early;
    sre_tb_segment third;
    sre_tb_segment fourth;
    set_credits(l, 6);
    first = env.new_segment(l, KIND_OVERLAP, 24, 10 * 64, 40, -1, 2);
    early = env.new_segment(l, KIND_OVERLAP, 24, 2 * 64, 40, -1, 0);
    third = env.new_segment(l, KIND_OVERLAP, 24, 8 * 64, 40, -1, 1);
    fourth = env.new_segment(l, KIND_OVERLAP, 24, 8 * 64, 40, -1, 3);
    first.hold_neighbor = 1'b1;
    early.hold_neighbor = 1'b1;
    third.hold_neighbor = 1'b1;
    fourth.hold_neighbor = 1'b1;

    // a chunk for a number that is not open, dropped, leaves that number on the ingress
    begin
      flit_t chunk;
      cycles(40);
      chunk.data = sre_ref_stream::fill_data(env.rng);
      chunk.side = make_side(1'b1, 4'd3, 1'b1, 12'd0, 1'b0, 1'b0, 1'b1, 1'b0, 3'd4);
      env.neighbor_extra[l].push_back(chunk);
      cycles(20);
    end

    // each opening segment gets its credits while free slots last
    env.add_segment(first);
    settle_segment(first, 80);
    expect_limit(first, 5, "the only open segment");
    env.add_segment(early);
    settle_segment(early, 80);
    expect_limit(early, 5, "second segment, ten slots free");
    env.add_segment(third);
    settle_segment(third, 80);
    expect_limit(third, 3, "third segment, four slots free");
    env.add_segment(fourth);
    settle_segment(fourth, 80);
    expect_limit(fourth, -1, "fourth segment, no slot free");
    expect_limit(first, 5, "head segment after three more opened");

    // the early end of the second stream returns its four unused slots
    early.hold_neighbor = 1'b0;
    for (int i = 0; i < 3000 && early.neighbor_done_cycle < 0; i++)
      cycles(1);
    cycles(80);
    if (third.limit_seen + fourth.limit_seen + 2 != 8)
      env.fail($sformatf("lane %0d: after an early eos the third and fourth segments hold %0d grants, expected 8", l,
                         third.limit_seen + fourth.limit_seen + 2));
    expect_limit(first, 5, "head segment after the early eos");
    first.hold_neighbor = 1'b0;
    third.hold_neighbor = 1'b0;
    fourth.hold_neighbor = 1'b0;
    for (int i = 0; i < 20000 && env.out_queue[l].size() > 0; i++)
      cycles(1);

    // credits above 16 act as 16, on a stream longer than the window
    set_credits(l, 18);
    env.add_segment(env.new_segment(l, KIND_OVERLAP, 300, 20 * 64, 40));
    for (int i = 0; i < 20000 && env.out_queue[l].size() > 0; i++)
      cycles(1);

    // an eos that arrives ahead of two earlier chunks keeps their two slots reserved
    set_credits(l, 12);
    first = env.new_segment(l, KIND_OVERLAP, 24, 2 * 64 + 4, 40);
    first.lead_chunk = 2;
    third = env.new_segment(l, KIND_OVERLAP, 24, 16 * 64, 40);
    third.hold_neighbor = 1'b1;
    fourth = env.new_segment(l, KIND_OVERLAP, 24, 8 * 64, 40);
    fourth.hold_neighbor = 1'b1;
    env.add_segment(first);
    settle_segment(first, 20);
    for (int i = 0; i < 3000 && first.chunks_taken < 1; i++)
      cycles(1);
    cycles(40);
    env.add_segment(third);
    settle_segment(third, 80);
    expect_limit(third, 11, "segment behind an early eos, thirteen slots free");
    env.add_segment(fourth);
    settle_segment(fourth, 80);
    expect_limit(fourth, 0, "segment behind an early eos, one slot free");
    first.lead_chunk = -1;
    third.hold_neighbor = 1'b0;
    fourth.hold_neighbor = 1'b0;
    for (int i = 0; i < 20000 && env.out_queue[l].size() > 0; i++)
      cycles(1);

    // two credits and short chunks: each chunk is read as soon as it has arrived
    set_credits(l, 2);
    env.cut_chunks[l] = 1'b1;
    for (int i = 0; i < 3; i++)
      env.add_segment(env.new_segment(l, KIND_OVERLAP, 200, 400, 30));

    for (int i = 0; i < 20000 && env.out_queue[l].size() > 0; i++)
      cycles(1);

    // one- and two-flit chunks on both links, read while the next ones are written
    set_credits(l, 8);
    env.cut_max[l] = 2;
    for (int i = 0; i < 3; i++)
      env.add_segment(env.new_segment(l, KIND_OVERLAP, 160, 240, 30));
  endtask

  // Flush while a result chunk is under way, with the egress granting and with it paused
  task automatic control_flush(int l);
    sre_tb_segment seg;
    logic [31:0] value;
    for (int round = 0; round < 2; round++) begin
      seg = env.new_segment(l, KIND_OVERLAP, 150 + 37 * round, 6 * 64, 40);
      seg.neighbor_cap = 2;
      env.add_segment(seg);
      for (int i = 0; i < 5000 && (seg.local_done_cycle < 0 || seg.chunks_taken < 2); i++)
        cycles(1);
      if (round == 1)
        env.grant_mode[env.port_of_lane[l]] = GRANT_LOW;
      cycles(120);
      step($sformatf("lane %0d flush with %0d result flits out", l, seg.out_position));
      env.flush_lane(l);
      reg_write(lane_reg(l, LREG_COMMAND), 32'h1);
      wait_credit_resets(8'(1 << l));
      poll_reg(lane_reg(l, LREG_STATUS), 32'h3FF, 32'h0, 50, "STATUS after a flush");
      env.grant_mode[env.port_of_lane[l]] = GRANT_HIGH;
      cycles(300);
      env.flush_settled(l);
      env.add_segment(env.new_segment(l, KIND_OVERLAP, 90, 110, 40));
      env.add_segment(env.new_segment(l, KIND_FIRST_HOP, 70, 0));
    end
  endtask

  // A neighbor chunk that goes bad after its header, on segment number 0
  task automatic control_abort(int l);
    sre_tb_segment seg;
    set_credits(l, 1);
    seg = env.new_segment(l, KIND_OVERLAP, 100, 6 * 64, 40, -1, 0);
    seg.bad_body_chunk = 1;
    env.add_segment(seg);
    env.add_segment(env.new_segment(l, KIND_OVERLAP, 120, 150, 40, -1, 14));
    drain(20000, "aborted chunk");
    check_counters(l, 1, 1, 0, 0);
    if (env.segments_err[l] != 1)
      env.fail($sformatf("lane %0d: the segment with an aborted chunk did not close with err", l));

    // clear_counters zeroes all four, and counting starts again from zero
    reg_write(lane_reg(l, LREG_COMMAND), 32'h4);
    for (int i = 3; i <= 6; i++)
      poll_reg(lane_reg(l, 4'(i)), '1, 32'h0, 20, "counter after clear_counters");
    env.segments_done[l] = 0;
    env.segments_err[l] = 0;
    env.add_segment(env.new_segment(l, KIND_DISJOINT, 40, 40));
    drain(20000, "after clear_counters");
    check_counters(l, 0, 0, 0, 0);
    set_credits(l, 4);
  endtask

  // BIST refused on busy lanes, then run on four lanes at once with chunks offered while it runs,
  // a second start, then errors and traffic under long egress pauses
  task automatic control_bist();
    sre_tb_segment held[LANES];
    for (int l = 3; l < LANES; l++) begin
      if (l == 5)
        continue;
      held[l] = env.new_segment(l, KIND_OVERLAP, 40, 40, 40);
      held[l].hold_neighbor = 1'b1;
      env.add_segment(held[l]);
      settle_segment(held[l], 10);
      reg_write(lane_reg(l, LREG_COMMAND), 32'h2);
      poll_reg(lane_reg(l, LREG_STATUS), 32'h1E, 32'h10, 20, $sformatf("lane %0d STATUS.bist_refused", l));
      held[l].hold_neighbor = 1'b0;
    end
    for (int l = 3; l < LANES; l++)
      for (int i = 0; i < 5000 && l != 5 && env.out_queue[l].size() > 0; i++)
        cycles(1);
    cycles(20);

    for (int l = 3; l < LANES; l++)
      if (l != 5)
        reg_write(lane_reg(l, LREG_COMMAND), 32'h2);
    for (int l = 3; l < LANES; l++)
      if (l != 5)
        poll_reg(lane_reg(l, LREG_STATUS), 32'h1E, 32'h2, 20, $sformatf("lane %0d STATUS.bist_busy", l));
    env.add_segment(env.new_segment(4, KIND_FIRST_HOP, 4, 0));
    env.out_queue[4][0].lost = 1'b1;
    void'(env.out_queue[4].pop_back());
    begin
      flit_t chunk;
      chunk.data = sre_ref_stream::fill_data(env.rng);
      chunk.side = make_side(1'b1, 4'd6, 1'b0, 12'd0, 1'b0, 1'b0, 1'b1, 1'b0, 3'd4);
      env.neighbor_extra[6].push_back(chunk);
    end
    for (int l = 3; l < LANES; l++) begin
      if (l == 5)
        continue;
      poll_reg(lane_reg(l, LREG_STATUS), 32'h1E, 32'h4, 400, $sformatf("lane %0d STATUS.bist_done", l));
      expect_reg(lane_reg(l, LREG_BIST_FAIL), 32'h0, $sformatf("lane %0d BIST_FAIL", l));
    end
    check_counters(4, 0, 0, 1, 1);
    check_counters(6, 1, 1, 0, 0);

    // a second run sets bist_done again only at its end
    reg_write(lane_reg(3, LREG_COMMAND), 32'h2);
    poll_reg(lane_reg(3, LREG_STATUS), 32'h1E, 32'h2, 20, "lane 3 STATUS.bist_busy, second run");
    poll_reg(lane_reg(3, LREG_STATUS), 32'h1E, 32'h4, 400, "lane 3 STATUS.bist_done, second run");

    for (int l = 3; l < LANES; l++) begin
      sre_tb_segment seg;
      if (l == 5)
        continue;
      seg = env.new_segment(l, KIND_OVERLAP, 80, 4 * 64, 40);
      seg.bad_body_chunk = 1;
      env.add_segment(seg);
      env.grant_mode[env.port_of_lane[l]] = GRANT_BURSTS;
      env.cut_chunks[l] = 1'b1;
      for (int i = 0; i < 6; i++)
        env.add_segment(random_segment(l, 90));
    end
  endtask

  // A neighbor chunk for an open first-hop segment: nothing was granted for it, so the chunk is
  // dropped and the segment enters the error state. The egress pause keeps the segment open until
  // the chunk has arrived.
  task automatic test_hop_error();
    sre_tb_segment alone;
    flit_t chunk;
    env.grant_mode[env.port_of_lane[0]] = GRANT_LOW;
    alone = env.new_segment(0, KIND_FIRST_HOP, 600, 0, 0, -1, 3);
    env.add_segment(alone);
    alone.close = CLOSE_ERR;
    for (int i = 0; i < 3000 && alone.open_cycle < 0; i++)
      cycles(1);
    cycles(60);
    chunk.data = sre_ref_stream::fill_data(env.rng);
    chunk.side = make_side(1'b1, 4'd3, alone.gen, 12'd0, 1'b0, 1'b0, 1'b1, 1'b0, 3'd4);
    env.neighbor_extra[0].push_back(chunk);
    cycles(40);
    env.grant_mode[env.port_of_lane[0]] = GRANT_HIGH;
    env.add_segment(env.new_segment(0, KIND_OVERLAP, 100, 100, 40));
    drain(20000, "first-hop segment with a neighbor chunk");
    if (!alone.closed_err)
      env.fail("lane 0: first-hop segment that took a neighbor chunk closed without err");
    check_counters(0, 1, 1, 0, 0);

    // A header that cuts a kept chunk of its own segment, on every lane
    fork
      cut_by_header(0);
      cut_by_header(1);
      cut_by_header(2);
      cut_by_header(3);
      cut_by_header(4);
      cut_by_header(5);
      cut_by_header(6);
      cut_by_header(7);
    join
    drain(20000, "chunk cut by the next header");
    for (int l = 0; l < LANES; l++)
      check_counters(l, 1 + (l == 0), 1 + (l == 0), 0, 0);

    // The run list has room for no more runs, so the late chunks on reused numbers follow here
    step("late chunks on reused numbers");
    test_late_reuse();
  endtask

  // The cut chunk is dropped and the header's chunk discarded, both in one cycle, so the segment
  // is granted one chunk further for each, up to seq 3 (Neighbor link and window tracker rules,
  // section Where the RTL differs from the models). The neighbor holds chunk 2 until then, so
  // nothing else moves the grant.
  task automatic cut_by_header(int l);
    sre_tb_segment cut;
    set_credits(l, 2);
    env.reorder_pct[l] = 0;
    cut = env.new_segment(l, KIND_OVERLAP, 300, 5 * 64, 40, -1, 5);
    cut.short_chunk = 0;
    cut.short_length = 2;
    cut.neighbor_cap = 2;
    env.add_segment(cut);
    env.add_segment(env.new_segment(l, KIND_OVERLAP, 100, 100, 40));
    for (int i = 0; i < 3000 && cut.limit_seen < 3; i++)
      cycles(1);
    cycles(20);
    expect_limit(cut, 3, "segment whose chunk 0 was cut by the header of chunk 1");
    cut.neighbor_cap = -1;
    for (int i = 0; i < 20000 && !cut.done; i++)
      cycles(1);
    if (!cut.closed_err)
      env.fail($sformatf("lane %0d: segment with a chunk cut by the next header closed without err", l));
  endtask

  // Every segment number errors by an aborted chunk, then by a bad header, with one credit, so
  // the neighbor finishes each stream only on the grants that dropped and discarded chunks
  // return. In between, clean segments run one at a time in falling number order while lower
  // numbers still hold their error state, and streams abandoned upstream outrun a sparse
  // egress, so that their err closes meet a held pipeline. The header errors come last, for
  // the idle-lane check that follows.
  task automatic control_sweep(int l);
    env.grant_mode[env.port_of_lane[l]] = GRANT_RANDOM;
    for (int round = 0; round < 4; round++) begin
      if (round == 2) begin
        set_credits(l, 8);
        env.cut_chunks[l] = 1'b0;
        for (int i = 0; i < 12; i++)
          env.add_segment(env.new_segment(l, KIND_OVERLAP, 80, 80, 40), i % 2 == 0, i % 2 == 1);
      end else begin
        set_credits(l, 1);
        env.cut_chunks[l] = 1'b1;
        env.cut_max[l] = 4;
        for (int i = 0; i < SEGMENTS; i++) begin
          sre_tb_segment seg;
          int n;
          n = round == 1 ? SEGMENTS - 1 - i : i;
          seg = env.new_segment(l, KIND_OVERLAP, env.rng.range(8, 24), env.rng.range(36, 60), 40, -1, n);
          if (round == 1) begin
            env.add_segment(seg);
            for (int j = 0; j < 5000 && env.out_queue[l].size() > 0; j++)
              cycles(1);
            continue;
          end
          seg.bad_body_chunk = 1;
          env.add_segment(seg);
          // the bad flit is the second of a chunk that has a later one
          seg.bad_body_chunk = -1;
          for (int c = 1; c + 1 < seg.chunk_start.size(); c++)
            if (round == 0 && seg.chunk_length[c] > 1) begin
              seg.bad_body_chunk = c;
              break;
            end
          if (seg.bad_body_chunk < 0)
            seg.bad_chunk = 1;
        end
      end
      for (int j = 0; j < 20000 && env.out_queue[l].size() > 0; j++)
        cycles(1);
    end
  endtask

  // An idle lane backs every credit of a new segment with a free slot, so no reservation of the
  // errored segments may be left behind
  task automatic control_full_window();
    sre_tb_segment seg[LANES];
    for (int l = 0; l < LANES; l++) begin
      set_credits(l, 16);
      env.grant_mode[env.port_of_lane[l]] = GRANT_HIGH;
      seg[l] = env.new_segment(l, KIND_OVERLAP, 40, 24 * 16, 40, -1, 0);
      seg[l].hold_neighbor = 1'b1;
      env.add_segment(seg[l]);
    end
    for (int l = 0; l < LANES; l++)
      settle_segment(seg[l], 60);
    for (int l = 0; l < LANES; l++) begin
      expect_limit(seg[l], 15, "segment on an idle lane after the error sweep");
      seg[l].hold_neighbor = 1'b0;
    end
  endtask

  // A head that streams short chunks with eight credits keeps exactly eight slots, so a segment
  // that opens behind it gets the other eight; the head's number differs from lane to lane
  task automatic control_pool(int l);
    sre_tb_segment head;
    sre_tb_segment behind;
    set_credits(l, 8);
    env.cut_chunks[l] = 1'b1;
    env.cut_max[l] = 4;
    head = env.new_segment(l, KIND_OVERLAP, 60, 600, 40, -1, (l + 15) % SEGMENTS);
    env.add_segment(head);
    for (int i = 0; i < 3000 && head.chunks_taken < 16; i++)
      cycles(1);
    behind = env.new_segment(l, KIND_OVERLAP, 20, 600, 40, -1, (l + 7) % SEGMENTS);
    behind.hold_neighbor = 1'b1;
    env.add_segment(behind);
    settle_segment(behind, 40);
    if (head.eos_cycle >= 0)
      env.fail($sformatf("lane %0d: head stream ended before the segment behind it settled", l));
    expect_limit(behind, 7, "segment behind a head that streams with eight credits");
    behind.hold_neighbor = 1'b0;
    for (int i = 0; i < 5000 && env.out_queue[l].size() > 0; i++)
      cycles(1);
  endtask

  // Streams of k = 1 to 16 chunks that all arrive while the merge waits on a held egress, so
  // slot k-1 takes the last chunk written and no write follows it. The local keys come first,
  // so the merge reads no neighbor chunk to its end while it waits.
  task automatic control_window_fill(int l);
    set_credits(l, 16);
    env.cut_chunks[l] = 1'b1;
    env.cut_min[l] = 4;
    env.cut_max[l] = 4;
    for (int k = 1; k <= SLOTS; k++) begin
      sre_tb_segment seg;
      pair_t all[$];
      seg = env.new_segment(l, KIND_BLOCKS, 80, 16 * k, 0);
      if (seg.neighbor_pairs[0].key < seg.local_pairs[0].key)
        all = {seg.neighbor_pairs, seg.local_pairs};
      else
        all = {seg.local_pairs, seg.neighbor_pairs};
      seg.local_pairs = all[0:79];
      seg.neighbor_pairs = all[80:$];
      env.grant_mode[env.port_of_lane[l]] = GRANT_LOW;
      env.add_segment(seg);
      for (int i = 0; i < 3000 && !seg.neighbor_done; i++)
        cycles(1);
      cycles(20);
      env.grant_mode[env.port_of_lane[l]] = GRANT_HIGH;
      for (int i = 0; i < 2000 && env.out_queue[l].size() > 0; i++)
        cycles(1);
      if (env.out_queue[l].size() > 0) begin
        env.fail($sformatf("lane %0d: stream of %0d chunks that filled the window while the egress was held not complete",
                           l, k));
        break;
      end
    end
    env.cut_min[l] = 1;
    env.cut_chunks[l] = 1'b0;
  endtask

  // Streams of one- to three-flit chunks, so that the reads of one bank come back to back across
  // chunk ends. The egress is held until both memories have filled, then the merge reads one
  // stream at full rate while the link refills it, and writes meet reads of their bank: local
  // keys first, then neighbor keys first.
  task automatic control_short_chunks(int l);
    set_credits(l, 16);
    env.cut_chunks[l] = 1'b1;
    env.cut_min[l] = 1;
    env.cut_max[l] = 3;
    env.reorder_pct[l] = 0;
    for (int order = 0; order < 2; order++) begin
      sre_tb_segment seg;
      pair_t all[$];
      seg = env.new_segment(l, KIND_BLOCKS, 240, 240, 0);
      if ((seg.neighbor_pairs[0].key < seg.local_pairs[0].key) == (order == 0))
        all = {seg.neighbor_pairs, seg.local_pairs};
      else
        all = {seg.local_pairs, seg.neighbor_pairs};
      seg.local_pairs = all[0:239];
      seg.neighbor_pairs = all[240:$];
      env.grant_mode[env.port_of_lane[l]] = GRANT_LOW;
      env.add_segment(seg);
      cycles(300);
      env.grant_mode[env.port_of_lane[l]] = GRANT_HIGH;
      for (int i = 0; i < 5000 && env.out_queue[l].size() > 0; i++)
        cycles(1);
    end
    env.cut_chunks[l] = 1'b0;
    env.cut_max[l] = CHUNK_FLITS;
    env.reorder_pct[l] = 30;
    set_credits(l, 4);
  endtask

  task automatic test_control();
    int drops[LANES];
    fork
      control_grants(0);
      control_grants(5);
      control_flush(1);
      control_abort(2);
      control_bist();
    join
    drain(30000, "control");
    check_counters(0, 1, 1, 0, 0);
    check_counters(1, 0, 0, 0, 0);
    check_counters(5, 1, 1, 0, 0);
    for (int l = 3; l < LANES; l++)
      if (l != 5)
        check_counters(l, 1 + (l == 6), 1 + (l == 6), l == 4, l == 4);

    step("every segment number errored on every lane");
    drops = '{1, 0, 0, 1, 1, 1, 2, 1};
    env.grant_pct = 25;
    fork
      control_sweep(0);
      control_sweep(1);
      control_sweep(2);
      control_sweep(3);
      control_sweep(4);
      control_sweep(5);
      control_sweep(6);
      control_sweep(7);
    join
    drain(30000, "error sweep");
    env.grant_pct = 70;
    control_full_window();
    drain(30000, "full window");

    step("slots behind a streaming head");
    fork
      control_pool(0);
      control_pool(1);
      control_pool(2);
      control_pool(3);
      control_pool(4);
      control_pool(5);
      control_pool(6);
      control_pool(7);
    join

    step("windows filled behind a held egress");
    fork
      control_window_fill(0);
      control_window_fill(1);
      control_window_fill(2);
      control_window_fill(3);
      control_window_fill(4);
      control_window_fill(5);
      control_window_fill(6);
      control_window_fill(7);
    join
    drain(30000, "window fill");

    step("short chunks read as they arrive");
    fork
      control_short_chunks(0);
      control_short_chunks(1);
      control_short_chunks(2);
      control_short_chunks(3);
      control_short_chunks(4);
      control_short_chunks(5);
      control_short_chunks(6);
      control_short_chunks(7);
    join
    drain(30000, "short chunks");
    for (int l = 0; l < LANES; l++)
      check_counters(l, drops[l] + 2 * SEGMENTS, drops[l] + 2 * SEGMENTS, l == 4, l == 4);

    // The run list has room for no more runs, so the late chunk comes last here
    step("late chunk of an errored segment");
    test_late_chunk();

    step("CONFIG.credits written under an open segment");
    fork
      control_credit_change(0);
      control_credit_change(1);
      control_credit_change(2);
      control_credit_change(3);
      control_credit_change(4);
      control_credit_change(5);
      control_credit_change(6);
      control_credit_change(7);
    join
    drain(30000, "credit change");

    step("eos ahead of two chunks, then the number's next use");
    fork
      control_early_eos(0);
      control_early_eos(1);
      control_early_eos(2);
      control_early_eos(3);
      control_early_eos(4);
      control_early_eos(5);
      control_early_eos(6);
      control_early_eos(7);
    join
    drain(30000, "early eos");
  endtask

  // A segment that holds eight grants while the neighbor waits gets none when the credits fall
  // to two, although eight slots are free, and its stream then runs with two. A segment held at
  // two grants is granted up to six at once when the credits rise to six.
  task automatic control_credit_change(int l);
    sre_tb_segment seg;
    env.cut_chunks[l] = 1'b0;
    env.reorder_pct[l] = 30;
    set_credits(l, 8);
    seg = env.new_segment(l, KIND_OVERLAP, 24, 12 * 64, 40, -1, 9);
    seg.hold_neighbor = 1'b1;
    env.add_segment(seg);
    settle_segment(seg, 60);
    expect_limit(seg, 7, "segment opened with eight credits");
    set_credits(l, 2);
    cycles(60);
    expect_limit(seg, 7, "segment holding eight grants after the credits fell to two");
    seg.hold_neighbor = 1'b0;
    for (int i = 0; i < 20000 && env.out_queue[l].size() > 0; i++)
      cycles(1);

    seg = env.new_segment(l, KIND_OVERLAP, 24, 10 * 64, 40, -1, 10);
    seg.hold_neighbor = 1'b1;
    env.add_segment(seg);
    settle_segment(seg, 60);
    expect_limit(seg, 1, "segment opened with two credits");
    set_credits(l, 6);
    cycles(60);
    expect_limit(seg, 5, "segment holding two grants after the credits rose to six");
    seg.hold_neighbor = 1'b0;
    for (int i = 0; i < 20000 && env.out_queue[l].size() > 0; i++)
      cycles(1);
    set_credits(l, 4);
  endtask

  // Segment A sends its chunk 2 with eos first, then chunk 0 with a bad header, which fails A and
  // is the only drop, and chunk 1 150 cycles later. A keeps its entry until chunk 1 has arrived,
  // which then goes without a count (Lane operation, Errors). The next use of A's number, whose
  // local header is at the lane long before, completes. Every segment number takes its turn.
  task automatic control_early_eos(int l);
    sre_tb_segment first;
    sre_tb_segment second;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    env.cut_chunks[l] = 1'b0;
    env.reuse_wait[l] = 1'b0;
    reg_read(lane_reg(l, LREG_NBR_DROPS), drops_before);
    for (int n = 0; n < SEGMENTS; n++) begin
      first = env.new_segment(l, KIND_OVERLAP, 30, 2 * 64 + 40, 40, -1, n);
      first.bad_chunk = 0;
      first.lead_chunk = 2;
      env.add_segment(first);
      second = env.new_segment(l, KIND_OVERLAP, 30, 60, 40, -1, n);
      env.add_segment(second);
      for (int i = 0; i < 3000 && first.eos_cycle < 0; i++)
        cycles(1);
      first.lead_chunk = 0;
      for (int i = 0; i < 3000 && !first.chunk_sent[0]; i++)
        cycles(1);
      first.lead_chunk = first.chunk_start.size();
      cycles(150);
      first.lead_chunk = 1;
      for (int i = 0; i < 3000 && !first.neighbor_done; i++)
        cycles(1);
      first.lead_chunk = -1;
      for (int i = 0; i < 3000 && env.out_queue[l].size() > 0; i++)
        cycles(1);
      if (first.chunk_start.size() != 3 || !first.closed_err)
        env.fail($sformatf("lane %0d number %0d: segment with an early eos and a bad chunk 0 closed without err", l,
                           n));
      for (int i = 0; i < 4; i++) begin
        reg_read(lane_reg(l, LREG_NBR_DROPS), drops_after);
        if (drops_after == drops_before + 1)
          break;
      end
      if (drops_after != drops_before + 1)
        env.fail($sformatf("lane %0d number %0d: NBR_DROPS rose from %0d to %0d, expected one drop for the bad chunk 0",
                           l, n, drops_before, drops_after));
      if (!second.done)
        env.fail($sformatf("lane %0d number %0d: the next use after an early eos did not complete", l, n));
      if (drops_after != drops_before + 1 || !second.done)
        break;
      drops_before = drops_after;
    end
    env.reuse_wait[l] = 1'b1;
    env.add_segment(env.new_segment(l, KIND_OVERLAP, 30, 30, 40));
  endtask

  // A chunk of an errored segment that arrives after the segment's eos chunk, inside its grant,
  // while the segment is still open: the neighbor sends chunks 0, 3 (eos), 1 (goes bad after its
  // header) and 2. The neighbor keys lie below the local ones and the local stream stops after
  // its first chunk, so the merge takes the error and then waits on the local stream. Only the
  // aborted chunk counts as a drop (Lane operation, Errors).
  task automatic test_late_chunk();
    sre_tb_segment seg;
    pair_t all[$];
    int order[4];
    logic [31:0] nbr_before;
    logic [31:0] loc_before;
    reg_read(lane_reg(0, LREG_NBR_DROPS), nbr_before);
    reg_read(lane_reg(0, LREG_LOC_DROPS), loc_before);
    order = '{0, 3, 1, 2};
    seg = env.new_segment(0, KIND_BLOCKS, 3 * 64, 4 * 64, 0, -1, 1);
    if (seg.neighbor_pairs[0].key < seg.local_pairs[0].key)
      all = {seg.neighbor_pairs, seg.local_pairs};
    else
      all = {seg.local_pairs, seg.neighbor_pairs};
    seg.neighbor_pairs = all[0:255];
    seg.local_pairs = all[256:$];
    seg.bad_body_chunk = 1;
    seg.local_cap = CHUNK_FLITS;
    env.add_segment(seg);
    for (int c = 0; c < 4; c++) begin
      seg.lead_chunk = order[c];
      for (int i = 0; i < 3000 && seg.chunks_taken <= c; i++)
        cycles(1);
      cycles(40);
      if (c == 2) begin
        poll_reg(lane_reg(0, LREG_STATUS), 32'h3E1, 32'h20, 20, "lane 0 STATUS, errored segment still open");
        step("chunk 2 of the errored segment follows");
      end
    end
    poll_reg(lane_reg(0, LREG_STATUS), 32'h3E1, 32'h20, 20, "lane 0 STATUS, errored segment still open");
    seg.lead_chunk = -1;
    seg.local_cap = -1;
    drain(20000, "late chunk");
    check_counters(0, int'(nbr_before) + 1, int'(nbr_before) + 1, int'(loc_before), int'(loc_before));
  endtask

  // Sends a failing segment's neighbor chunks in the given order and holds the rest until the
  // merge has closed the segment and its entry has had time to go
  task automatic fail_ahead_of_late(sre_tb_segment seg, int order[$]);
    foreach (order[i]) begin
      seg.lead_chunk = order[i];
      for (int k = 0; k < 3000 && !seg.chunk_sent[order[i]]; k++)
        cycles(1);
    end
    seg.lead_chunk = seg.chunk_start.size();
    for (int k = 0; k < 3000 && !seg.done; k++)
      cycles(1);
    if (!seg.closed_err)
      env.fail($sformatf("lane %0d number %0d: segment with a bad chunk closed without err", seg.lane, seg.number));
    cycles(150);
  endtask

  task automatic send_late(sre_tb_segment seg, int chunk);
    seg.lead_chunk = chunk;
    for (int k = 0; k < 3000 && !seg.neighbor_done; k++)
      cycles(1);
    seg.lead_chunk = -1;
  endtask

  task automatic expect_drops(int l, int count, string what);
    poll_reg(lane_reg(l, LREG_NBR_DROPS), '1, 32'(count), 4, $sformatf("lane %0d NBR_DROPS %s", l, what));
  endtask

  // A use with the mark's generation after a first-hop use: it may open only once the late
  // chunk has counted the errored entry's count down
  task automatic late_same_generation(int l, int number, int order[$], int drops);
    sre_tb_segment failed;
    sre_tb_segment hop;
    sre_tb_segment same;
    failed = env.new_segment(l, KIND_OVERLAP, 30, 2 * 64 + 40, 40, -1, number);
    failed.bad_chunk = 0;
    env.add_segment(failed);
    hop = env.new_segment(l, KIND_FIRST_HOP, 30, 0, 0, -1, number);
    env.add_segment(hop);
    same = env.new_segment(l, KIND_OVERLAP, 30, 60, 40, -1, number);
    env.add_segment(same);
    fail_ahead_of_late(failed, order);
    for (int k = 0; k < 3000 && !hop.done; k++)
      cycles(1);
    cycles(100);
    if (same.out_first_cycle >= 0)
      env.fail($sformatf("lane %0d number %0d: use with the mark's generation opened before the late chunk", l,
                         number));
    expect_drops(l, drops + 1, "after the bad chunk");

    send_late(failed, 1);
    for (int k = 0; k < 3000 && !same.done; k++)
      cycles(1);
    if (!same.done)
      env.fail($sformatf("lane %0d number %0d: use with the mark's generation never completed after the late chunk",
                         l, number));
    expect_drops(l, drops + 1, "after the late chunk");
  endtask

  // A use with the other generation reopens the number while it is marked. It must be granted
  // the whole pool, its grant must stop repeating once its first chunk is in, and that chunk
  // clears the mark, so a stray chunk of the failed stream is dropped and counted.
  task automatic late_other_generation(int l, int number, int drops);
    sre_tb_segment failed;
    sre_tb_segment next;
    flit_t stray;
    int repeats;
    set_credits(l, 16);
    failed = env.new_segment(l, KIND_OVERLAP, 30, 2 * 64 + 40, 40, -1, number);
    failed.bad_chunk = 0;
    env.add_segment(failed);
    next = env.new_segment(l, KIND_OVERLAP, 30, 3 * 64, 40, -1, number);
    next.neighbor_cap = 0;
    env.add_segment(next);
    fail_ahead_of_late(failed, '{2, 0});
    send_late(failed, 1);
    cycles(60);
    expect_limit(next, 15, "use with the other generation on a marked number, alone on the lane");
    expect_drops(l, drops + 1, "after the late chunk");

    next.neighbor_cap = 1;
    for (int k = 0; k < 3000 && next.chunks_taken == 0; k++)
      cycles(1);
    cycles(60);
    repeats = next.repeated_grants;
    cycles(120);
    if (next.repeated_grants != repeats)
      env.fail($sformatf("lane %0d number %0d: grant repeated %0d times after the first chunk arrived", l, number,
                         next.repeated_grants - repeats));

    stray.data = sre_ref_stream::fill_data(env.rng);
    stray.side = make_side(1'b1, 4'(number), failed.gen, 12'd1, 1'b0, 1'b0, 1'b1, 1'b0, 3'd4);
    env.neighbor_extra[l].push_back(stray);
    for (int k = 0; k < 3000 && (env.neighbor_extra[l].size() > 0 || env.neighbor_extra_flit[l]); k++)
      cycles(1);
    cycles(40);
    expect_drops(l, drops + 2, "after a chunk of the failed stream once the mark had cleared");

    next.neighbor_cap = -1;
    for (int k = 0; k < 3000 && !next.done; k++)
      cycles(1);
    set_credits(l, 4);
  endtask

  // Late chunks of errored streams on reused numbers (Larvikite-SRE interface specification,
  // Errors), on every number of the lane: the number goes next to the other generation, then
  // to the mark's generation after a first-hop use, with the eos overtaking a bad chunk or a
  // bad chunk coming before the eos
  task automatic late_reuse_lane(int l, int drops);
    set_credits(l, 4);
    env.grant_mode[env.port_of_lane[l]] = GRANT_HIGH;
    env.cut_chunks[l] = 1'b0;
    env.reuse_wait[l] = 1'b0;
    env.reorder_pct[l] = 0;

    // Both numbers of a pair have their counts run out before either waits on its own, so a
    // count-down that reads the other number of the pair goes wrong
    for (int number = 0; number < SEGMENTS; number += 2) begin
      late_other_generation(l, number, drops);
      late_other_generation(l, number + 1, drops + 2);
      late_same_generation(l, number, '{2, 0}, drops + 4);
      late_same_generation(l, number + 1, '{0, 2}, drops + 5);
      drops += 6;
    end
    env.reuse_wait[l] = 1'b1;
    env.add_segment(env.new_segment(l, KIND_OVERLAP, 30, 30, 40));
  endtask

  // Drop counts are taken relative to what earlier steps of the run left on each lane
  task automatic test_late_reuse();
    logic [31:0] nbr_before[LANES];
    logic [31:0] loc_before[LANES];
    for (int l = 0; l < LANES; l++) begin
      reg_read(lane_reg(l, LREG_NBR_DROPS), nbr_before[l]);
      reg_read(lane_reg(l, LREG_LOC_DROPS), loc_before[l]);
    end

    fork
      late_reuse_lane(0, int'(nbr_before[0]));
      late_reuse_lane(1, int'(nbr_before[1]));
      late_reuse_lane(2, int'(nbr_before[2]));
      late_reuse_lane(3, int'(nbr_before[3]));
      late_reuse_lane(4, int'(nbr_before[4]));
      late_reuse_lane(5, int'(nbr_before[5]));
      late_reuse_lane(6, int'(nbr_before[6]));
      late_reuse_lane(7, int'(nbr_before[7]));
    join
    drain(20000, "late reuse");
    for (int l = 0; l < LANES; l++)
      check_counters(l, int'(nbr_before[l]) + 3 * SEGMENTS, int'(nbr_before[l]) + 3 * SEGMENTS, int'(loc_before[l]),
                     int'(loc_before[l]));
  endtask

  // One short segment of each kind on lane 0, for bring-up
  task automatic test_smoke();
    env.add_segment(env.new_segment(0, KIND_FIRST_HOP, 6, 0));
    env.add_segment(env.new_segment(0, KIND_OVERLAP, 10, 12, 50));
    env.add_segment(env.new_segment(0, KIND_DISJOINT, 70, 70));
    drain(5000, "smoke");
    check_counters(0, 0, 0, 0, 0);
  endtask

  task automatic run_test(string name);
    case (name)
      "smoke": test_smoke();
      "workload": test_workload();
      "two_lanes": test_two_lanes();
      "idle": test_idle();
      "errors": test_errors();
      "streams": test_streams();
      "power": test_power();
      "resets": test_resets();
      "regport_bist": test_regport_bist();
      "crossbar": test_crossbar();
      "control": test_control();
      "hop_error": test_hop_error();
      "late_chunk": test_late_chunk();
      "late_reuse": test_late_reuse();
      default: env.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Test sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("inject=%d", fault_inject))
      fault_inject = 0;
    env = new(seed);
    env.inject = fault_inject;
    env.noise = !$test$plusargs("no_noise");
    env.segment_stats = $test$plusargs("segment_stats");
    if ($test$plusargs("cut_chunks"))
      for (int l = 0; l < LANES; l++)
        env.cut_chunks[l] = 1'b1;
    reg_busy = 1'b0;
    $display("BENCH test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    power_on();
    run_test(test_name);
    finish_run();
  end

  // Watchdog
  initial begin
    real limit_us;
    #0.001;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      case (test_name)
        "workload", "two_lanes", "idle", "crossbar", "resets", "hop_error", "late_reuse": limit_us = 60.0;
        default: limit_us = 40.0;
      endcase
    #(limit_us * 1000.0);
    env.fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
    finish_run();
  end

  task automatic finish_run();
    if (env.pending_all() != 0)
      env.fail($sformatf("%0d segments or streams still open at the end", env.pending_all()));
    if (env.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", env.errors);
    $finish;
  endtask

endmodule
