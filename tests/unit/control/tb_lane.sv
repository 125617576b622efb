// Lane smoke testbench: segments through both streams of sre_lane, checked against a plain merge
`timescale 1ns/1ps
module tb_lane #(
  parameter int MERGE_WIDTH = sre_pkg::LANE_MERGE_WIDTH
);

  import sre_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  logic              nbr_in_valid = 1'b0;
  logic [DATA_W-1:0] nbr_in_data = '0;
  logic [SIDE_W-1:0] nbr_in_side = '0;
  logic              nbr_credit_valid;
  logic              nbr_credit_reset;
  logic [3:0]        nbr_credit_seg;
  logic              nbr_credit_gen;
  logic [SEQ_W-1:0]  nbr_credit_seq;
  logic              loc_in_valid = 1'b0;
  logic [DATA_W-1:0] loc_in_data = '0;
  logic [SIDE_W-1:0] loc_in_side = '0;
  logic              loc_in_credit;
  logic              out_valid;
  logic [DATA_W-1:0] out_data;
  logic [SIDE_W-1:0] out_side;
  logic              out_credit = 1'b0;
  logic              csr_wr_valid = 1'b0;
  logic [3:0]        csr_wr_addr = '0;
  logic [31:0]       csr_wr_data = '0;
  logic              csr_st_valid;
  logic [3:0]        csr_st_addr;
  logic [31:0]       csr_st_data;
  logic              pwr_busy;
  logic [3:0]        scan_out;

  sre_lane #(
    .MERGE_WIDTH(MERGE_WIDTH)
  ) dut (
    .clk(clk), .rst_n(rst_n),
    .nbr_in_valid(nbr_in_valid), .nbr_in_data(nbr_in_data), .nbr_in_side(nbr_in_side),
    .nbr_credit_valid(nbr_credit_valid), .nbr_credit_reset(nbr_credit_reset),
    .nbr_credit_seg(nbr_credit_seg), .nbr_credit_gen(nbr_credit_gen), .nbr_credit_seq(nbr_credit_seq),
    .loc_in_valid(loc_in_valid), .loc_in_data(loc_in_data), .loc_in_side(loc_in_side),
    .loc_in_credit(loc_in_credit),
    .out_valid(out_valid), .out_data(out_data), .out_side(out_side), .out_credit(out_credit),
    .csr_wr_valid(csr_wr_valid), .csr_wr_addr(csr_wr_addr), .csr_wr_data(csr_wr_data),
    .csr_st_valid(csr_st_valid), .csr_st_addr(csr_st_addr), .csr_st_data(csr_st_data),
    .pwr_busy(pwr_busy), .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'd0), .scan_out(scan_out)
  );

  typedef struct packed {
    logic [31:0] value;
    logic [31:0] key;
  } pair_t;

  class segment_c;
    int    seg;
    bit    gen;
    bit    first_hop;
    pair_t loc[$];
    pair_t nbr[$];
    pair_t result[$];
    logic [SIDE_W-1:0] loc_side[$];
    logic [DATA_W-1:0] loc_data[$];
    logic [SIDE_W-1:0] nbr_side[$];
    logic [DATA_W-1:0] nbr_data[$];
    int    nbr_chunk_start[$];
    int    nbr_chunk_len[$];
    bit    nbr_sent[];
    logic [SIDE_W-1:0] out_side[$];
    logic [DATA_W-1:0] out_data[$];
    int    out_pairs[$];
    int    rx;
    bit    expect_err;
  endclass

  segment_c segs[$];
  segment_c order_q[$];
  segment_c by_seg[16][$];
  int errors = 0;
  int cycle = 0;

  function automatic logic [SIDE_W-1:0] make_side(bit sop, int seg, bit gen, int seq, bit first_hop,
                                                  bit eop, bit eos, int pairs);
    side_t s;
    s = '0;
    s.sop = sop;
    s.seg = 4'(seg);
    s.gen = gen;
    s.seq = SEQ_W'(seq);
    s.first_hop = first_hop;
    s.eop = eop;
    s.eos = eos;
    s.pairs = 3'(pairs);
    return SIDE_W'(s);
  endfunction

  function automatic logic [31:0] random_value();
    return {1'($urandom), 8'(118 + ($urandom % 16)), 23'($urandom)};
  endfunction

  // Cuts a pair list into flits and 64-pair chunks
  function automatic void to_flits(pair_t pairs[$], int seg, bit gen, bit first_hop,
                                   ref logic [SIDE_W-1:0] sides[$], ref logic [DATA_W-1:0] datas[$],
                                   ref int chunk_start[$], ref int chunk_len[$]);
    int n;
    int nflits;
    n = pairs.size();
    nflits = (n == 0) ? 1 : (n + 3) / 4;
    for (int f = 0; f < nflits; f++) begin
      logic [DATA_W-1:0] d;
      int in_flit;
      bit last;
      bit chunk_last;
      // pairs beyond the count carry no meaning, so the lane must cope with unknowns there
      d = 'x;
      in_flit = (n - 4 * f > 4) ? 4 : n - 4 * f;
      for (int p = 0; p < in_flit; p++) begin
        d[64 * p +: 64] = pairs[4 * f + p];
      end
      last = f == nflits - 1;
      chunk_last = last || (f % 16 == 15);
      if (f % 16 == 0) begin
        chunk_start.push_back(f);
        chunk_len.push_back((nflits - f > 16) ? 16 : nflits - f);
      end
      if (f % 16 == 0) begin
        sides.push_back(make_side(1'b1, seg, gen, f / 16, first_hop, chunk_last, last,
                                  last ? in_flit : 4));
      end else begin
        sides.push_back(make_side(1'b0, 0, 1'b0, 0, 1'b0, chunk_last, last, last ? in_flit : 4));
      end
      datas.push_back(d);
    end
  endfunction

  function automatic segment_c new_segment(int seg, bit gen, int nloc, int nnbr, bit first_hop);
    segment_c sg;
    int key;
    int dummy_start[$];
    int dummy_len[$];
    logic [SIDE_W-1:0] ignore_side[$];
    logic [DATA_W-1:0] ignore_data[$];
    sg = new();
    sg.seg = seg;
    sg.gen = gen;
    sg.first_hop = first_hop;
    key = $urandom % 50;
    while (sg.loc.size() < nloc || (!first_hop && sg.nbr.size() < nnbr)) begin
      int pick;
      pair_t lp;
      pair_t np;
      key += 1 + ($urandom % 3);
      pick = $urandom % 3;
      lp.key = 32'(key);
      lp.value = random_value();
      np.key = 32'(key);
      np.value = random_value();
      if (sg.loc.size() >= nloc) begin
        pick = 1;
      end else if (first_hop || sg.nbr.size() >= nnbr) begin
        pick = 0;
      end
      if (pick == 0) begin
        sg.loc.push_back(lp);
        sg.result.push_back(lp);
      end else if (pick == 1) begin
        sg.nbr.push_back(np);
        sg.result.push_back(np);
      end else begin
        pair_t sum;
        sg.loc.push_back(lp);
        sg.nbr.push_back(np);
        sum.key = lp.key;
        sum.value = sre_ref_pkg::fp32_add(lp.value, np.value);
        sg.result.push_back(sum);
      end
    end
    to_flits(sg.loc, seg, gen, first_hop, sg.loc_side, sg.loc_data, dummy_start, dummy_len);
    if (!first_hop) begin
      to_flits(sg.nbr, seg, gen, 1'b0, sg.nbr_side, sg.nbr_data, sg.nbr_chunk_start, sg.nbr_chunk_len);
      sg.nbr_sent = new[sg.nbr_chunk_start.size()];
    end
    dummy_start.delete();
    dummy_len.delete();
    to_flits(sg.result, seg, gen, 1'b0, sg.out_side, sg.out_data, dummy_start, dummy_len);
    foreach (sg.out_side[f]) begin
      side_t s;
      s = side_t'(sg.out_side[f]);
      sg.out_pairs.push_back(int'(s.pairs));
    end
    sg.rx = 0;
    sg.expect_err = 1'b0;
    return sg;
  endfunction

  function automatic void add_segment(segment_c sg);
    segs.push_back(sg);
    order_q.push_back(sg);
    if (!sg.first_hop) begin
      by_seg[sg.seg].push_back(sg);
    end
  endfunction

  // Local sender with the staging credits of the top's local stage
  int loc_credits = 8;
  int loc_seg_index = 0;
  int loc_flit = 0;

  always @(posedge clk) begin
    if (rst_n && loc_in_credit) begin
      loc_credits++;
    end
  end

  always @(negedge clk) begin
    loc_in_valid <= 1'b0;
    if (rst_n && loc_seg_index < segs.size() && ($urandom % 5 != 0)) begin
      segment_c sg;
      side_t s;
      sg = segs[loc_seg_index];
      s = side_t'(sg.loc_side[loc_flit]);
      if (!s.sop || loc_credits > 0) begin
        if (s.sop) begin
          loc_credits--;
        end
        loc_in_valid <= 1'b1;
        loc_in_side <= sg.loc_side[loc_flit];
        loc_in_data <= sg.loc_data[loc_flit];
        loc_flit++;
        if (loc_flit == sg.loc_side.size()) begin
          loc_flit = 0;
          loc_seg_index++;
        end
      end
    end
  end

  // Neighbor sender: granted chunks in any order, flits contiguous
  int limit[16];
  int ignore_until[16];
  segment_c tx_seg = null;
  int tx_flit = 0;
  int tx_end = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && nbr_credit_valid) begin
      if (nbr_credit_reset) begin
        for (int s = 0; s < 16; s++) begin
          limit[s] = -1;
        end
      end else if (by_seg[nbr_credit_seg].size() != 0 && by_seg[nbr_credit_seg][0].gen == nbr_credit_gen
                   && cycle >= ignore_until[nbr_credit_seg]) begin
        if (int'(nbr_credit_seq) > limit[nbr_credit_seg]) begin
          limit[nbr_credit_seg] = int'(nbr_credit_seq);
        end
      end
    end
  end

  // A segment number whose neighbor chunks are held back while nbr_hold is set
  int nbr_hold_seg = -1;

  task automatic pick_chunk();
    segment_c cand_s[$];
    int cand_q[$];
    int k;
    for (int s = 0; s < 16; s++) begin
      if (by_seg[s].size() != 0 && s != nbr_hold_seg) begin
        segment_c sg;
        sg = by_seg[s][0];
        for (int q = 0; q < sg.nbr_chunk_start.size() && q <= limit[s]; q++) begin
          if (!sg.nbr_sent[q]) begin
            cand_s.push_back(sg);
            cand_q.push_back(q);
          end
        end
      end
    end
    if (cand_s.size() == 0) begin
      return;
    end
    k = $urandom % cand_s.size();
    tx_seg = cand_s[k];
    tx_flit = tx_seg.nbr_chunk_start[cand_q[k]];
    tx_end = tx_flit + tx_seg.nbr_chunk_len[cand_q[k]];
    tx_seg.nbr_sent[cand_q[k]] = 1'b1;
  endtask

  // Flits without sop: a flood from the end of a reset or flush through the last cycle of the
  // quiet window (the 37 cycles from the one in which the credit reset is on the port), and a
  // single stray, at once after the window with stray_after
  bit flood = 1'b0;
  bit stray_now = 1'b0;
  logic [SIDE_W-1:0] extra_side[$];
  bit stray_after = 1'b0;
  int since_reset = -1;
  int flood_flits = 0;
  localparam int QUIET_WINDOW = 37;

  always @(negedge clk) begin
    nbr_in_valid <= 1'b0;
    if (nbr_credit_valid && nbr_credit_reset) begin
      since_reset = 0;
    end else if (since_reset >= 0) begin
      since_reset++;
    end
    if (flood && since_reset >= QUIET_WINDOW) begin
      flood = 1'b0;
      stray_now = stray_after;
      stray_after = 1'b0;
    end
    if (flood || stray_now) begin
      nbr_in_valid <= 1'b1;
      nbr_in_side <= make_side(1'b0, 2, 1'b0, 0, 1'b0, 1'b0, 1'b0, 4);
      nbr_in_data <= 'x;
      flood_flits += int'(flood);
      stray_now = 1'b0;
    end else if (!rst_n) begin
      tx_seg = null;
    end else if (tx_seg == null && extra_side.size() != 0) begin
      nbr_in_valid <= 1'b1;
      nbr_in_side <= extra_side.pop_front();
      nbr_in_data <= 'x;
    end else begin
      if (tx_seg == null) begin
        if ($urandom % 4 != 0) begin
          pick_chunk();
        end
      end
      if (tx_seg != null) begin
        nbr_in_valid <= 1'b1;
        nbr_in_side <= tx_seg.nbr_side[tx_flit];
        nbr_in_data <= tx_seg.nbr_data[tx_flit];
        tx_flit++;
        if (tx_flit == tx_end) begin
          bit all;
          all = 1'b1;
          foreach (tx_seg.nbr_sent[q]) begin
            all &= tx_seg.nbr_sent[q];
          end
          if (all) begin
            void'(by_seg[tx_seg.seg].pop_front());
            limit[tx_seg.seg] = -1;
            ignore_until[tx_seg.seg] = cycle + 24;
          end
          tx_seg = null;
        end
      end
    end
  end

  // Egress: eight places, each freed a few cycles after its flit leaves
  int egress_due[$];
  int egress_start = 8;
  int out_flits = 0;
  bit egress_hold = 1'b0;

  always @(posedge clk) begin
    out_credit <= 1'b0;
    if (rst_n) begin
      if (egress_start > 0) begin
        out_credit <= 1'b1;
        egress_start--;
      end else if (!egress_hold && egress_due.size() != 0 && egress_due[0] <= cycle) begin
        void'(egress_due.pop_front());
        out_credit <= 1'b1;
      end
      if (out_valid) begin
        egress_due.push_back(cycle + 1 + ($urandom % 4));
        check_out();
      end
    end
  end

  task automatic check_out();
    segment_c sg;
    side_t got;
    side_t want;
    int f;
    out_flits++;
    if (order_q.size() == 0) begin
      $display("ERROR cycle %0d: result flit with no segment", cycle);
      errors++;
      return;
    end
    sg = order_q[0];
    f = sg.rx;
    got = side_t'(out_side);
    if (sg.expect_err) begin
      // Only the close is known: a flit with eop, eos, err and no pairs ends the segment
      if (got.eos) begin
        if (!got.err || !got.eop || got.pairs != 0 || (got.sop && (got.seg != 4'(sg.seg) || got.gen != sg.gen))) begin
          $display("ERROR cycle %0d: segment %0d closed with %h", cycle, sg.seg, out_side);
          errors++;
        end
        void'(order_q.pop_front());
      end
      return;
    end
    want = side_t'(sg.out_side[f]);
    if (out_side != sg.out_side[f]) begin
      $display("ERROR cycle %0d: segment %0d flit %0d side %h expected %h", cycle, sg.seg, f,
               out_side, sg.out_side[f]);
      errors++;
    end
    for (int p = 0; p < sg.out_pairs[f]; p++) begin
      if (out_data[64 * p +: 64] != sg.out_data[f][64 * p +: 64]) begin
        $display("ERROR cycle %0d: segment %0d flit %0d pair %0d %h expected %h", cycle, sg.seg, f,
                 p, out_data[64 * p +: 64], sg.out_data[f][64 * p +: 64]);
        errors++;
      end
    end
    sg.rx++;
    if (got.eos || sg.rx == sg.out_side.size()) begin
      void'(order_q.pop_front());
    end
  endtask

  // Control outputs are known from the first edge in reset on; only a four-state simulator can
  // see an unknown here
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && $isunknown({out_valid, nbr_credit_valid, nbr_credit_reset, loc_in_credit,
                                  csr_st_valid, pwr_busy, scan_out})) begin
      $display("ERROR cycle %0d: control output unknown: out_valid %b nbr_credit_valid %b reset %b loc_in_credit %b csr_st_valid %b pwr_busy %b",
               cycle, out_valid, nbr_credit_valid, nbr_credit_reset, loc_in_credit, csr_st_valid, pwr_busy);
      errors++;
    end
  end

  // Register mirror
  logic [31:0] mirror[16];
  int acks = 0;

  always @(posedge clk) begin
    if (rst_n && csr_st_valid) begin
      if (csr_st_addr == LREG_WRITE_ACK) begin
        acks++;
      end else begin
        mirror[csr_st_addr] = csr_st_data;
      end
    end
  end

  task automatic csr_write(logic [3:0] addr, logic [31:0] data);
    int acks_before;
    int waited;
    acks_before = acks;
    @(negedge clk);
    csr_wr_valid = 1'b1;
    csr_wr_addr = addr;
    csr_wr_data = data;
    @(negedge clk);
    csr_wr_valid = 1'b0;
    waited = 0;
    while (acks == acks_before && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (acks != acks_before + 1) begin
      $display("ERROR write %h: no acknowledge", addr);
      errors++;
    end
  endtask

  initial begin
    int start;
    bit gens[16];
    for (int s = 0; s < 16; s++) begin
      limit[s] = -1;
      ignore_until[s] = 0;
      mirror[s] = '0;
      gens[s] = 1'b0;
    end
    // the tail of a chunk cut by the reset keeps coming until the quiet window ends
    flood = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    csr_write(LREG_CONFIG, 32'd6);

    // The first segment is first-hop: its synthetic neighbor flit carries the read register of
    // the reorder window, which nothing has loaded yet
    for (int i = 0; i < 24; i++) begin
      int s;
      int nloc;
      int nnbr;
      s = i % 16;
      gens[s] = !gens[s];
      nloc = (i % 7 == 3) ? 0 : $urandom % 200;
      nnbr = (i % 9 == 5) ? 0 : $urandom % 200;
      add_segment(new_segment(s, gens[s], nloc, nnbr, i % 11 == 0));
    end

    start = cycle;
    while (order_q.size() != 0 && cycle - start < 40000) begin
      @(negedge clk);
    end
    repeat (100) @(negedge clk);
    if (order_q.size() != 0) begin
      $display("ERROR: %0d segments not finished", order_q.size());
      errors++;
    end
    if (mirror[LREG_SEG_DONE] != 32'(segs.size()) || mirror[LREG_NBR_DROPS] != 0
        || mirror[LREG_LOC_DROPS] != 0 || mirror[LREG_SEG_ERRORS] != 0) begin
      $display("ERROR: mirror done %0d nbr drops %0d loc drops %0d errors %0d", mirror[LREG_SEG_DONE],
               mirror[LREG_NBR_DROPS], mirror[LREG_LOC_DROPS], mirror[LREG_SEG_ERRORS]);
      errors++;
    end
    if (pwr_busy || mirror[LREG_STATUS] != 0) begin
      $display("ERROR: busy %0d status %h at the end", pwr_busy, mirror[LREG_STATUS]);
      errors++;
    end

    // Counters cleared by command, then BIST on the idle lane
    csr_write(LREG_COMMAND, 32'h4);
    if (mirror[LREG_SEG_DONE] != 0) begin
      $display("ERROR: counters not cleared");
      errors++;
    end
    csr_write(LREG_COMMAND, 32'h2);
    repeat (800) @(negedge clk);
    if (mirror[LREG_STATUS][4:1] != 4'b0010 || mirror[LREG_BIST_FAIL] != 0) begin
      $display("ERROR: status after BIST %h, fail %h", mirror[LREG_STATUS], mirror[LREG_BIST_FAIL]);
      errors++;
    end

    // A bad neighbor chunk and a bad local chunk each close their segment with err
    begin
      segment_c bad_nbr;
      segment_c bad_loc;
      side_t hs;
      int done_before;
      done_before = segs.size();
      gens[5] = !gens[5];
      bad_nbr = new_segment(5, gens[5], 100, 200, 1'b0);
      hs = side_t'(bad_nbr.nbr_side[16]);
      hs.pairs = 3'd5;
      bad_nbr.nbr_side[16] = SIDE_W'(hs);
      bad_nbr.expect_err = 1'b1;
      add_segment(bad_nbr);
      gens[6] = !gens[6];
      add_segment(new_segment(6, gens[6], 80, 80, 1'b0));
      gens[7] = !gens[7];
      bad_loc = new_segment(7, gens[7], 100, 90, 1'b0);
      hs = side_t'(bad_loc.loc_side[16]);
      hs.seq = SEQ_W'(5);
      bad_loc.loc_side[16] = SIDE_W'(hs);
      bad_loc.expect_err = 1'b1;
      add_segment(bad_loc);
      gens[8] = !gens[8];
      add_segment(new_segment(8, gens[8], 70, 120, 1'b0));
      start = cycle;
      while (order_q.size() != 0 && cycle - start < 20000) begin
        @(negedge clk);
      end
      repeat (100) @(negedge clk);
      if (order_q.size() != 0 || mirror[LREG_SEG_DONE] != 4 || mirror[LREG_SEG_ERRORS] != 2
          || mirror[LREG_LOC_DROPS] != 1 || mirror[LREG_NBR_DROPS] < 1) begin
        $display("ERROR: error segments: %0d left, done %0d errors %0d loc drops %0d nbr drops %0d",
                 order_q.size(), mirror[LREG_SEG_DONE], mirror[LREG_SEG_ERRORS],
                 mirror[LREG_LOC_DROPS], mirror[LREG_NBR_DROPS]);
        errors++;
      end
    end

    // The next use of a number arrives on the local link while the previous use waits for its
    // neighbor stream: its first header must wait, and both segments then close normally
    begin
      segment_c first_use;
      segment_c next_use;
      int drops_before;
      int done_before;
      drops_before = mirror[LREG_NBR_DROPS] + mirror[LREG_LOC_DROPS];
      done_before = mirror[LREG_SEG_DONE];
      nbr_hold_seg = 3;
      gens[3] = !gens[3];
      first_use = new_segment(3, gens[3], 20, 150, 1'b0);
      add_segment(first_use);
      gens[3] = !gens[3];
      next_use = new_segment(3, gens[3], 60, 40, 1'b0);
      add_segment(next_use);
      repeat (400) @(negedge clk);
      if (order_q.size() != 2 || mirror[LREG_STATUS][9:5] != 5'd1) begin
        $display("ERROR: number reuse: %0d segments left, %0d open while the first use is held",
                 order_q.size(), mirror[LREG_STATUS][9:5]);
        errors++;
      end
      nbr_hold_seg = -1;
      start = cycle;
      while (order_q.size() != 0 && cycle - start < 20000) begin
        @(negedge clk);
      end
      repeat (100) @(negedge clk);
      if (order_q.size() != 0 || mirror[LREG_SEG_DONE] != done_before + 2
          || mirror[LREG_NBR_DROPS] + mirror[LREG_LOC_DROPS] != drops_before
          || mirror[LREG_SEG_ERRORS] != 2) begin
        $display("ERROR: number reuse: %0d left, done %0d, drops %0d, errors %0d", order_q.size(),
                 mirror[LREG_SEG_DONE] - done_before,
                 mirror[LREG_NBR_DROPS] + mirror[LREG_LOC_DROPS] - drops_before,
                 mirror[LREG_SEG_ERRORS]);
        errors++;
      end
    end

    // Link error: a stray flit after traffic, then one just after a flush's quiet window, each
    // until a flush; flits from the flush to the end of the window are dropped silently
    begin
      int drops_before;
      int waited;
      stray_now = 1'b1;
      repeat (40) @(negedge clk);
      if (mirror[LREG_STATUS][0] != 1'b1) begin
        $display("ERROR: no link error after a stray neighbor flit");
        errors++;
      end
      drops_before = mirror[LREG_NBR_DROPS];
      since_reset = -1;
      flood_flits = 0;
      fork
        csr_write(LREG_COMMAND, 32'h1);
        begin
          @(negedge clk);
          @(negedge clk);
          flood = 1'b1;
        end
      join
      waited = 0;
      while (flood && waited < 200) begin
        @(negedge clk);
        waited++;
      end
      stray_now = 1'b0;
      repeat (40) @(negedge clk);
      // bist_done stays from the BIST run above
      if (mirror[LREG_STATUS][0] || mirror[LREG_NBR_DROPS] != drops_before || flood_flits < QUIET_WINDOW) begin
        $display("ERROR: flits in the quiet window after a flush: status %h, drops %0d (was %0d), %0d flits",
                 mirror[LREG_STATUS], mirror[LREG_NBR_DROPS], drops_before, flood_flits);
        errors++;
      end
      since_reset = -1;
      fork
        csr_write(LREG_COMMAND, 32'h1);
        begin
          @(negedge clk);
          @(negedge clk);
          stray_after = 1'b1;
          flood = 1'b1;
        end
      join
      while (flood || stray_now) begin
        @(negedge clk);
      end
      repeat (40) @(negedge clk);
      if (mirror[LREG_STATUS][0] != 1'b1) begin
        $display("ERROR: no link error after a stray flit just after the quiet window");
        errors++;
      end
      csr_write(LREG_COMMAND, 32'h1);
      repeat (60) @(negedge clk);
      if (mirror[LREG_STATUS][0] || mirror[LREG_STATUS][9:5] != 0) begin
        $display("ERROR: status %h after the flush", mirror[LREG_STATUS]);
        errors++;
      end

      // the lane carries on after the flush
      for (int i = 0; i < 2; i++) begin
        gens[9 + i] = !gens[9 + i];
        add_segment(new_segment(9 + i, gens[9 + i], 60, 60, 1'b0));
      end
      start = cycle;
      while (order_q.size() != 0 && cycle - start < 20000) begin
        @(negedge clk);
      end
      if (order_q.size() != 0) begin
        $display("ERROR: %0d segments left after the link error", order_q.size());
        errors++;
      end
    end

    // A neighbor chunk for a segment whose neighbor side is already done while its local
    // stream still merges (egress held): first a first-hop segment, then one whose neighbor
    // stream has ended. Each chunk is above the highest granted, so it is dropped and counted
    // and its segment closes with err.
    for (int variant = 0; variant < 2; variant++) begin
      segment_c late;
      int drops_before;
      int errors_before;
      int flits_before;
      int s;
      s = 12 + variant;
      drops_before = mirror[LREG_NBR_DROPS];
      errors_before = mirror[LREG_SEG_ERRORS];
      flits_before = out_flits;
      egress_hold = 1'b1;
      gens[s] = !gens[s];
      late = new_segment(s, gens[s], 600, variant * 8, variant == 0);
      late.expect_err = 1'b1;
      add_segment(late);
      start = cycle;
      while (out_flits - flits_before < 8 && cycle - start < 2000) begin
        @(negedge clk);
      end
      repeat (60) @(negedge clk);
      if (order_q.size() != 1 || mirror[LREG_STATUS][9:5] != 5'd1) begin
        $display("ERROR: late chunk %0d: %0d segments left, %0d open before the chunk", variant,
                 order_q.size(), mirror[LREG_STATUS][9:5]);
        errors++;
      end
      extra_side.push_back(make_side(1'b1, s, gens[s], variant, 1'b0, 1'b1, 1'b0, 4));
      repeat (40) @(negedge clk);
      egress_hold = 1'b0;
      start = cycle;
      while (order_q.size() != 0 && cycle - start < 20000) begin
        @(negedge clk);
      end
      repeat (100) @(negedge clk);
      if (order_q.size() != 0 || mirror[LREG_NBR_DROPS] != drops_before + 1
          || mirror[LREG_SEG_ERRORS] != errors_before + 1 || mirror[LREG_STATUS][9:5] != 0) begin
        $display("ERROR: late chunk %0d: %0d left, nbr drops %0d, errors %0d, %0d open", variant,
                 order_q.size(), mirror[LREG_NBR_DROPS] - drops_before,
                 mirror[LREG_SEG_ERRORS] - errors_before, mirror[LREG_STATUS][9:5]);
        errors++;
      end
    end

    $display("%0d segments, %0d result flits", segs.size(), out_flits);
    if (errors == 0) begin
      $display("tb_lane: 1 passed, 0 failed");
    end else begin
      $display("tb_lane: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
