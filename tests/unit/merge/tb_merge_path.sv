// Merge datapath (sre_merge, sre_merge_add, sre_out_pack) against the reference merge
//
// +mode=random: random gaps on both memory sides and at the egress, errored,
// first-hop and empty segments, and one flush in mid-traffic.
// +mode=rate: no gaps, egress always credited; prints the pairs retired per cycle.
// +mode=cut: as random, but every segment has one stream cut by an err flit.
// +mode=flush: long results and many flushes, some with the egress starved; a chunk
// cut by a flush must end with one {eop, eos, err, pairs 0} flit and nothing more.
// The pairs that an errored segment sends before its err flit must be the
// leading pairs of the merge of its whole streams.
module tb_merge_path #(
  parameter int MERGE_WIDTH = 4
);
  import sre_pkg::*;
  import merge_model_pkg::*;

  localparam int PREFETCH_DEPTH = (MERGE_WIDTH == 2) ? 2 : 3;

  logic                clk = 0;
  logic                rst_n = 0;
  logic                flush = 0;
  logic                in_valid [2];
  logic [DATA_W-1:0]   in_data [2];
  logic [SIDE_W-1:0]   in_side [2];
  logic                credit [2];
  logic                out_credit = 0;
  logic                out_valid;
  logic [DATA_W-1:0]   out_data;
  logic [SIDE_W-1:0]   out_side;
  logic                seg_closed;
  logic                seg_closed_err;
  logic                busy;

  logic                hold;
  logic                merge_busy;
  logic                add_busy;
  logic                mrg_valid;
  logic [MERGE_WIDTH-1:0]    mrg_pair_valid;
  logic [64*MERGE_WIDTH-1:0] mrg_data;
  logic                mrg_last;
  logic                mrg_err;
  logic [3:0]          mrg_seg;
  logic                mrg_gen;
  logic                sum_valid;
  logic [255:0]        sum_data;
  logic [2:0]          sum_pairs;
  logic                sum_last;
  logic                sum_err;
  logic [3:0]          sum_seg;
  logic                sum_gen;

  sre_merge #(.MERGE_WIDTH(MERGE_WIDTH), .PREFETCH_DEPTH(PREFETCH_DEPTH)) u_merge (
    .clk(clk), .rst_n(rst_n), .flush(flush),
    .nbr_valid(in_valid[1]), .nbr_data(in_data[1]), .nbr_side(in_side[1]), .nbr_credit(credit[1]),
    .loc_valid(in_valid[0]), .loc_data(in_data[0]), .loc_side(in_side[0]), .loc_credit(credit[0]),
    .hold(hold), .seg_err(16'd0),
    .mrg_valid(mrg_valid), .mrg_pair_valid(mrg_pair_valid), .mrg_data(mrg_data), .mrg_last(mrg_last),
    .mrg_err(mrg_err), .mrg_seg(mrg_seg), .mrg_gen(mrg_gen), .close_valid(), .close_seg(),
    .busy(merge_busy)
  );

  sre_merge_add #(.MERGE_WIDTH(MERGE_WIDTH)) u_add (
    .clk(clk), .rst_n(rst_n), .flush(flush), .hold(hold),
    .mrg_valid(mrg_valid), .mrg_pair_valid(mrg_pair_valid), .mrg_data(mrg_data), .mrg_last(mrg_last),
    .mrg_err(mrg_err), .mrg_seg(mrg_seg), .mrg_gen(mrg_gen),
    .sum_valid(sum_valid), .sum_data(sum_data), .sum_pairs(sum_pairs), .sum_last(sum_last),
    .sum_err(sum_err), .sum_seg(sum_seg), .sum_gen(sum_gen), .busy(add_busy)
  );

  sre_out_pack u_pack (
    .clk(clk), .rst_n(rst_n), .flush(flush),
    .sum_valid(sum_valid), .sum_data(sum_data), .sum_pairs(sum_pairs), .sum_last(sum_last),
    .sum_err(sum_err), .sum_seg(sum_seg), .sum_gen(sum_gen), .merge_busy(merge_busy), .add_busy(add_busy),
    .hold(hold), .out_valid(out_valid), .out_data(out_data), .out_side(out_side), .out_credit(out_credit),
    .seg_closed(seg_closed), .seg_closed_err(seg_closed_err), .busy(busy)
  );

  always #1 clk = !clk;

  // Test settings
  bit rate_mode;
  bit cut_mode;
  bit flush_mode;
  bit starve = 0;
  int segments;
  int max_pairs;
  int gap_percent;
  int egress_places;
  int drain_percent;
  int flush_at;

  // Input flits of both streams
  typedef struct {
    logic [DATA_W-1:0] data;
    side_t             side;
  } flit_rec_t;

  flit_rec_t source [2][$];

  // Expected result of each segment
  typedef struct {
    bit          err;
    int          epoch;
    pair_list_t  pairs;
    logic [3:0]  seg;
    logic        gen;
  } expect_t;

  expect_t expected [$];
  int      total_in_pairs = 0;

  function automatic void add_stream(int s, pair_list_t pairs, logic [3:0] seg, logic gen, bit first_hop, int cut);
    int flits = (pairs.size() + 3) / 4;
    if (flits == 0) flits = 1;
    // only whole flits come before a cut, as a short flit is always a stream's last
    if (cut >= 0 && cut < flits) flits = cut;
    for (int f = 0; f < flits; f++) begin
      flit_rec_t rec;
      int left = pairs.size() - 4 * f;
      rec.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      for (int i = 0; i < 4; i++) begin
        if (4 * f + i < pairs.size()) begin
          rec.data[64*i +: 64] = {pairs[4*f+i].value, pairs[4*f+i].key};
        end
      end
      rec.side = '0;
      rec.side.sop = (f % CHUNK_FLITS) == 0;
      rec.side.seg = seg;
      rec.side.gen = gen;
      rec.side.seq = SEQ_W'(f / CHUNK_FLITS);
      rec.side.first_hop = first_hop;
      rec.side.eop = ((f % CHUNK_FLITS) == CHUNK_FLITS - 1) || (f == flits - 1 && cut < 0);
      rec.side.eos = (f == flits - 1) && cut < 0;
      rec.side.pairs = (left >= 4) ? 3'd4 : ((left < 0) ? 3'd0 : 3'(left));
      source[s].push_back(rec);
    end
    if (cut >= 0) begin
      flit_rec_t rec;
      rec.data = '0;
      rec.side = '0;
      // the header fields of a cut stream are taken from its segment
      rec.side.seg = seg;
      rec.side.gen = gen;
      rec.side.eop = 1'b1;
      rec.side.eos = 1'b1;
      rec.side.err = 1'b1;
      source[s].push_back(rec);
    end
  endfunction

  function automatic void add_segment(int index, int epoch);
    pair_list_t loc;
    pair_list_t nbr;
    expect_t exp;
    logic [3:0] seg = 4'(index);
    logic gen = 1'((index / 16) % 2);
    shape_t shape;
    bit first_hop = 0;
    int cut_loc = -1;
    int cut_nbr = -1;
    int pick;

    if (rate_mode) begin
      shape = (index % 3 == 0) ? SHAPE_DISJOINT : SHAPE_RANDOM;
      loc = {};
      nbr = {};
      begin
        int unsigned keys_loc[$];
        int unsigned keys_nbr[$];
        int unsigned base = $urandom_range(1 << 20);
        int unsigned step_loc = 0;
        int unsigned step_nbr = 0;
        for (int i = 0; i < max_pairs; i++) begin
          step_loc += (shape == SHAPE_DISJOINT) ? 1 : 1 + $urandom_range(2);
          step_nbr += (shape == SHAPE_DISJOINT) ? 1 : 1 + $urandom_range(2);
          keys_loc.push_back(base + step_loc);
          keys_nbr.push_back(base + step_nbr + ((shape == SHAPE_DISJOINT) ? 32'h100_0000 : 0));
        end
        loc = keys_to_pairs(keys_loc);
        nbr = keys_to_pairs(keys_nbr);
      end
      if (index % 5 == 4) begin
        nbr = {};
        first_hop = 1;
      end
    end else begin
      shape = shape_t'($urandom_range(SHAPE_COUNT - 1));
      make_streams(shape, (index % 3 == 0) ? 7 : max_pairs, loc, nbr);
      pick = cut_mode ? 5 + $urandom_range(7) : $urandom_range(99);
      if (pick < 5) begin
        nbr = {};
        first_hop = 1;
      end else if (pick < 9) begin
        cut_loc = $urandom_range(loc.size() / 4);
      end else if (pick < 13) begin
        cut_nbr = $urandom_range(nbr.size() / 4);
      end
    end

    add_stream(0, loc, seg, gen, first_hop, cut_loc);
    add_stream(1, nbr, seg, gen, 0, cut_nbr);
    total_in_pairs += loc.size() + nbr.size();
    exp.err = (cut_loc >= 0) || (cut_nbr >= 0);
    exp.epoch = epoch;
    exp.pairs = reference_merge(loc, nbr);
    exp.seg = seg;
    exp.gen = gen;
    expected.push_back(exp);
  endfunction

  // Memory sides: PREFETCH_DEPTH credits after reset and flush, and a flit two
  // cycles after the credit pulse, later with a gap
  int  credits [2];
  bit  credit_late [2];
  bit  in_flush = 0;
  longint cycle = 0;
  longint first_pop = -1;
  longint last_pop = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int s = 0; s < 2; s++) begin
      if (!rst_n || flush) begin
        credits[s] = PREFETCH_DEPTH;
        credit_late[s] = 0;
        in_valid[s] <= 1'b0;
      end else begin
        credits[s] += int'(credit_late[s]);
        credit_late[s] = credit[s];
        if (credit[s]) begin
          if (first_pop < 0) first_pop = cycle;
          last_pop = cycle;
        end
        if (credits[s] > 0 && source[s].size() > 0 && $urandom_range(99) >= gap_percent) begin
          flit_rec_t rec;
          rec = source[s].pop_front();
          in_valid[s] <= 1'b1;
          in_data[s] <= rec.data;
          in_side[s] <= rec.side;
          credits[s]--;
        end else begin
          in_valid[s] <= 1'b0;
          in_data[s] <= {8{$urandom}};
          in_side[s] <= SIDE_W'($urandom);
        end
      end
    end
  end

  // Egress buffer of the top: initial credits as pulses, then one back per drained flit
  int egress_fill = 0;
  int credits_owed = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      egress_fill = 0;
      credits_owed = egress_places;
      out_credit <= 1'b0;
    end else begin
      if (out_valid) egress_fill++;
      if (egress_fill > egress_places) $fatal(1, "FAIL egress overrun");
      if (egress_fill > 0 && !starve && $urandom_range(99) < drain_percent) begin
        egress_fill--;
        credits_owed++;
      end
      out_credit <= credits_owed > 0;
      if (credits_owed > 0) credits_owed--;
    end
  end

  // Scoreboard
  int      epoch = 0;
  int      flits_seen = 0;
  int      segments_done = 0;
  int      segments_err = 0;
  int      closed_pulses = 0;
  int      closed_err_pulses = 0;
  int      errors = 0;
  int      pair_pos = 0;
  int      chunk_flit = 0;
  int      chunk_seq = 0;
  longint  last_out = 0;
  longint  last_in = 0;
  bit      close_due = 0;
  int      close_flits = 0;
  int      flush_mid = 0;
  int      flush_starved = 0;
  int      flush_between = 0;
  int      flush_idle = 0;

  task automatic fail(string text);
    errors++;
    if (errors < 10) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clk) begin
    if (rst_n && seg_closed) closed_pulses++;
    if (rst_n && seg_closed_err) closed_err_pulses++;
    if (rst_n && out_valid && close_due) begin
      side_t side;
      side = side_t'(out_side);
      if (side.sop || !side.eop || !side.eos || !side.err || side.pairs != 0)
        fail($sformatf("flit %h where the close flit of a flushed chunk was due", out_side));
      close_due = 0;
      close_flits++;
    end else if (rst_n && out_valid) begin
      side_t side;
      side = side_t'(out_side);
      flits_seen++;
      last_out = cycle;
      while (expected.size() > 0 && expected[0].epoch < epoch) begin
        void'(expected.pop_front());
      end
      if (expected.size() == 0) begin
        fail("flit with no segment expected");
      end else begin
        expect_t exp;
        int left;
        bit want_last;
        int want_pairs;
        exp = expected[0];
        left = exp.pairs.size() - pair_pos;
        if (side.sop != (chunk_flit == 0)) fail($sformatf("sop %0d at chunk flit %0d", side.sop, chunk_flit));
        if (side.sop && (side.seg != exp.seg || side.gen != exp.gen || side.seq != SEQ_W'(chunk_seq)))
          fail($sformatf("header seg %0d gen %0d seq %0d, want %0d %0d %0d", side.seg, side.gen, side.seq,
                         exp.seg, exp.gen, chunk_seq));
        if (side.first_hop) fail("first_hop set on a result flit");
        if (exp.err) begin
          want_last = side.eos;
          if (side.eos && (!side.err || side.pairs != 0 || !side.eop)) fail("bad err close flit");
          if (!side.eos && (side.err || side.pairs != 4)) fail("bad flit of an errored segment");
          for (int i = 0; i < 4 && !side.eos; i++) begin
            pair_t p;
            if (pair_pos + i >= exp.pairs.size()) begin
              fail($sformatf("seg %0d pair %0d beyond the %0d of the whole streams", exp.seg, pair_pos + i,
                             exp.pairs.size()));
              break;
            end
            p = exp.pairs[pair_pos + i];
            if (out_data[64*i +: 64] != {p.value, p.key})
              fail($sformatf("seg %0d (errored) pair %0d: got key %08h value %08h, want %08h %08h", exp.seg,
                             pair_pos + i, out_data[64*i +: 32], out_data[64*i+32 +: 32], p.key, p.value));
          end
        end else begin
          want_last = left <= 4;
          want_pairs = want_last ? left : 4;
          if (side.eos != want_last) fail($sformatf("eos %0d, %0d pairs left", side.eos, left));
          if (side.err) fail("err on a good segment");
          if (side.pairs != 3'(want_pairs)) fail($sformatf("pairs %0d want %0d", side.pairs, want_pairs));
          for (int i = 0; i < want_pairs; i++) begin
            pair_t p;
            p = exp.pairs[pair_pos + i];
            if (out_data[64*i +: 64] != {p.value, p.key})
              fail($sformatf("seg %0d pair %0d: got key %08h value %08h, want %08h %08h", exp.seg, pair_pos + i,
                             out_data[64*i +: 32], out_data[64*i+32 +: 32], p.key, p.value));
          end
        end
        if (side.eop != (side.eos || chunk_flit == CHUNK_FLITS - 1)) fail("eop misplaced");
        pair_pos += 4;
        chunk_flit = side.eop ? 0 : chunk_flit + 1;
        chunk_seq = side.eos ? 0 : (side.eop ? chunk_seq + 1 : chunk_seq);
        if (side.eos) begin
          segments_done++;
          if (exp.err) segments_err++;
          pair_pos = 0;
          void'(expected.pop_front());
        end
      end
    end

    // A flush seen at this edge cuts the chunk under way, as the port has sent it
    if (rst_n && flush) begin
      if (chunk_flit != 0) begin
        if (u_pack.credits == '0) flush_starved++;
        else flush_mid++;
      end else if (chunk_seq != 0) begin
        flush_between++;
      end else begin
        flush_idle++;
      end
      close_due = close_due || (chunk_flit != 0);
      epoch++;
      pair_pos = 0;
      chunk_flit = 0;
      chunk_seq = 0;
      while (expected.size() > 0 && expected[0].epoch < epoch) void'(expected.pop_front());
    end
  end

  // Trace of the first cycles with +trace
  bit trace;
  initial trace = $test$plusargs("trace");
  always @(posedge clk) begin
    if (trace && cycle < 80) begin
      $display("%0d in %b%b cr %b%b act %b m0 %b m1 %b m2 %b mrg %b/%b look %b iss %b dly %b%b%b pend %0d sum %b hold %b cred %0d out %b",
               cycle, in_valid[0], in_valid[1], credit[0], credit[1], u_merge.active, u_merge.m0_valid,
               u_merge.m1_valid, u_merge.m2_valid, mrg_valid, mrg_pair_valid, u_add.look_valid, u_add.issue,
               u_add.dly_valid[0], u_add.dly_valid[1], u_add.dly_valid[2], u_add.pend_count, sum_valid, hold,
               u_pack.credits, out_valid);
    end
  end

  // Busy must cover every segment until its last flit is out
  always @(posedge clk) begin
    if (in_valid[0] || in_valid[1]) last_in = cycle;
    if (rst_n && !busy && !flush && expected.size() > 0 && expected[0].epoch == epoch
        && source[0].size() == 0 && source[1].size() == 0 && cycle > last_in + 3 && !in_flush) begin
      fail("busy low while a result is still due");
    end
    if (rst_n && !busy && !flush && close_due) fail("busy low while a close flit is due");
  end

  initial begin
    int unsigned seed;
    string mode;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("mode=%s", mode)) mode = "random";
    void'($urandom(seed));
    rate_mode = mode == "rate";
    cut_mode = mode == "cut";
    flush_mode = mode == "flush";
    segments = rate_mode ? 120 : 300;
    max_pairs = flush_mode ? 200 : 64;
    gap_percent = rate_mode ? 0 : 30;
    egress_places = rate_mode ? 16 : 6;
    drain_percent = rate_mode ? 100 : 60;
    flush_at = rate_mode ? -1 : segments / 2;
    in_valid = '{0, 0};

    for (int i = 0; i < (flush_at < 0 ? segments : flush_at); i++) add_segment(i, 0);

    repeat (4) @(posedge clk);
    rst_n <= 1;

    if (flush_mode) begin
      // each round: some traffic, at times a starved egress, then one or two flushes
      for (int round = 1; round <= 80; round++) begin
        bit starved;
        starved = $urandom_range(2) == 0;
        repeat ($urandom_range(5, 120)) @(posedge clk);
        if (starved) begin
          starve = 1;
          repeat (30) @(posedge clk);
        end
        in_flush = 1;
        flush <= 1;
        source[0] = {};
        source[1] = {};
        @(posedge clk);
        flush <= 0;
        if (starved && $urandom_range(1) == 0) begin
          @(posedge clk);
          flush <= 1;
          @(posedge clk);
          flush <= 0;
          round++;
        end
        for (int i = 0; i < 4; i++) add_segment(round * 4 + i, round);
        @(posedge clk);
        in_flush = 0;
        if (starved) begin
          repeat ($urandom_range(1, 12)) @(posedge clk);
          starve = 0;
        end
      end
    end else if (flush_at >= 0) begin
      // flush while the first half is in flight
      repeat (40 * flush_at / 2) @(posedge clk);
      in_flush = 1;
      flush <= 1;
      source[0] = {};
      source[1] = {};
      @(posedge clk);
      flush <= 0;
      for (int i = flush_at; i < segments; i++) add_segment(i, 1);
      @(posedge clk);
      in_flush = 0;
    end

    fork
      begin
        wait (expected.size() == 0 || (expected.size() > 0 && expected[$].epoch < epoch));
        repeat (20) @(posedge clk);
      end
      begin
        repeat (200000) @(posedge clk);
        fail("time-out");
      end
    join_any
    disable fork;

    if (expected.size() != 0) fail($sformatf("%0d segments never closed", expected.size()));
    if (busy) fail("busy still set at the end");
    if (closed_pulses != segments_done || closed_err_pulses != segments_err)
      fail($sformatf("seg_closed %0d/%0d, segments %0d/%0d", closed_pulses, closed_err_pulses, segments_done, segments_err));
    if (!flush_mode && segments_done < (flush_at < 0 ? segments : segments - flush_at)) fail("too few segments closed");
    if (close_due) fail("the close flit of a flushed chunk never left");
    if (flush_mode && (flush_mid == 0 || flush_starved == 0 || flush_between == 0 || flush_idle == 0))
      fail($sformatf("flush cases not all reached: %0d mid-chunk, %0d starved, %0d between chunks, %0d idle",
                     flush_mid, flush_starved, flush_between, flush_idle));
    $display("%0d segments closed (%0d with err), %0d flits", segments_done, segments_err, flits_seen);
    if (flush_at >= 0)
      $display("flushes: %0d mid-chunk, %0d starved, %0d between chunks, %0d idle; %0d close flits",
               flush_mid, flush_starved, flush_between, flush_idle, close_flits);
    if (rate_mode) begin
      real rate;
      rate = real'(total_in_pairs) / real'(last_pop - first_pop + 1);
      $display("RATE %0d input pairs in %0d cycles: %.3f pairs per cycle, %.4f of MERGE_WIDTH %0d",
               total_in_pairs, last_pop - first_pop + 1, rate, rate / real'(MERGE_WIDTH), MERGE_WIDTH);
    end
    if (errors != 0) $fatal(1, "FAIL tb_merge_path (%s, MERGE_WIDTH %0d): %0d errors", mode, MERGE_WIDTH, errors);
    $display("PASS tb_merge_path (%s, MERGE_WIDTH %0d)", mode, MERGE_WIDTH);
    $finish;
  end
endmodule
