// Unit testbench of the neighbor path: sre_ingress (neighbor), sre_window, sre_credit and sre_reorder
`timescale 1ns/1ps
module tb_window;

  import sre_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic flush = 1'b0;
  logic [4:0] credits = 5'd4;
  logic hold = 1'b0;

  always #1 clk = !clk;

  // Neighbor link and staging header feed, driven by the testbench
  logic              nbr_in_valid = 1'b0;
  logic [DATA_W-1:0] nbr_in_data = '0;
  logic [SIDE_W-1:0] nbr_in_side = '0;
  logic              hdr_valid;
  logic [SIDE_W-1:0] hdr_side;
  logic              hdr_take;
  logic              nbr_credit = 1'b0;
  logic              merged_valid = 1'b0;
  logic [3:0]        merged_seg = '0;
  logic [15:0]       seg_err;

  // Internal nets
  logic             chk_open, chk_err, chk_granted, chk_arrived, chk_late, chk_slot_valid;
  logic [3:0]       chk_slot, chk_seg;
  logic             chk_gen;
  logic [SEQ_W-1:0] chk_seq;
  logic             hdr_accept, hdr_discard, hdr_error, hdr_late, hdr_head;
  logic             end_valid, end_keep, end_gen, end_eos, end_err;
  logic [3:0]       end_seg, end_slot, end_index;
  logic [SEQ_W-1:0] end_seq;
  logic [2:0]       end_pairs;
  logic             abort_valid, abort_gen, abort_eos;
  logic [3:0]       abort_seg, abort_slot;
  logic             wr_valid;
  logic [3:0]       wr_slot, wr_index;
  logic [DATA_W-1:0] wr_data;
  logic             wr_retire_valid;
  logic [3:0]       wr_retire_slot, wr_retire_index;
  logic             rd_valid, rd_ready, rd_data_valid;
  logic [3:0]       rd_slot, rd_index;
  logic [DATA_W-1:0] rd_data;
  logic             nbr_valid;
  logic [SIDE_W-1:0] nbr_side;
  logic [15:0]      grant_set, grant_clear;
  logic             grant_fast;
  logic [3:0]       grant_fast_seg, msg_seg;
  logic             msg_gen;
  logic [SEQ_W-1:0] msg_seq;
  logic [4:0]       open_count;
  logic             window_busy, credit_busy, ingress_busy, reorder_busy;
  logic             link_error;
  logic             quiet;
  logic [1:0]       drops;
  logic             cr_valid, cr_reset, cr_gen;
  logic [3:0]       cr_seg;
  logic [SEQ_W-1:0] cr_seq;
  logic [3:0]       bist_error;

  sre_ingress #(.NEIGHBOR(1'b1)) u_ingress (
    .clk(clk), .rst_n(rst_n), .flush(flush), .bist_busy(1'b0), .quiet(quiet),
    .in_valid(nbr_in_valid), .in_data(nbr_in_data), .in_side(nbr_in_side),
    .wr_valid(wr_valid), .wr_slot(wr_slot), .wr_index(wr_index), .wr_data(wr_data), .wr_side(),
    .credit_return(),
    .chk_seg(chk_seg), .chk_gen(chk_gen), .chk_seq(chk_seq),
    .chk_open(chk_open), .chk_err(chk_err), .chk_granted(chk_granted), .chk_arrived(chk_arrived), .chk_late(chk_late),
    .chk_slot_valid(chk_slot_valid), .chk_slot(chk_slot),
    .hdr_accept(hdr_accept), .hdr_discard(hdr_discard), .hdr_error(hdr_error), .hdr_late(hdr_late), .hdr_head(hdr_head),
    .end_valid(end_valid), .end_keep(end_keep), .end_seg(end_seg), .end_gen(end_gen),
    .end_seq(end_seq), .end_slot(end_slot), .end_index(end_index), .end_pairs(end_pairs),
    .end_eos(end_eos), .end_err(end_err),
    .abort_valid(abort_valid), .abort_seg(abort_seg), .abort_gen(abort_gen),
    .abort_slot(abort_slot), .abort_eos(abort_eos),
    .link_error(link_error), .drops(drops), .busy(ingress_busy)
  );

  sre_window u_window (
    .clk(clk), .rst_n(rst_n), .flush(flush), .credits(credits), .hold(hold | link_error),
    .chk_seg(chk_seg), .chk_gen(chk_gen), .chk_seq(chk_seq),
    .chk_open(chk_open), .chk_err(chk_err), .chk_granted(chk_granted), .chk_arrived(chk_arrived), .chk_late(chk_late),
    .chk_slot_valid(chk_slot_valid), .chk_slot(chk_slot),
    .hdr_accept(hdr_accept), .hdr_discard(hdr_discard), .hdr_error(hdr_error), .hdr_late(hdr_late), .hdr_head(hdr_head),
    .end_valid(end_valid), .end_keep(end_keep), .end_seg(end_seg), .end_gen(end_gen),
    .end_seq(end_seq), .end_slot(end_slot), .end_index(end_index), .end_pairs(end_pairs),
    .end_eos(end_eos), .end_err(end_err),
    .abort_valid(abort_valid), .abort_seg(abort_seg), .abort_gen(abort_gen),
    .abort_slot(abort_slot), .abort_eos(abort_eos),
    .wr_valid(wr_valid), .wr_slot(wr_slot), .wr_retire_valid(wr_retire_valid),
    .hdr_valid(hdr_valid), .hdr_side(hdr_side), .hdr_take(hdr_take),
    .rd_valid(rd_valid), .rd_slot(rd_slot), .rd_index(rd_index), .rd_ready(rd_ready),
    .nbr_valid(nbr_valid), .nbr_side(nbr_side), .nbr_credit(nbr_credit),
    .grant_set(grant_set), .grant_clear(grant_clear), .grant_fast(grant_fast),
    .grant_fast_seg(grant_fast_seg), .msg_seg(msg_seg), .msg_gen(msg_gen), .msg_seq(msg_seq),
    .merged_valid(merged_valid), .merged_seg(merged_seg), .seg_err(seg_err),
    .open_count(open_count), .busy(window_busy)
  );

  sre_credit u_credit (
    .clk(clk), .rst_n(rst_n), .flush(flush), .hold(hold | link_error),
    .grant_set(grant_set), .grant_clear(grant_clear), .grant_fast(grant_fast),
    .grant_fast_seg(grant_fast_seg), .msg_seg(msg_seg), .msg_gen(msg_gen), .msg_seq(msg_seq),
    .nbr_credit_valid(cr_valid), .nbr_credit_reset(cr_reset), .nbr_credit_seg(cr_seg),
    .nbr_credit_gen(cr_gen), .nbr_credit_seq(cr_seq), .quiet(quiet), .busy(credit_busy)
  );

  sre_reorder u_reorder (
    .clk(clk), .rst_n(rst_n), .flush(flush),
    .wr_valid(wr_valid), .wr_slot(wr_slot), .wr_index(wr_index), .wr_data(wr_data),
    .wr_retire_valid(wr_retire_valid), .wr_retire_slot(wr_retire_slot),
    .wr_retire_index(wr_retire_index),
    .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_slot(rd_slot), .rd_index(rd_index),
    .rd_data_valid(rd_data_valid), .rd_data(rd_data), .busy(reorder_busy),
    .bist_enable(1'b0), .bist_read(1'b0), .bist_write(1'b0), .bist_addr(6'd0), .bist_data(1'b0),
    .bist_error(bist_error)
  );

  // Streams
  localparam int GOOD = 0;
  localparam int BAD_PAIRS = 1;
  localparam int TOO_LONG = 2;
  localparam int DUPLICATE = 3;
  localparam int TRUNCATED = 4;

  class stream_c;
    int  id;
    int  seg;
    bit  gen;
    bit  first_hop;
    int  nchunks;
    int  len[];
    int  last_pairs;
    int  fault[];
    bit  sent[];
    bit  dup_done;
    bit  expect_err;
    int  rx_count;
    bit  done;
  endclass

  stream_c streams[$];
  stream_c by_seg[16][$];
  stream_c order_q[$];
  logic [SIDE_W-1:0] header_q[$];
  int errors = 0;
  int cycle = 0;
  int drop_total = 0;
  int expected_drops = 0;
  // Chunks of an errored stream sent after its eos chunk may meet a closed entry and count
  int late_allow = 0;
  int next_id = 0;
  bit nbr_enable = 1'b1;
  bit reset_seen_needed = 1'b1;

  function automatic logic [SIDE_W-1:0] make_side(bit sop, int seg, bit gen, int seq, bit first_hop,
                                                  bit err, bit eop, bit eos, int pairs);
    side_t s;
    s = '0;
    s.sop = sop;
    s.seg = 4'(seg);
    s.gen = gen;
    s.seq = SEQ_W'(seq);
    s.first_hop = first_hop;
    s.err = err;
    s.eop = eop;
    s.eos = eos;
    s.pairs = 3'(pairs);
    return SIDE_W'(s);
  endfunction

  function automatic logic [DATA_W-1:0] flit_data(int id, int seq, int index);
    logic [DATA_W-1:0] d;
    for (int w = 0; w < 8; w++) begin
      d[32*w +: 32] = 32'(id * 65537 + seq * 257 + index * 17 + w * 3 + 1);
    end
    return d;
  endfunction

  function automatic stream_c new_stream(int seg, bit gen, int nchunks, bit first_hop);
    stream_c st;
    st = new();
    st.id = next_id;
    next_id++;
    st.seg = seg;
    st.gen = gen;
    st.first_hop = first_hop;
    st.nchunks = nchunks;
    st.len = new[nchunks];
    st.fault = new[nchunks];
    st.sent = new[nchunks];
    for (int q = 0; q < nchunks; q++) begin
      st.len[q] = (q == nchunks - 1) ? 1 + ($urandom % 16) : 16;
      st.fault[q] = GOOD;
      st.sent[q] = 1'b0;
    end
    st.last_pairs = 1 + ($urandom % 4);
    if (nchunks == 1 && st.len[0] == 1 && ($urandom % 3 == 0)) begin
      st.last_pairs = 0;
    end
    st.dup_done = 1'b0;
    st.expect_err = 1'b0;
    st.rx_count = 0;
    st.done = 1'b0;
    return st;
  endfunction

  function automatic void add_stream(stream_c st);
    streams.push_back(st);
    order_q.push_back(st);
    header_q.push_back(make_side(1'b1, st.seg, st.gen, 0, st.first_hop, 1'b0, 1'b0, 1'b0, 4));
    if (!st.first_hop) begin
      by_seg[st.seg].push_back(st);
    end
  endfunction

  // Expected sideband of flit (seq, index) as the merge sees it
  function automatic logic [SIDE_W-1:0] expect_side(stream_c st, int seq, int index);
    bit last_chunk;
    bit last_flit;
    last_chunk = seq == st.nchunks - 1;
    last_flit = index == st.len[seq] - 1;
    return make_side(index == 0, index == 0 ? st.seg : 0, index == 0 ? st.gen : 1'b0,
                     index == 0 ? seq : 0, 1'b0, 1'b0, last_flit, last_flit && last_chunk,
                     (last_flit && last_chunk) ? st.last_pairs : 4);
  endfunction

  // Staging header feed
  assign hdr_valid = header_q.size() != 0;
  assign hdr_side = (header_q.size() != 0) ? header_q[0] : '0;

  always @(posedge clk) begin
    if (rst_n && !flush && hdr_take && header_q.size() != 0) begin
      void'(header_q.pop_front());
    end
  end

  // Neighbor credit state
  int  limit[16];
  // A grant sent before the lane saw a stream's eos can reach the neighbor after it has moved
  // on to the next stream of that segment number; with a first-hop segment in between, both
  // streams have the same generation, so the neighbor ignores grants for a while after an eos.
  int  ignore_until[16];
  bit  abandon = 1'b0;
  bit  trace = 1'b0;
  int  fast_due_cycle[$];
  int  fast_due_seg[$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      drop_total += drops;
      if (cr_valid && trace) begin
        $display("%0d credit reset %0d seg %0d gen %0d seq %0d", cycle, cr_reset, cr_seg, cr_gen, cr_seq);
      end
      if (trace && (hdr_error || abort_valid)) begin
        $display("%0d hdr_error %0d abort %0d seg %0d gen %0d seq %0d open %0d err %0d granted %0d arrived %0d slot %0d/%0d",
                 cycle, hdr_error, abort_valid, chk_seg, chk_gen, chk_seq, chk_open, chk_err, chk_granted,
                 chk_arrived, chk_slot_valid, chk_slot);
      end
      if (trace && drops != 0) begin
        $display("%0d drop %0d", cycle, drops);
      end
      if (cr_valid) begin
        if (reset_seen_needed && !cr_reset) begin
          $display("ERROR cycle %0d: grant before the credit reset", cycle);
          errors++;
        end
        if (cr_reset) begin
          reset_seen_needed = 1'b0;
          abandon = 1'b1;
          for (int s = 0; s < 16; s++) begin
            limit[s] = -1;
          end
        end else if (by_seg[cr_seg].size() != 0 && by_seg[cr_seg][0].gen == cr_gen
                     && cycle >= ignore_until[cr_seg]) begin
          if (int'(cr_seq) > limit[cr_seg]) begin
            limit[cr_seg] = int'(cr_seq);
          end
        end
        for (int k = 0; k < fast_due_seg.size(); k++) begin
          if (!cr_reset && fast_due_seg[k] == int'(cr_seg)) begin
            fast_due_seg.delete(k);
            fast_due_cycle.delete(k);
            break;
          end
        end
      end
      for (int k = 0; k < fast_due_cycle.size(); k++) begin
        if (cycle > fast_due_cycle[k]) begin
          $display("ERROR cycle %0d: freed-slot grant for segment %0d late", cycle, fast_due_seg[k]);
          errors++;
          fast_due_seg.delete(k);
          fast_due_cycle.delete(k);
          break;
        end
      end
      if (flush) begin
        reset_seen_needed = 1'b1;
      end
      if (link_error || flush) begin
        fast_due_cycle.delete();
        fast_due_seg.delete();
      end else if (grant_fast) begin
        fast_due_cycle.push_back(cycle + 2);
        fast_due_seg.push_back(int'(grant_fast_seg));
      end
    end
  end

  // Neighbor sender: any granted chunk of any active stream, flits contiguous
  stream_c tx_stream = null;
  int tx_seq = 0;
  int tx_index = 0;
  int tx_len = 0;
  bit tx_cut = 1'b0;
  int stray_request = 0;
  int stale_seg = -1;
  bit stale_gen = 1'b0;

  stream_c force_stream = null;

  task automatic pick_chunk();
    stream_c cand_s[$];
    int cand_q[$];
    int k;
    if (force_stream != null) begin
      bit any;
      any = 1'b0;
      for (int q = 0; q < force_stream.nchunks && q <= limit[force_stream.seg]; q++) begin
        any |= !force_stream.sent[q];
      end
      if (!any) begin
        force_stream = null;
      end
    end
    for (int s = 0; s < 16; s++) begin
      if (by_seg[s].size() != 0 && (force_stream == null || by_seg[s][0] == force_stream)) begin
        stream_c st;
        st = by_seg[s][0];
        for (int q = 0; q < st.nchunks && q <= limit[s]; q++) begin
          if (!st.sent[q] || (st.fault[q] == DUPLICATE && !st.dup_done && st.sent[q])) begin
            cand_s.push_back(st);
            cand_q.push_back(q);
          end
        end
      end
    end
    if (cand_s.size() == 0) begin
      return;
    end
    k = $urandom % cand_s.size();
    for (int c = 0; c < cand_s.size(); c++) begin
      if (cand_s[c].fault[cand_q[c]] == TRUNCATED && !cand_s[c].sent[cand_q[c]]) begin
        k = c;
      end
      if (cand_s[c].fault[cand_q[c]] == DUPLICATE && cand_s[c].sent[cand_q[c]]) begin
        k = c;
      end
    end
    force_stream = null;
    tx_stream = cand_s[k];
    tx_seq = cand_q[k];
    tx_index = 0;
    tx_len = tx_stream.len[tx_seq];
    if (tx_stream.fault[tx_seq] == TOO_LONG) begin
      tx_len = 17;
    end
    tx_cut = tx_stream.fault[tx_seq] == TRUNCATED && !tx_stream.sent[tx_seq];
    if (tx_stream.sent[tx_seq]) begin
      tx_stream.dup_done = 1'b1;
    end else if (tx_stream.fault[tx_seq] == TRUNCATED || tx_stream.fault[tx_seq] == DUPLICATE) begin
      force_stream = tx_stream;
    end
    tx_stream.sent[tx_seq] = 1'b1;
  endtask

  function automatic void retire_stream(stream_c st);
    bit all;
    all = 1'b1;
    for (int q = 0; q < st.nchunks; q++) begin
      all &= st.sent[q];
    end
    if (st.fault.size() != 0) begin
      for (int q = 0; q < st.nchunks; q++) begin
        if (st.fault[q] == DUPLICATE && !st.dup_done) begin
          all = 1'b0;
        end
      end
    end
    if (all && by_seg[st.seg].size() != 0 && by_seg[st.seg][0] == st) begin
      void'(by_seg[st.seg].pop_front());
      limit[st.seg] = -1;
      ignore_until[st.seg] = cycle + 8;
    end
  endfunction

  always @(negedge clk) begin
    nbr_in_valid <= 1'b0;
    if (!rst_n) begin
      tx_stream = null;
    end else if (abandon) begin
      tx_stream = null;
      abandon = 1'b0;
    end else if (stale_seg >= 0 && tx_stream == null) begin
      nbr_in_valid <= 1'b1;
      nbr_in_side <= make_side(1'b1, stale_seg, stale_gen, 0, 1'b0, 1'b0, 1'b1, 1'b0, 4);
      nbr_in_data <= '1;
      stale_seg = -1;
    end else if (stray_request != 0 && tx_stream == null) begin
      nbr_in_valid <= 1'b1;
      nbr_in_side <= make_side(1'b0, 0, 1'b0, 0, 1'b0, 1'b0, 1'b0, 1'b0, 4);
      nbr_in_data <= '0;
      stray_request--;
    end else begin
      if (tx_stream == null) begin
        if (nbr_enable && ($urandom % 4 != 0)) begin
          pick_chunk();
        end
      end
      if (tx_stream != null) begin
        bit last;
        bit last_chunk;
        int pairs;
        last = tx_index == tx_len - 1;
        last_chunk = tx_seq == tx_stream.nchunks - 1;
        pairs = (last && last_chunk) ? tx_stream.last_pairs : 4;
        if (tx_stream.fault[tx_seq] == BAD_PAIRS && tx_index == 0) begin
          pairs = 5;
        end
        if (trace && tx_index == 0) begin
          $display("%0d send stream %0d seg %0d seq %0d len %0d fault %0d idx %0d", cycle, tx_stream.id,
                   tx_stream.seg, tx_seq, tx_len, tx_stream.fault[tx_seq], tx_index);
        end
        nbr_in_valid <= 1'b1;
        nbr_in_data <= flit_data(tx_stream.id, tx_seq, tx_index);
        nbr_in_side <= make_side(tx_index == 0, tx_stream.seg, tx_stream.gen, tx_seq, 1'b0,
                                 1'b0, last && !tx_cut, last && last_chunk && !tx_cut, pairs);
        tx_index++;
        if (last || (tx_cut && tx_index == 3)) begin
          retire_stream(tx_stream);
          tx_stream = null;
        end
      end
    end
  end

  // Merge stub: takes the neighbor stream with four credits and checks it per segment; it
  // closes each segment a few cycles after the stream's last flit, in order
  int credit_due[$];
  int merged_due[$];
  int merged_due_seg[$];

  always @(posedge clk) begin
    nbr_credit <= 1'b0;
    merged_valid <= 1'b0;
    if (!rst_n || flush) begin
      credit_due.delete();
      merged_due.delete();
      merged_due_seg.delete();
    end else begin
      if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        nbr_credit <= 1'b1;
      end
      if (merged_due.size() != 0 && merged_due[0] <= cycle) begin
        void'(merged_due.pop_front());
        merged_valid <= 1'b1;
        merged_seg <= 4'(merged_due_seg.pop_front());
      end
      if (nbr_valid) begin
        credit_due.push_back(cycle + 1 + ($urandom % 3));
        check_flit();
      end
    end
  end

  function automatic void stream_end(stream_c st);
    int due;
    due = cycle + 2 + ($urandom % 6);
    if (merged_due.size() != 0 && merged_due[$] >= due) begin
      due = merged_due[$] + 1;
    end
    st.done = 1'b1;
    merged_due.push_back(due);
    merged_due_seg.push_back(st.seg);
    void'(order_q.pop_front());
  endfunction

  task automatic check_flit();
    stream_c st;
    side_t got;
    int seq;
    int index;
    int n;
    got = side_t'(nbr_side);
    if (order_q.size() == 0) begin
      $display("ERROR cycle %0d: flit with no open segment", cycle);
      errors++;
      return;
    end
    st = order_q[0];
    if (st.first_hop) begin
      if (nbr_side != make_side(1'b1, st.seg, st.gen, 0, 1'b0, 1'b0, 1'b1, 1'b1, 0)) begin
        $display("ERROR cycle %0d: first-hop flit %h for segment %0d", cycle, nbr_side, st.seg);
        errors++;
      end
      stream_end(st);
      return;
    end
    if (got.err) begin
      if (!st.expect_err || !got.eop || !got.eos || got.pairs != 0
          || got.sop != (st.rx_count == 0)) begin
        $display("ERROR cycle %0d: unexpected cut %h on stream %0d", cycle, nbr_side, st.id);
        errors++;
      end
      stream_end(st);
      return;
    end
    // Position of this flit in the stream
    n = st.rx_count;
    seq = 0;
    while (seq < st.nchunks && n >= st.len[seq]) begin
      n -= st.len[seq];
      seq++;
    end
    index = n;
    if (seq >= st.nchunks) begin
      $display("ERROR cycle %0d: stream %0d too long", cycle, st.id);
      errors++;
      return;
    end
    if (nbr_side != expect_side(st, seq, index) || rd_data != flit_data(st.id, seq, index)) begin
      $display("ERROR cycle %0d: stream %0d seq %0d flit %0d side %h expected %h", cycle, st.id,
               seq, index, nbr_side, expect_side(st, seq, index));
      errors++;
    end
    st.rx_count++;
    if (got.eos) begin
      if (st.expect_err) begin
        $display("ERROR cycle %0d: stream %0d ended without err", cycle, st.id);
        errors++;
      end
      stream_end(st);
    end
  endtask

  // Phases
  task automatic do_reset();
    rst_n = 1'b0;
    streams.delete();
    order_q.delete();
    header_q.delete();
    for (int s = 0; s < 16; s++) begin
      by_seg[s].delete();
      limit[s] = -1;
    end
    fast_due_cycle.delete();
    fast_due_seg.delete();
    reset_seen_needed = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_done(string name, int max_cycles);
    int start;
    bit all;
    start = cycle;
    do begin
      @(negedge clk);
      all = 1'b1;
      foreach (streams[i]) begin
        all &= streams[i].done;
      end
    end while (!(all && open_count == 0 && !window_busy) && cycle - start < max_cycles);
    if (!all || open_count != 0) begin
      $display("pool %0d scan_index %0d order %0d..%0d head %0d", u_window.pool, u_window.scan_index,
               u_window.order_rd, u_window.order_wr, u_window.head_seg);
      for (int s = 0; s < 16; s++) begin
        $display("  seg %0d valid %0d err %0d eos %0d first %0d passed %0d limit %0d resv %0d slotused %0d", s,
                 u_window.ent_valid[s], u_window.ent_err[s], u_window.ent_eos[s], u_window.ent_first[s],
                 u_window.ent_passed[s], u_window.ent_limit[s], u_window.ent_resv[s], u_window.slot_used[s]);
      end
      $display("ERROR %s: not finished after %0d cycles (open %0d, %0d streams left)", name,
               max_cycles, open_count, order_q.size());
      errors++;
    end
    repeat (8) @(negedge clk);
    for (int i = 0; i < 16; i++) begin
      if (u_window.slot_used[i]) begin
        $display("ERROR %s: slot %0d still used", name, i);
        errors++;
      end
    end
    if (drop_total < expected_drops || drop_total > expected_drops + late_allow) begin
      $display("ERROR %s: %0d drops counted, %0d to %0d expected", name, drop_total, expected_drops,
               expected_drops + late_allow);
      errors++;
    end
    $display("%s: %0d cycles, %0d drops, %0d errors so far", name, cycle - start, drop_total, errors);
  endtask

  function automatic bit gen_of(int seg);
    static bit gens[16];
    gens[seg] = !gens[seg];
    return gens[seg];
  endfunction

  initial begin
    stream_c st;
    int start;

    trace = $test$plusargs("trace");
    // Open, grant, reorder, close; first hop and empty streams
    do_reset();
    credits = 5'd4;
    drop_total = 0;
    expected_drops = 0;
    add_stream(new_stream(0, gen_of(0), 3, 1'b0));
    add_stream(new_stream(1, gen_of(1), 1, 1'b1));
    st = new_stream(2, gen_of(2), 1, 1'b0);
    st.len[0] = 1;
    st.last_pairs = 0;
    add_stream(st);
    add_stream(new_stream(3, gen_of(3), 20, 1'b0));
    add_stream(new_stream(4, gen_of(4), 1, 1'b0));
    add_stream(new_stream(5, gen_of(5), 7, 1'b0));
    wait_done("basic", 4000);

    // Segment numbers reused with the generation toggled, random credits
    for (int pass = 0; pass < 3; pass++) begin
      credits = 5'(1 + ($urandom % 16));
      for (int i = 0; i < 40; i++) begin
        add_stream(new_stream(i % 16, gen_of(i % 16), 1 + ($urandom % 6), ($urandom % 10) == 0));
      end
      wait_done($sformatf("reuse credits %0d", credits), 20000);
    end

    // Sixteen open segments: the seventeenth header waits
    nbr_enable = 1'b0;
    credits = 5'd2;
    for (int i = 0; i < 17; i++) begin
      add_stream(new_stream(i % 16, gen_of(i % 16), 2, 1'b0));
    end
    repeat (200) @(negedge clk);
    if (open_count != 16 || header_q.size() != 1) begin
      $display("ERROR 17th: open %0d, %0d headers left", open_count, header_q.size());
      errors++;
    end
    nbr_enable = 1'b1;
    wait_done("seventeenth waits", 8000);

    // Dropped chunks: the segment errors, keeps granting and later segments go on
    credits = 5'd4;
    st = new_stream(0, gen_of(0), 6, 1'b0);
    st.fault[3] = BAD_PAIRS;
    st.expect_err = 1'b1;
    add_stream(st);
    add_stream(new_stream(1, gen_of(1), 3, 1'b0));
    add_stream(new_stream(2, gen_of(2), 2, 1'b0));
    st = new_stream(3, gen_of(3), 4, 1'b0);
    st.fault[1] = DUPLICATE;
    st.expect_err = 1'b1;
    add_stream(st);
    st = new_stream(4, gen_of(4), 3, 1'b0);
    st.fault[1] = TOO_LONG;
    st.expect_err = 1'b1;
    add_stream(st);
    st = new_stream(5, gen_of(5), 3, 1'b0);
    st.fault[0] = TRUNCATED;
    st.expect_err = 1'b1;
    add_stream(st);
    add_stream(new_stream(6, gen_of(6), 5, 1'b0));
    expected_drops += 4;
    wait_done("errors", 8000);

    // Stray flit: link error until flush, then a credit reset and fresh segments
    add_stream(new_stream(7, gen_of(7), 30, 1'b0));
    repeat (60) @(negedge clk);
    nbr_enable = 1'b0;
    repeat (20) @(negedge clk);
    stray_request = 1;
    repeat (10) @(negedge clk);
    if (!link_error) begin
      $display("ERROR link error not entered");
      errors++;
    end
    expected_drops += 1;
    @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    streams.delete();
    order_q.delete();
    header_q.delete();
    for (int s = 0; s < 16; s++) begin
      by_seg[s].delete();
      limit[s] = -1;
    end
    repeat (4) @(negedge clk);
    if (link_error || open_count != 0 || reset_seen_needed) begin
      $display("ERROR flush: link error %0d, open %0d, reset sent %0d", link_error, open_count,
               !reset_seen_needed);
      errors++;
    end
    nbr_enable = 1'b1;
    for (int i = 0; i < 10; i++) begin
      add_stream(new_stream(i, gen_of(i), 1 + ($urandom % 5), 1'b0));
    end
    wait_done("after flush", 8000);

    // Flush in mid-traffic
    for (int i = 0; i < 10; i++) begin
      add_stream(new_stream(i, gen_of(i), 8, 1'b0));
    end
    repeat (150) @(negedge clk);
    // a chunk whose sop meets the flush is dropped and counted
    late_allow++;
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    streams.delete();
    order_q.delete();
    header_q.delete();
    for (int s = 0; s < 16; s++) begin
      by_seg[s].delete();
      limit[s] = -1;
    end
    for (int i = 0; i < 6; i++) begin
      add_stream(new_stream(i, gen_of(i), 3, 1'b0));
    end
    wait_done("flush in traffic", 8000);

    // One-flit chunks back to back
    credits = 5'd16;
    for (int i = 0; i < 4; i++) begin
      st = new_stream(i, gen_of(i), 12, 1'b0);
      for (int q = 0; q < 12; q++) begin
        st.len[q] = 1;
      end
      add_stream(st);
    end
    wait_done("one-flit chunks", 8000);

    // Two credits, a bad header on chunk 3 of 6, and a bad header on a stream's last chunk
    credits = 5'd2;
    st = new_stream(8, gen_of(8), 6, 1'b0);
    st.fault[3] = BAD_PAIRS;
    st.expect_err = 1'b1;
    add_stream(st);
    add_stream(new_stream(9, gen_of(9), 3, 1'b0));
    add_stream(new_stream(10, gen_of(10), 3, 1'b0));
    st = new_stream(11, gen_of(11), 3, 1'b0);
    st.fault[2] = BAD_PAIRS;
    st.expect_err = 1'b1;
    add_stream(st);
    add_stream(new_stream(12, gen_of(12), 2, 1'b0));
    expected_drops += 2;
    wait_done("credits stopped case", 8000);

    // One-flit chunk followed at once by a repeat of its header
    credits = 5'd4;
    st = new_stream(13, gen_of(13), 4, 1'b0);
    for (int q = 0; q < 4; q++) begin
      st.len[q] = 1;
    end
    st.fault[1] = DUPLICATE;
    st.expect_err = 1'b1;
    add_stream(st);
    add_stream(new_stream(14, gen_of(14), 2, 1'b0));
    expected_drops += 1;
    wait_done("repeated one-flit header", 8000);

    // A chunk sent before a flush reaches the lane after it; the segment restarts with the
    // same number and generation and must merge only the data sent after the credit reset
    begin
      bit keep_gen;
      keep_gen = gen_of(3);
      @(negedge clk);
      flush = 1'b1;
      @(negedge clk);
      flush = 1'b0;
      stale_seg = 3;
      stale_gen = keep_gen;
      st = new_stream(3, keep_gen, 3, 1'b0);
      add_stream(st);
      wait_done("chunk from before the flush", 8000);
    end

    if (errors == 0) begin
      $display("tb_window: 1 passed, 0 failed");
    end else begin
      $display("tb_window: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
