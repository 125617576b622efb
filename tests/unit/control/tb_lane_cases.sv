// Lane cases at the ports of sre_lane, against a neighbor that keeps to the credit rules exactly
`timescale 1ns/1ps
module tb_lane_cases #(
  parameter int MERGE_WIDTH = sre_pkg::LANE_MERGE_WIDTH
);

  import sre_pkg::*;
  import sre_ref_pkg::*;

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

  class segment_c;
    string name;
    int number;
    bit gen;
    bit first_hop;
    flit_t local_flits[$];
    flit_t neighbor_flits[$];
    int chunk_start[$];
    int chunk_length[$];
    flit_t expected[$];
    bit expect_err;

    // neighbor: chunks in send_order, each after send_gap idle cycles
    int send_order[$];
    int send_gap[$];
    int sent;
    int bad_chunk = -1;

    // by place in send_order: the seq written on the chunk's first flit, the flit of the chunk
    // that gets pairs 5, and a neighbor limit to wait for before the chunk leaves
    int header_seq[int];
    int bad_flit[int];
    int wait_limit[int];
    int header_edge[int];

    // by place in send_order: a chunk cut after its first cut_flits flits by the header cut_by,
    // which leaves in the next cycle whatever the credits
    int cut_flits[int];
    flit_t cut_by[int];

    // local: the first flit not before edge local_start
    int local_start = 0;
    int local_position = 0;
    int open_edge = -1;

    int grant_max = -1;
    int grant_edge = -1;
    int first_grant_edge = -1;
    int eos_edge = -1;
    int first_eos_edge = -1;
    int out_position = 0;
    int wrong_flits = 0;
    bit done = 1'b0;
    bit closed_err = 1'b0;
  endclass

  sre_ref_rng rng = new(64'd7);
  int errors = 0;
  int cycle = 0;
  string case_name = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= 100) begin
      $display("ERROR %s cycle %0d: %s", case_name, cycle, message);
    end
  endfunction

  function automatic logic [31:0] random_value();
    logic [31:0] value;
    value = rng.next32();
    value[30:23] = 8'(rng.range(110, 140));
    return value;
  endfunction

  // Key-sorted pairs of both streams, about a third of the keys in both
  function automatic segment_c new_segment(string name, int number, bit gen, int local_count,
                                           int neighbor_count, bit first_hop = 1'b0);
    segment_c sg;
    pair_t local_pairs[$];
    pair_t neighbor_pairs[$];
    flit_t neighbor_clean[$];
    byte weight[$];
    bit [31:0] key;
    sg = new();
    sg.name = name;
    sg.number = number;
    sg.gen = gen;
    sg.first_hop = first_hop;
    if (first_hop) begin
      neighbor_count = 0;
    end
    key = rng.next32() >> 8;
    while (local_pairs.size() < local_count || neighbor_pairs.size() < neighbor_count) begin
      pair_t pair;
      int pick;
      pair.key = key;
      pair.value = random_value();
      pick = rng.range(0, 2);
      if (local_pairs.size() >= local_count) begin
        pick = 1;
      end else if (neighbor_pairs.size() >= neighbor_count) begin
        pick = 0;
      end
      if (pick != 1) begin
        local_pairs.push_back(pair);
      end
      if (pick != 0) begin
        pair.value = random_value();
        neighbor_pairs.push_back(pair);
      end
      key += 32'(rng.range(1, 3));
    end
    sre_ref_stream::pack(local_pairs, 4'(number), gen, first_hop, 1'b0, sg.local_flits);
    if (!first_hop) begin
      sre_ref_stream::pack(neighbor_pairs, 4'(number), gen, 1'b0, 1'b0, sg.neighbor_flits);
      sre_ref_stream::chunks_of(sg.neighbor_flits, sg.chunk_start, sg.chunk_length);
      neighbor_clean = sg.neighbor_flits;
      foreach (sg.chunk_start[c]) begin
        sg.send_order.push_back(c);
        sg.send_gap.push_back(0);
      end
    end
    sre_ref_merge::lane_result(sg.local_flits, neighbor_clean, 4'(number), gen, sg.expected, weight);
    sg.sent = 0;
    return sg;
  endfunction

  segment_c local_queue[$];
  segment_c neighbor_queue[$];
  segment_c out_queue[$];

  function automatic void add_segment(segment_c sg);
    local_queue.push_back(sg);
    out_queue.push_back(sg);
    if (!sg.first_hop) begin
      neighbor_queue.push_back(sg);
    end
  endfunction

  // Neighbor credits, as the interface specification states them: the highest limit of the
  // current generation, no grant taken during 24 cycles after the eos of a stream of that
  // number (edge E of the eos up to E + 23), all dropped at a credit reset
  int limit[16];
  int ignore_before[16];
  int credit_reset_edge = -1;
  bit trace = 1'b0;

  function automatic segment_c neighbor_head(int number);
    foreach (neighbor_queue[i]) begin
      if (neighbor_queue[i].number == number) begin
        return neighbor_queue[i];
      end
    end
    return null;
  endfunction

  function automatic segment_c lane_segment(int number, bit gen);
    foreach (out_queue[i]) begin
      if (out_queue[i].number == number && out_queue[i].gen == gen && !out_queue[i].first_hop) begin
        return out_queue[i];
      end
    end
    return null;
  endfunction

  // Neighbor sender: one stream after the other in its own order, each chunk sent whole as
  // soon as its limit allows. A chunk sent again, or one whose header carries another seq,
  // still needs the grant for its own sequence.
  segment_c tx_segment = null;
  int tx_place = 0;
  int tx_flit = 0;
  int tx_end = 0;
  int tx_chunk = 0;
  int tx_last_end = 0;
  bit tx_abandon = 1'b0;
  flit_t tx_cut[$];

  always @(negedge clk) begin
    nbr_in_valid <= 1'b0;
    if (!rst_n || tx_abandon) begin
      tx_segment = null;
      tx_abandon = 1'b0;
      tx_cut.delete();
    end else if (tx_cut.size() != 0) begin
      flit_t flit;
      flit = tx_cut.pop_front();
      nbr_in_valid <= 1'b1;
      nbr_in_side <= flit.side;
      nbr_in_data <= flit.data;
      tx_last_end = cycle + 1;
      if (trace) begin
        $display("TRACE %0d neighbor cut by seg %0d gen %0d seq %0d", cycle + 1, side_seg(flit.side),
                 side_gen(flit.side), side_seq(flit.side));
      end
    end else begin
      if (tx_segment == null && neighbor_queue.size() != 0) begin
        segment_c sg;
        int c;
        int needed;
        sg = neighbor_queue[0];
        c = sg.send_order[sg.sent];
        needed = c;
        if (sg.wait_limit.exists(sg.sent) && sg.wait_limit[sg.sent] > needed) begin
          needed = sg.wait_limit[sg.sent];
        end
        if (needed <= limit[sg.number] && cycle - tx_last_end >= sg.send_gap[sg.sent]) begin
          tx_segment = sg;
          tx_place = sg.sent;
          tx_chunk = c;
          tx_flit = sg.chunk_start[c];
          tx_end = tx_flit + sg.chunk_length[c];
          if (sg.cut_flits.exists(sg.sent)) begin
            tx_end = tx_flit + sg.cut_flits[sg.sent];
          end
        end
      end
      if (tx_segment != null) begin
        flit_t flit;
        flit = tx_segment.neighbor_flits[tx_flit];
        if (tx_flit == tx_segment.chunk_start[tx_chunk] && tx_chunk == tx_segment.bad_chunk) begin
          flit.side[SIDE_PAIRS_LSB +: 3] = 3'd5;
        end
        if (tx_segment.bad_flit.exists(tx_place)
            && tx_flit == tx_segment.chunk_start[tx_chunk] + tx_segment.bad_flit[tx_place]) begin
          flit.side[SIDE_PAIRS_LSB +: 3] = 3'd5;
        end
        if (side_sop(flit.side) && tx_segment.header_seq.exists(tx_place)) begin
          flit.side[SIDE_SEQ_LSB +: SEQ_W] = SEQ_W'(tx_segment.header_seq[tx_place]);
        end
        if (side_sop(flit.side)) begin
          tx_segment.header_edge[tx_place] = cycle + 1;
        end
        nbr_in_valid <= 1'b1;
        nbr_in_side <= flit.side;
        nbr_in_data <= flit.data;
        if (side_eos(flit.side)) begin
          tx_segment.eos_edge = cycle + 1;
          if (tx_segment.first_eos_edge < 0) begin
            tx_segment.first_eos_edge = cycle + 1;
          end
          ignore_before[tx_segment.number] = cycle + 1 + 24;
        end
        if (trace && side_sop(flit.side)) begin
          $display("TRACE %0d neighbor %s chunk %0d seq %0d", cycle + 1, tx_segment.name, tx_chunk,
                   side_seq(flit.side));
        end
        tx_flit++;
        if (tx_flit == tx_end) begin
          if (tx_segment.cut_by.exists(tx_place)) begin
            tx_cut.push_back(tx_segment.cut_by[tx_place]);
          end
          tx_segment.sent++;
          tx_last_end = cycle + 1;
          if (tx_segment.sent == tx_segment.send_order.size()) begin
            void'(neighbor_queue.pop_front());
            limit[tx_segment.number] = -1;
          end
          tx_segment = null;
        end
      end
    end
  end

  // Local sender with the staging credits of the top's local stage
  int loc_credits = 8;

  always @(negedge clk) begin
    loc_in_valid <= 1'b0;
    if (rst_n && local_queue.size() != 0) begin
      segment_c sg;
      flit_t flit;
      sg = local_queue[0];
      flit = sg.local_flits[sg.local_position];
      if ((sg.local_position != 0 || cycle + 1 >= sg.local_start) && (!side_sop(flit.side) || loc_credits > 0)) begin
        if (side_sop(flit.side)) begin
          loc_credits--;
        end
        if (sg.local_position == 0) begin
          sg.open_edge = cycle + 1;
        end
        loc_in_valid <= 1'b1;
        loc_in_side <= flit.side;
        loc_in_data <= flit.data;
        sg.local_position++;
        if (sg.local_position == sg.local_flits.size()) begin
          void'(local_queue.pop_front());
        end
      end
    end
  end

  // Egress: four places, each back two cycles after its flit leaves, none while held
  int egress_start = 0;
  int egress_due[$];
  bit egress_hold = 1'b0;

  always @(negedge clk) begin
    out_credit <= 1'b0;
    if (rst_n) begin
      if (egress_start > 0) begin
        egress_start--;
        out_credit <= 1'b1;
      end else if (!egress_hold && egress_due.size() != 0 && egress_due[0] <= cycle) begin
        void'(egress_due.pop_front());
        out_credit <= 1'b1;
      end
    end
  end

  // Register mirror and the STATUS words pushed
  logic [31:0] mirror[16];
  int acks = 0;
  bit seen_busy = 1'b0;
  bit seen_refused = 1'b0;
  bit seen_done = 1'b0;
  int busy_open_pushes = 0;

  // Everything the lane drives, sampled at the rising edge
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      loc_credits = 8;
    end else begin
      if (loc_in_credit) begin
        loc_credits++;
      end

      if (nbr_credit_valid) begin
        if (trace) begin
          $display("TRACE %0d credit reset %0d seg %0d gen %0d seq %0d", cycle, nbr_credit_reset, nbr_credit_seg,
                   nbr_credit_gen, nbr_credit_seq);
        end
        if (nbr_credit_reset) begin
          credit_reset_edge = cycle;
          for (int s = 0; s < 16; s++) begin
            limit[s] = -1;
          end
          if (tx_segment != null) begin
            tx_abandon = 1'b1;
          end
        end else begin
          segment_c head;
          segment_c sg;
          sg = lane_segment(nbr_credit_seg, nbr_credit_gen);
          if (sg != null && int'(nbr_credit_seq) > sg.grant_max) begin
            sg.grant_max = int'(nbr_credit_seq);
            sg.grant_edge = cycle;
          end
          if (sg != null && sg.first_grant_edge < 0) begin
            sg.first_grant_edge = cycle;
          end
          head = neighbor_head(nbr_credit_seg);
          if (head != null && head.gen == nbr_credit_gen && cycle >= ignore_before[nbr_credit_seg]
              && int'(nbr_credit_seq) > limit[nbr_credit_seg]) begin
            limit[nbr_credit_seg] = int'(nbr_credit_seq);
          end
        end
      end

      if (csr_st_valid) begin
        if (csr_st_addr == LREG_WRITE_ACK) begin
          acks++;
        end else begin
          mirror[csr_st_addr] = csr_st_data;
        end
        if (csr_st_addr == LREG_STATUS) begin
          seen_busy |= csr_st_data[1];
          seen_done |= csr_st_data[2];
          seen_refused |= csr_st_data[4];
          if (csr_st_data[1] && csr_st_data[9:5] != 0) begin
            busy_open_pushes++;
            if (busy_open_pushes == 1) begin
              fail($sformatf("STATUS pushed as %08h: BIST runs with %0d segment open", csr_st_data,
                             csr_st_data[9:5]));
            end
          end
        end
      end

      if (out_valid) begin
        egress_due.push_back(cycle + 2);
        check_out();
      end
    end
  end

  function automatic void check_out();
    segment_c sg;
    flit_t want;
    int pairs;
    string where;
    if (out_queue.size() == 0) begin
      fail($sformatf("result flit %07h with no segment expected", out_side));
      return;
    end
    sg = out_queue[0];
    where = $sformatf("segment %s (number %0d gen %0d) flit %0d", sg.name, sg.number, sg.gen, sg.out_position);
    if (sg.out_position == 0 && trace) begin
      $display("TRACE %0d first result flit of %s", cycle, sg.name);
    end
    if (sg.expect_err) begin
      // only the close is known: a flit with eos, eop, err and no pairs
      sg.out_position++;
      if (side_eos(out_side)) begin
        if (!side_err(out_side) || !side_eop(out_side) || side_pairs(out_side) != 0
            || (side_sop(out_side) && (side_seg(out_side) != 4'(sg.number) || side_gen(out_side) != sg.gen))) begin
          fail({where, $sformatf(": closed with %07h, expected eos, eop, err and no pairs", out_side)});
        end
        sg.done = 1'b1;
        sg.closed_err = side_err(out_side);
        void'(out_queue.pop_front());
      end
      return;
    end
    if (sg.out_position >= sg.expected.size()) begin
      fail({where, $sformatf(": flit %07h beyond the %0d expected", out_side, sg.expected.size())});
      return;
    end
    want = sg.expected[sg.out_position];
    pairs = side_pairs(want.side);
    // the first two wrong flits of a segment are shown, the rest counted
    if (out_side !== want.side) begin
      sg.wrong_flits++;
      if (sg.wrong_flits <= 2) begin
        fail({where, $sformatf(": side %07h, expected %07h", out_side, want.side)});
      end
    end else begin
      for (int p = 0; p < pairs; p++) begin
        if (out_data[64 * p +: 64] !== want.data[64 * p +: 64]) begin
          sg.wrong_flits++;
          if (sg.wrong_flits <= 2) begin
            fail({where, $sformatf(": pair %0d key %08h value %08h, expected key %08h value %08h", p,
                                   out_data[64 * p +: 32], out_data[64 * p + 32 +: 32], want.data[64 * p +: 32],
                                   want.data[64 * p + 32 +: 32])});
          end
          break;
        end
      end
    end
    sg.out_position++;
    if (side_eos(out_side) || sg.out_position == sg.expected.size()) begin
      sg.done = 1'b1;
      sg.closed_err = side_err(out_side);
      void'(out_queue.pop_front());
      if (sg.wrong_flits > 2) begin
        fail($sformatf("segment %s: %0d of its %0d result flits wrong", sg.name, sg.wrong_flits, sg.out_position));
      end
    end
  endfunction

  // Register writes: taken at the edge after the driving negedge
  task automatic csr_write_at(int edge_number, logic [3:0] addr, logic [31:0] data);
    int acks_before;
    int waited;
    acks_before = acks;
    while (cycle + 1 < edge_number) begin
      @(negedge clk);
    end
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
    if (acks == acks_before) begin
      fail($sformatf("write of %08h to index %0h not acknowledged", data, addr));
    end
  endtask

  task automatic csr_write(logic [3:0] addr, logic [31:0] data);
    @(negedge clk);
    csr_write_at(cycle + 1, addr, data);
  endtask

  // Reset of the lane and of every model, then the credit reset and its quiet window
  task automatic lane_reset(string name);
    case_name = name;
    @(negedge clk);
    rst_n = 1'b0;
    local_queue.delete();
    neighbor_queue.delete();
    out_queue.delete();
    egress_due.delete();
    egress_hold = 1'b0;
    for (int s = 0; s < 16; s++) begin
      limit[s] = -1;
      ignore_before[s] = 0;
      mirror[s] = '0;
    end
    credit_reset_edge = -1;
    seen_busy = 1'b0;
    seen_refused = 1'b0;
    seen_done = 1'b0;
    busy_open_pushes = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;
    tx_last_end = 0;
    egress_start = 4;
    for (int i = 0; i < 200 && credit_reset_edge < 0; i++) begin
      @(negedge clk);
    end
    if (credit_reset_edge < 0) begin
      fail("no credit reset after rst_n");
    end
    repeat (40) @(negedge clk);
  endtask

  // Bounded wait for every segment; a lane that hangs fails here
  task automatic wait_done(int limit_cycles);
    int start;
    start = cycle;
    while ((out_queue.size() != 0 || neighbor_queue.size() != 0 || local_queue.size() != 0)
           && cycle - start < limit_cycles) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
    foreach (out_queue[i]) begin
      segment_c sg;
      sg = out_queue[i];
      fail($sformatf("segment %s (number %0d gen %0d) not complete after %0d cycles: local %0d of %0d flits, neighbor %0d of %0d chunks sent, highest grant %0d at edge %0d, neighbor limit %0d, %0d of %0d result flits",
                     sg.name, sg.number, sg.gen, limit_cycles, sg.local_position, sg.local_flits.size(), sg.sent,
                     sg.chunk_start.size(), sg.grant_max, sg.grant_edge, limit[sg.number], sg.out_position,
                     sg.expected.size()));
    end
    foreach (neighbor_queue[i]) begin
      if (neighbor_queue[i].done) begin
        fail($sformatf("segment %s closed but its neighbor stream sent only %0d of %0d chunks",
                       neighbor_queue[i].name, neighbor_queue[i].sent, neighbor_queue[i].chunk_start.size()));
      end
    end
  endtask

  task automatic expect_counters(int nbr_drops, int loc_drops, int seg_errors, int seg_done);
    if (mirror[LREG_NBR_DROPS] != 32'(nbr_drops) || mirror[LREG_LOC_DROPS] != 32'(loc_drops)
        || mirror[LREG_SEG_ERRORS] != 32'(seg_errors) || mirror[LREG_SEG_DONE] != 32'(seg_done)) begin
      fail($sformatf("NBR_DROPS %0d LOC_DROPS %0d SEG_ERRORS %0d SEG_DONE %0d, expected %0d %0d %0d %0d",
                     mirror[LREG_NBR_DROPS], mirror[LREG_LOC_DROPS], mirror[LREG_SEG_ERRORS],
                     mirror[LREG_SEG_DONE], nbr_drops, loc_drops, seg_errors, seg_done));
    end
    if (mirror[LREG_STATUS][9:5] != 0 || mirror[LREG_STATUS][0]) begin
      fail($sformatf("STATUS %08h at the end: %0d segments open, link_error %0d", mirror[LREG_STATUS],
                     mirror[LREG_STATUS][9:5], mirror[LREG_STATUS][0]));
    end
  endtask

  // The next use of a number opens as soon as the previous one has closed, which can be within
  // 24 cycles of the neighbor's eos on that number. Its grants must still reach the neighbor.
  // In the second round a first-hop use comes in between, so both neighbor streams have the
  // same generation.
  task automatic case_reuse_grant();
    for (int round = 0; round < 2; round++) begin
      segment_c first;
      segment_c next;
      lane_reset($sformatf("reuse_grant %0d", round));
      first = new_segment("first use", 0, 1'b1, 12, 3);
      add_segment(first);
      if (round == 1) begin
        add_segment(new_segment("first-hop use", 0, 1'b0, 4, 0, 1'b1));
        next = new_segment("next use", 0, 1'b1, 20, 24);
      end else begin
        next = new_segment("next use", 0, 1'b0, 20, 24);
      end
      add_segment(next);
      add_segment(new_segment("later segment", 1, 1'b0, 30, 30));
      wait_done(3000);
      if (!next.done) begin
        fail($sformatf("the neighbor sent the eos of the first use at edge %0d; the highest grant for the next use came at edge %0d",
                       first.eos_edge, next.grant_edge));
      end
      expect_counters(0, 0, 0, 3 + round);
    end
  endtask

  // One stream of 4,095 full chunks (seq 0 to 4,094) against an empty local stream, with 16
  // credits and each chunk sent as soon as it is granted. Where the merge is slower than the
  // link, the grants keep only just ahead of the chunks, so in the second round the neighbor
  // holds its last chunk until the merge has read every earlier one.
  task automatic case_longest_stream();
    for (int round = 0; round < 2; round++) begin
      segment_c sg;
      lane_reset($sformatf("longest_stream %0d", round));
      csr_write(LREG_CONFIG, 32'd16);
      sg = new_segment("4,095 chunks", 2, 1'b0, 0, 4095 * CHUNK_PAIRS);
      if (sg.chunk_start.size() != 4095) begin
        fail($sformatf("stream built with %0d chunks", sg.chunk_start.size()));
      end
      if (round == 1) begin
        sg.send_gap[4094] = 16 * CHUNK_PAIRS / MERGE_WIDTH + 100;
      end
      add_segment(sg);
      wait_done(4095 * CHUNK_PAIRS * 2 / MERGE_WIDTH + 4000);
      expect_counters(0, 0, 0, 1);
    end
  endtask

  // COMMAND.bist_start taken at edge h and the first header of a one-chunk local stream at
  // h + offset, on an idle lane. Either the start is refused and the segment merges, or BIST
  // runs, the local chunk is dropped and counted and no segment opens.
  task automatic case_bist_header();
    for (int offset = -1; offset <= 2; offset++) begin
      segment_c sg;
      segment_c after;
      int h;
      lane_reset($sformatf("bist_header %0d", offset));
      sg = new_segment("segment at the BIST start", 3, 1'b0, 40, 40);
      @(negedge clk);
      h = cycle + 10;
      sg.local_start = h + offset;
      add_segment(sg);
      csr_write_at(h, LREG_COMMAND, 32'h2);
      repeat (750) @(negedge clk);
      if (sg.open_edge != h + offset) begin
        fail($sformatf("local header sent at edge %0d, meant for %0d", sg.open_edge, h + offset));
      end
      if (seen_refused && !seen_busy) begin
        wait_done(2000);
        expect_counters(0, 0, 0, 1);
      end else if (seen_busy && !seen_refused) begin
        if (!seen_done || mirror[LREG_STATUS][3:1] != 3'b010 || mirror[LREG_BIST_FAIL] != 0) begin
          fail($sformatf("BIST ran, then STATUS %08h BIST_FAIL %08h", mirror[LREG_STATUS], mirror[LREG_BIST_FAIL]));
        end
        if (mirror[LREG_LOC_DROPS] != 1 || sg.grant_max >= 0 || sg.out_position != 0) begin
          fail($sformatf("BIST ran with the header %0d edges after the start: LOC_DROPS %0d, highest grant %0d, %0d result flits; expected the chunk dropped and counted and no segment opened",
                         offset, mirror[LREG_LOC_DROPS], sg.grant_max, sg.out_position));
          wait_done(2000);
        end else begin
          out_queue.delete();
          neighbor_queue.delete();
        end
      end else begin
        fail($sformatf("STATUS pushes show bist_busy %0d and bist_refused %0d", seen_busy, seen_refused));
      end

      // the lane goes on after it
      after = new_segment("segment after BIST", 4, 1'b0, 40, 40);
      add_segment(after);
      wait_done(2000);
    end
  endtask

  // Segment A on number 5: its neighbor sends chunk 2 (eos) first, then chunk 0 with pairs 5 on
  // its header (dropped, counted, A fails), then chunk 1 150 cycles later. Segment B reuses
  // number 5 behind it, and C follows on number 6. A's chunk 1 must be discarded without a count.
  task automatic case_early_eos();
    segment_c a;
    segment_c b;
    lane_reset("early_eos");
    a = new_segment("A", 5, 1'b0, 30, 2 * CHUNK_PAIRS + 40);
    a.send_order = {2, 0, 1};
    a.send_gap = {0, 0, 150};
    a.bad_chunk = 0;
    a.expect_err = 1'b1;
    add_segment(a);
    b = new_segment("B", 5, 1'b1, 30, 60);
    add_segment(b);
    add_segment(new_segment("C", 6, 1'b0, 30, 30));
    wait_done(3000);
    expect_counters(1, 0, 1, 3);
    if (!a.closed_err) begin
      fail("segment A closed without err");
    end
  endtask

  // A failed segment closes downstream with err, and the next use of its number opens no
  // earlier than 25 cycles after the neighbor's first eos of the failed stream
  task automatic expect_failed_reuse(segment_c failed, segment_c next);
    if (!failed.closed_err) begin
      fail($sformatf("segment %s closed without err", failed.name));
    end
    if (next.first_grant_edge >= 0
        && (failed.first_eos_edge < 0 || next.first_grant_edge < failed.first_eos_edge + 25)) begin
      fail($sformatf("segment %s granted at edge %0d, the neighbor's eos of %s at edge %0d", next.name,
                     next.first_grant_edge, failed.name, failed.first_eos_edge));
    end
  endtask

  // Segment A on number 5 with six chunks and eight credits. The neighbor sends chunks 0, 3, 4
  // and 2, then chunk 1 with a seq above the granted window on its header (dropped, counted, A
  // fails), then chunk 5 with eos. In the first round the wrong seq has the low bits of chunk 4,
  // which A still holds, in the second those of no held chunk. B reuses number 5 behind A.
  task automatic case_seq_above_window();
    int wrong_seq[2] = '{100, 97};
    foreach (wrong_seq[round]) begin
      segment_c a;
      segment_c b;
      lane_reset($sformatf("seq_above_window %0d", wrong_seq[round]));
      csr_write(LREG_CONFIG, 32'd8);
      a = new_segment("A", 5, 1'b0, 30, 6 * CHUNK_PAIRS);
      a.send_order = {0, 3, 4, 2, 1, 5};
      a.send_gap = {0, 0, 0, 0, 0, 0};
      a.header_seq[4] = wrong_seq[round];
      a.expect_err = 1'b1;
      add_segment(a);
      b = new_segment("B", 5, 1'b1, 30, 60);
      add_segment(b);
      add_segment(new_segment("C", 6, 1'b0, 30, 30));
      wait_done(3000);
      expect_counters(1, 0, 1, 3);
      expect_failed_reuse(a, b);
    end
  endtask

  // Segment A on number 5 with four chunks and four credits. Once the merge has read chunk 0
  // and the lane has granted sequence 4, the neighbor sends chunk 0 again (dropped, counted, A
  // fails), then chunk 3 with eos, chunk 1, and chunk 2 150 cycles later. Chunks 1 and 2 may
  // come after A's entry has gone and must not be counted, and B must still be granted.
  task automatic case_copy_after_window();
    segment_c a;
    segment_c b;
    lane_reset("copy_after_window");
    csr_write(LREG_CONFIG, 32'd4);
    a = new_segment("A", 5, 1'b0, 30, 4 * CHUNK_PAIRS);
    a.send_order = {0, 0, 3, 1, 2};
    a.send_gap = {0, 0, 0, 0, 150};
    a.wait_limit[1] = 4;
    a.expect_err = 1'b1;
    add_segment(a);
    b = new_segment("B", 5, 1'b1, 30, 60);
    add_segment(b);
    add_segment(new_segment("C", 6, 1'b0, 30, 30));
    wait_done(3000);
    expect_counters(1, 0, 1, 3);
    expect_failed_reuse(a, b);
  endtask

  // Segment A on number 5 with three chunks and four credits. The neighbor sends chunk 2, which
  // carries eos, first with seq 100 on its header (dropped, counted, A fails), then chunks 0 and
  // 1 150 cycles later.
  task automatic case_eos_wrong_seq();
    segment_c a;
    segment_c b;
    lane_reset("eos_wrong_seq");
    csr_write(LREG_CONFIG, 32'd4);
    a = new_segment("A", 5, 1'b0, 30, 3 * CHUNK_PAIRS);
    a.send_order = {2, 0, 1};
    a.send_gap = {0, 150, 0};
    a.header_seq[0] = 100;
    a.expect_err = 1'b1;
    add_segment(a);
    b = new_segment("B", 5, 1'b1, 30, 60);
    add_segment(b);
    add_segment(new_segment("C", 6, 1'b0, 30, 30));
    wait_done(3000);
    expect_counters(1, 0, 1, 3);
    expect_failed_reuse(a, b);
  endtask

  // Segment A on number 5 with four chunks and eight credits. The neighbor sends chunk 3 (eos),
  // which the lane keeps, then the same chunk again while it is still held (dropped, counted,
  // A fails), then chunks 0, 1 and 2 150 cycles later.
  task automatic case_repeat_held();
    segment_c a;
    segment_c b;
    lane_reset("repeat_held");
    csr_write(LREG_CONFIG, 32'd8);
    a = new_segment("A", 5, 1'b0, 30, 4 * CHUNK_PAIRS);
    a.send_order = {3, 3, 0, 1, 2};
    a.send_gap = {0, 0, 150, 0, 0};
    a.expect_err = 1'b1;
    add_segment(a);
    b = new_segment("B", 5, 1'b1, 30, 60);
    add_segment(b);
    add_segment(new_segment("C", 6, 1'b0, 30, 30));
    wait_done(3000);
    expect_counters(1, 0, 1, 3);
    expect_failed_reuse(a, b);
  endtask

  // Segment A on number 5 with three chunks and four credits. The neighbor sends chunk 2 (eos)
  // first with pairs 5 on one flit, then chunks 0 and 1 150 cycles later. The bad flit is the
  // header in the first round (chunk dropped) and flit 7 in the second (chunk cut after its
  // header was taken).
  task automatic case_eos_bad_pairs();
    int bad_flit[2] = '{0, 7};
    foreach (bad_flit[round]) begin
      segment_c a;
      segment_c b;
      lane_reset($sformatf("eos_bad_pairs %0d", bad_flit[round]));
      csr_write(LREG_CONFIG, 32'd4);
      a = new_segment("A", 5, 1'b0, 30, 3 * CHUNK_PAIRS);
      a.send_order = {2, 0, 1};
      a.send_gap = {0, 150, 0};
      a.bad_flit[0] = bad_flit[round];
      a.expect_err = 1'b1;
      add_segment(a);
      b = new_segment("B", 5, 1'b1, 30, 60);
      add_segment(b);
      add_segment(new_segment("C", 6, 1'b0, 30, 30));
      wait_done(3000);
      expect_counters(1, 0, 1, 3);
      expect_failed_reuse(a, b);
    end
  endtask

  // Segment A on number 5 with four chunks and four credits fails on chunk 0 (pairs 5 on its
  // header, counted). A later chunk that A discards then carries a wrong header: chunk 3 (eos)
  // with seq 100, above the granted window and so counted; chunk 3 with seq 0, inside it; or
  // chunk 1 sent twice. The last chunk, 2, comes 150 cycles later.
  task automatic case_discard_wrong_seq();
    for (int round = 0; round < 3; round++) begin
      segment_c a;
      segment_c b;
      lane_reset($sformatf("discard_wrong_seq %0d", round));
      csr_write(LREG_CONFIG, 32'd4);
      a = new_segment("A", 5, 1'b0, 30, 4 * CHUNK_PAIRS);
      if (round < 2) begin
        a.send_order = {0, 1, 3, 2};
        a.send_gap = {0, 0, 0, 150};
        a.header_seq[2] = (round == 0) ? 100 : 0;
      end else begin
        a.send_order = {0, 1, 1, 3, 2};
        a.send_gap = {0, 0, 0, 0, 150};
      end
      a.bad_flit[0] = 0;
      a.expect_err = 1'b1;
      add_segment(a);
      b = new_segment("B", 5, 1'b1, 30, 60);
      add_segment(b);
      add_segment(new_segment("C", 6, 1'b0, 30, 30));
      wait_done(3000);
      expect_counters((round == 0) ? 2 : 1, 0, 1, 3);
      expect_failed_reuse(a, b);
    end
  endtask

  // As early_eos, with a first-hop use of number 5 between A and B, so that A's and B's
  // neighbor streams have the same generation and A's chunk 1 comes after the first-hop use.
  task automatic case_early_eos_same_gen();
    segment_c a;
    segment_c b;
    lane_reset("early_eos_same_gen");
    a = new_segment("A", 5, 1'b0, 30, 2 * CHUNK_PAIRS + 40);
    a.send_order = {2, 0, 1};
    a.send_gap = {0, 0, 150};
    a.bad_chunk = 0;
    a.expect_err = 1'b1;
    add_segment(a);
    add_segment(new_segment("first-hop use", 5, 1'b1, 4, 0, 1'b1));
    b = new_segment("B", 5, 1'b0, 30, 60);
    add_segment(b);
    add_segment(new_segment("C", 6, 1'b0, 30, 30));
    wait_done(3000);
    expect_counters(1, 0, 1, 4);
    expect_failed_reuse(a, b);
  endtask

  // Segment A with three chunks fails before its eos: chunk 0 arrives first with pairs 5 on its
  // header (dropped, counted), so the lane grants one further, then chunk 2 with eos (discarded,
  // granted one further again), and chunk 1 150 cycles later, after A's entry has gone. A
  // first-hop use of the number comes between A and B, so B has A's generation and must wait
  // for chunk 1. Every number gets its own round because the count is kept per number. In the
  // second round of each number the first-hop use holds back its header to edge 400, so chunk
  // 1 arrives while no segment is open on the number.
  task automatic case_error_before_eos_same_gen();
    int numbers[4] = '{0, 9, 14, 15};
    for (int round = 0; round < 8; round++) begin
      segment_c a;
      segment_c b;
      segment_c hop;
      int number;
      bit idle;
      number = numbers[round % 4];
      idle = round >= 4;
      lane_reset($sformatf("error_before_eos_same_gen %0d%s", number, idle ? " idle" : ""));
      a = new_segment("A", number, 1'b0, 30, 2 * CHUNK_PAIRS + 40);
      a.send_order = {0, 2, 1};
      a.send_gap = {0, 0, 150};
      a.bad_chunk = 0;
      a.expect_err = 1'b1;
      add_segment(a);
      hop = new_segment("first-hop use", number, 1'b1, 4, 0, 1'b1);
      if (idle) begin
        hop.local_start = 400;
      end
      add_segment(hop);
      b = new_segment("B", number, 1'b0, 30, 60);
      add_segment(b);
      add_segment(new_segment("C", (number + 1) % 16, 1'b0, 30, 30));
      wait_done(3000);
      expect_counters(1, 0, 1, 4);
      expect_failed_reuse(a, b);

      // B's grant before chunk 1 was taken would let B claim A's late chunk
      if (a.header_edge.exists(2) && b.first_grant_edge >= 0 && b.first_grant_edge <= a.header_edge[2]) begin
        fail($sformatf("segment B granted at edge %0d, A's late chunk 1 taken at edge %0d", b.first_grant_edge,
                       a.header_edge[2]));
      end
    end
  endtask

  // Segment Z on number 7 fills the egress, which is held, so the merge can't close A behind it.
  // A on number 5 fails on its chunk 1 (eos, pairs 5 on its header, counted), then discards
  // chunk 0, which a one-flit chunk cuts after three flits (counted): on number 11, which no
  // segment uses, in the first round, and on number 5 with generation 1 in the second. No chunk
  // of an open segment follows until B, the next use of number 5, is granted, so A's entry
  // must go on the eos alone once the egress is let go.
  task automatic case_cut_discard();
    int cut_number[2] = '{11, 5};
    foreach (cut_number[round]) begin
      segment_c z;
      segment_c a;
      segment_c b;
      int waited;
      lane_reset($sformatf("cut_discard %0d", cut_number[round]));
      csr_write(LREG_CONFIG, 32'd4);
      egress_hold = 1'b1;
      z = new_segment("Z", 7, 1'b0, 120, 2 * CHUNK_PAIRS);
      add_segment(z);
      a = new_segment("A", 5, 1'b0, 30, CHUNK_PAIRS + 40);
      a.send_order = {1, 0};
      a.send_gap = {0, 0};
      a.bad_flit[0] = 0;
      a.cut_flits[1] = 3;
      a.cut_by[1].side = make_side(1'b1, 4'(cut_number[round]), 1'b1, '0, 1'b0, 1'b0, 1'b1, 1'b0, 3'd4);
      a.cut_by[1].data = '0;
      a.expect_err = 1'b1;
      add_segment(a);
      b = new_segment("B", 5, 1'b1, 30, 60);
      add_segment(b);
      add_segment(new_segment("C", 6, 1'b0, 30, 30));

      // hold the egress until A's neighbor stream is over
      waited = 0;
      while (a.sent < 2 && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      repeat (100) @(negedge clk);
      if (a.sent < 2 || z.done) begin
        fail($sformatf("egress let go with %0d of A's 2 chunks sent and Z %s", a.sent,
                       z.done ? "complete" : "held"));
      end
      egress_hold = 1'b0;

      wait_done(3000);
      expect_counters(2, 0, 1, 4);
      expect_failed_reuse(a, b);
    end
  endtask

  task automatic run_case(string name);
    int errors_before;
    errors_before = errors;
    case (name)
      "reuse_grant": case_reuse_grant();
      "longest_stream": case_longest_stream();
      "bist_header": case_bist_header();
      "early_eos": case_early_eos();
      "seq_above_window": case_seq_above_window();
      "copy_after_window": case_copy_after_window();
      "eos_wrong_seq": case_eos_wrong_seq();
      "repeat_held": case_repeat_held();
      "eos_bad_pairs": case_eos_bad_pairs();
      "discard_wrong_seq": case_discard_wrong_seq();
      "early_eos_same_gen": case_early_eos_same_gen();
      "error_before_eos_same_gen": case_error_before_eos_same_gen();
      "cut_discard": case_cut_discard();
      default: fail($sformatf("unknown case %s", name));
    endcase
    if (errors == errors_before) begin
      $display("%s: passed", name);
    end else begin
      $display("%s: failed, %0d errors", name, errors - errors_before);
    end
  endtask

  initial begin
    string only;
    string names[$];
    bit listed;
    names = {"reuse_grant", "longest_stream", "bist_header", "early_eos", "seq_above_window",
             "copy_after_window", "eos_wrong_seq", "repeat_held", "eos_bad_pairs", "discard_wrong_seq",
             "early_eos_same_gen", "error_before_eos_same_gen", "cut_discard"};
    trace = $test$plusargs("trace");
    if (!$value$plusargs("case=%s", only)) begin
      only = "";
    end
    for (int s = 0; s < 16; s++) begin
      limit[s] = -1;
      ignore_before[s] = 0;
    end
    repeat (5) @(negedge clk);
    listed = 1'b0;
    foreach (names[i]) begin
      if (only == "" || only == names[i]) begin
        listed = 1'b1;
        run_case(names[i]);
      end
    end

    // a case outside the list runs only when named
    if (!listed) begin
      run_case(only);
    end
    if (errors == 0) begin
      $display("tb_lane_cases: 1 passed, 0 failed");
    end else begin
      $display("tb_lane_cases: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
