// Link models and scoreboard of the top-level testbench
package sre_tb_pkg;

  import sre_pkg::*;
  import sre_ref_pkg::*;

  // Segment kinds
  typedef enum int {
    KIND_OVERLAP,
    KIND_DISJOINT,
    KIND_BLOCKS,
    KIND_FIRST_HOP
  } kind_e;

  // Result expectation
  typedef enum int {
    CLOSE_CLEAN,
    CLOSE_ERR
  } close_e;

  typedef enum int {
    GRANT_HIGH,
    GRANT_RANDOM,
    GRANT_LOW,
    GRANT_BURSTS
  } grant_e;

  // Values: ordinary numbers, or with every special class mixed in
  typedef enum int {
    VALUES_PLAIN,
    VALUES_SPECIAL
  } values_e;

  class sre_tb_segment;
    int lane;
    int index;
    bit [3:0] number;
    bit gen;
    bit first_hop;
    kind_e kind;
    close_e close;

    pair_t local_pairs[$];
    pair_t neighbor_pairs[$];
    flit_t local_flits[$];
    flit_t neighbor_flits[$];
    int chunk_start[$];
    int chunk_length[$];
    bit chunk_sent[$];
    flit_t expected[$];
    byte weight[$];

    // neighbor faults
    int bad_chunk = -1;
    int bad_body_chunk = -1;
    int short_chunk = -1;
    int short_length = 0;
    bit uncredited = 1'b0;

    // release control
    bit hold_local = 1'b0;
    int local_cap = -1;
    bit hold_neighbor = 1'b0;
    int neighbor_cap = -1;
    int lead_chunk = -1;
    bit gap_check = 1'b0;

    // progress at the pins
    int local_position = 0;
    longint open_cycle = -1;
    longint local_done_cycle = -1;
    int chunks_taken = 0;
    int chunks_started = 0;
    int limit_seen = -1;
    int repeated_grants = 0;
    longint eos_cycle = -1;
    longint neighbor_done_cycle = -1;
    bit neighbor_done = 1'b0;
    int out_position = 0;
    longint out_first_cycle = -1;
    bit done = 1'b0;
    bit closed_err = 1'b0;
    bit lost = 1'b0;
    bit flushed = 1'b0;
    bit flush_cut = 1'b0;
    longint done_cycle = -1;
    longint next_hop_open = -1;
  endclass

  class sre_tb_env;

    sre_ref_rng rng;
    longint cycle;
    int errors;
    int max_errors = 30;

    // stimulus settings
    int local_gap_pct[LANES];
    int neighbor_gap_pct[LANES];
    int reorder_pct[LANES];
    bit reuse_wait[LANES];
    bit cut_chunks[LANES];
    int cut_max[LANES];
    int cut_min[LANES];
    bit noise = 1'b1;
    values_e values = VALUES_PLAIN;

    // segments by lane
    sre_tb_segment local_queue[LANES][$];
    sre_tb_segment neighbor_list[LANES][$];
    sre_tb_segment out_queue[LANES][$];
    sre_tb_segment recent[LANES][$];
    sre_tb_segment last_use[LANES][SEGMENTS];
    int next_index[LANES];
    int next_number[LANES];
    bit next_gen[LANES][SEGMENTS];
    int credits_config[LANES];
    int credits_before[LANES];
    longint credits_settle[LANES];

    // neighbor link
    sre_ref_credit credit[LANES];
    bit neighbor_valid[LANES];
    flit_t neighbor_flit[LANES];
    sre_tb_segment neighbor_segment[LANES];
    int neighbor_chunk[LANES];
    int neighbor_position[LANES];
    flit_t neighbor_extra[LANES][$];
    longint neighbor_offer_cycle[LANES];
    bit neighbor_extra_flit[LANES];
    bit credit_reset_needed[LANES];
    bit flush_waiting[LANES];
    bit credit_reset_allowed[LANES];
    longint credit_reset_cycle[LANES];

    // local link
    bit local_valid[LANES];
    flit_t local_flit[LANES];
    bit local_flit_stray[LANES];
    int local_stray[LANES];
    longint local_offer_cycle[LANES];

    // egress and next hop
    grant_e grant_mode[PORTS];
    int grant_pct = 70;
    bit grant[PORTS];
    int grant_run[PORTS];
    int port_lock[PORTS];
    int port_of_lane[LANES];
    int next_hop_window[LANES];
    int next_hop_delay[LANES];
    int next_hop_open_delay[LANES];
    longint next_hop_return[LANES][$];
    int next_hop_returned[LANES];
    longint sop_blocked;

    // measurements
    longint retired[LANES];
    longint port_flits[PORTS];
    longint neighbor_stalls[LANES];
    int gap_run[PORTS];
    int gap_max;
    int segments_done[LANES];
    int segments_err[LANES];
    int inject;
    bit segment_stats;
    longint unmatched_flits[LANES];
    longint unmatched_cycles[LANES];

    function new(int seed);
      rng = new(64'(seed));
      cycle = 0;
      errors = 0;
      sop_blocked = 0;
      gap_max = 0;
      for (int l = 0; l < LANES; l++) begin
        credit[l] = new();
        local_gap_pct[l] = 0;
        neighbor_gap_pct[l] = 0;
        reorder_pct[l] = 30;
        reuse_wait[l] = 1'b1;
        cut_chunks[l] = 1'b0;
        cut_max[l] = CHUNK_FLITS;
        cut_min[l] = 1;
        next_index[l] = 0;
        next_number[l] = 0;
        credits_config[l] = 4;
        credits_before[l] = 4;
        credits_settle[l] = -1;
        port_of_lane[l] = l;
        next_hop_window[l] = 16;
        next_hop_delay[l] = 2;
        next_hop_open_delay[l] = 0;
        for (int s = 0; s < SEGMENTS; s++) begin
          next_gen[l][s] = 1'b0;
          last_use[l][s] = null;
        end
        clear_lane(l);
        credit_reset_needed[l] = 1'b1;
        credit_reset_allowed[l] = 1'b1;
        flush_waiting[l] = 1'b0;
        credit_reset_cycle[l] = -1;
        retired[l] = 0;
        neighbor_stalls[l] = 0;
        segments_done[l] = 0;
        segments_err[l] = 0;
        local_stray[l] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        grant_mode[p] = GRANT_HIGH;
        grant[p] = 1'b0;
        grant_run[p] = 0;
        port_lock[p] = -1;
        port_flits[p] = 0;
        gap_run[p] = 0;
      end
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= max_errors)
        $display("BENCH FAIL %0t cycle %0d: %s", $realtime, cycle, message);
      if (errors == 2 * max_errors) begin
        $display("BENCH FAIL %0d errors, run stopped", errors);
        $finish;
      end
    endfunction

    // Link state that a core reset or flush of the lane discards
    function void clear_lane(int l);
      neighbor_valid[l] = 1'b0;
      neighbor_segment[l] = null;
      neighbor_chunk[l] = -1;
      neighbor_position[l] = 0;
      neighbor_extra_flit[l] = 1'b0;
      local_valid[l] = 1'b0;
      local_flit_stray[l] = 1'b0;
      next_hop_return[l].delete();
      next_hop_returned[l] = 0;
    endfunction

    // Values

    function logic [31:0] random_value();
      logic [31:0] value;
      int roll;
      value = rng.next32();
      value[30:23] = 8'(rng.range(110, 140));
      if (values == VALUES_SPECIAL) begin
        roll = rng.range(0, 99);
        if (roll < 8)
          value[30:23] = 8'd0;
        else if (roll < 11)
          value = {value[31], 8'hFF, 23'd0};
        else if (roll < 13)
          value = {value[31], 8'hFF, 1'b1, value[21:0]};
        else if (roll < 15)
          value = {value[31], 8'hFF, 1'b0, value[21:1], 1'b1};
        else if (roll < 20)
          value[30:23] = 8'(rng.range(250, 254));
        else if (roll < 25)
          value[30:23] = 8'(rng.range(1, 3));
        else if (roll < 28)
          value[30:0] = 31'd0;
      end
      return value;
    endfunction

    // Neighbor value of a matched key: often close to or the negation of the local one
    function logic [31:0] partner_value(logic [31:0] value);
      logic [31:0] other;
      case (rng.range(0, 5))
        0: other = {~value[31], value[30:0]};
        1: begin
          int bit_index;
          bit_index = rng.range(0, 6);
          other = value;
          other[31] = ~value[31];
          other[bit_index] = ~other[bit_index];
        end
        2: begin
          other = value;
          if (value[30:23] > 8'd30 && value[30:23] < 8'd250)
            other[30:23] = value[30:23] - 8'(rng.range(0, 26));
        end
        default: other = random_value();
      endcase
      return other;
    endfunction

    // Key-sorted pairs of both streams; match_pct of keys appear in both
    function void make_pairs(sre_tb_segment seg, int local_count, int neighbor_count, int match_pct, int match_count = -1);
      bit [31:0] key;
      int matched;
      seg.local_pairs.delete();
      seg.neighbor_pairs.delete();
      key = rng.next32() >> 3;
      matched = 0;
      if (seg.kind == KIND_BLOCKS) begin
        bit neighbor_first;
        neighbor_first = rng.chance(50);
        for (int i = 0; i < local_count + neighbor_count; i++) begin
          pair_t pair;
          bit to_neighbor;
          pair.key = key;
          pair.value = random_value();
          to_neighbor = neighbor_first ? (i < neighbor_count) : (i >= local_count);
          if (to_neighbor)
            seg.neighbor_pairs.push_back(pair);
          else
            seg.local_pairs.push_back(pair);
          key += 32'(rng.range(1, 4));
        end
        return;
      end
      while (seg.local_pairs.size() < local_count || seg.neighbor_pairs.size() < neighbor_count) begin
        pair_t pair;
        bit both;
        bit room_local;
        bit room_neighbor;
        pair.key = key;
        pair.value = random_value();
        room_local = seg.local_pairs.size() < local_count;
        room_neighbor = seg.neighbor_pairs.size() < neighbor_count;
        if (match_count >= 0) begin
          // exact match count spread over the stream
          int left_pairs;
          left_pairs = (local_count - seg.local_pairs.size() < neighbor_count - seg.neighbor_pairs.size())
                       ? local_count - seg.local_pairs.size() : neighbor_count - seg.neighbor_pairs.size();
          both = room_local && room_neighbor && matched < match_count
                 && (left_pairs <= match_count - matched || rng.range(1, left_pairs) <= match_count - matched);
        end else begin
          both = room_local && room_neighbor && seg.kind == KIND_OVERLAP && rng.chance(match_pct);
        end
        if (both) begin
          seg.local_pairs.push_back(pair);
          pair.value = partner_value(pair.value);
          seg.neighbor_pairs.push_back(pair);
          matched++;
        end else if (room_local && (!room_neighbor || rng.chance(50))) begin
          seg.local_pairs.push_back(pair);
        end else begin
          seg.neighbor_pairs.push_back(pair);
        end
        key += 32'(seg.kind == KIND_DISJOINT ? 1 : rng.range(1, 3));
      end
    endfunction

    // A segment on a lane, in local order; the caller may set faults before add_segment
    function sre_tb_segment new_segment(int l, kind_e kind, int local_count, int neighbor_count,
                                        int match_pct = 40, int match_count = -1, int number = -1);
      sre_tb_segment seg;
      seg = new();
      seg.lane = l;
      seg.kind = kind;
      seg.first_hop = kind == KIND_FIRST_HOP;
      seg.close = CLOSE_CLEAN;
      seg.index = next_index[l]++;
      if (number >= 0) begin
        seg.number = 4'(number);
      end else begin
        seg.number = 4'(next_number[l]);
        next_number[l] = (next_number[l] + 1) % SEGMENTS;
      end
      seg.gen = next_gen[l][seg.number];
      next_gen[l][seg.number] = !next_gen[l][seg.number];
      if (seg.first_hop)
        neighbor_count = 0;
      make_pairs(seg, local_count, neighbor_count, match_pct, match_count);
      return seg;
    endfunction

    function void add_segment(sre_tb_segment seg, bit local_err = 0, bit neighbor_err = 0, int bad_local_chunk = -1);
      int l;
      byte weight[$];
      l = seg.lane;
      sre_ref_stream::pack(seg.local_pairs, seg.number, seg.gen, seg.first_hop, local_err, seg.local_flits,
                           noise ? rng : null, cut_chunks[l] ? rng : null, cut_max[l], cut_min[l]);
      if (!seg.first_hop) begin
        sre_ref_stream::pack(seg.neighbor_pairs, seg.number, seg.gen, 1'b0, neighbor_err, seg.neighbor_flits,
                             noise ? rng : null, cut_chunks[l] ? rng : null, cut_max[l], cut_min[l]);
        sre_ref_stream::chunks_of(seg.neighbor_flits, seg.chunk_start, seg.chunk_length);
        foreach (seg.chunk_start[c])
          seg.chunk_sent.push_back(1'b0);
      end
      if (bad_local_chunk >= 0) begin
        int starts[$];
        int lengths[$];
        sre_ref_stream::chunks_of(seg.local_flits, starts, lengths);
        seg.local_flits[starts[bad_local_chunk]].side[SIDE_SEQ_LSB +: SEQ_W] = SEQ_W'(bad_local_chunk + 5);
      end
      begin
        flit_t local_clean[$];
        flit_t neighbor_clean[$];
        sre_ref_stream::pack(seg.local_pairs, seg.number, seg.gen, seg.first_hop, 1'b0, local_clean);
        sre_ref_stream::pack(seg.neighbor_pairs, seg.number, seg.gen, 1'b0, 1'b0, neighbor_clean);
        if (seg.first_hop)
          neighbor_clean.delete();
        sre_ref_merge::lane_result(local_clean, neighbor_clean, seg.number, seg.gen, seg.expected, seg.weight);
      end
      if (inject > 0 && seg.expected.size() > 0) begin
        // deliberate fault, to see the scoreboard fail
        inject--;
        seg.expected[0].data[32] ^= 1'b1;
      end
      if (local_err || neighbor_err || bad_local_chunk >= 0 || seg.bad_chunk >= 0 || seg.bad_body_chunk >= 0
          || seg.short_chunk >= 0 || seg.uncredited)
        seg.close = CLOSE_ERR;
      local_queue[l].push_back(seg);
      out_queue[l].push_back(seg);
      if (!seg.first_hop) begin
        neighbor_list[l].push_back(seg);
        sync_head(l, seg.number);
      end
    endfunction

    function bit links_quiet();
      for (int l = 0; l < LANES; l++)
        if (neighbor_valid[l] || local_valid[l] || neighbor_extra[l].size() > 0 || local_stray[l] > 0)
          return 1'b0;
      return 1'b1;
    endfunction

    // Work still to do on a lane
    function int pending(int l);
      return out_queue[l].size();
    endfunction

    function int pending_all();
      int total;
      total = 0;
      for (int l = 0; l < LANES; l++)
        total += out_queue[l].size() + neighbor_list[l].size() + local_queue[l].size();
      return total;
    endfunction

    // Head of the neighbor's streams on one segment number
    function sre_tb_segment head_of(int l, bit [3:0] number);
      for (int i = 0; i < neighbor_list[l].size(); i++)
        if (neighbor_list[l][i].number == number && !neighbor_list[l][i].neighbor_done)
          return neighbor_list[l][i];
      return null;
    endfunction

    function void sync_head(int l, bit [3:0] number);
      sre_tb_segment head;
      head = head_of(l, number);
      if (head != null)
        if (!head.lost)
          credit[l].start(number, head.gen);
    endfunction

    // Core reset: every segment that is not complete is lost
    function void core_reset();
      for (int l = 0; l < LANES; l++) begin
        segments_done[l] = 0;
        segments_err[l] = 0;
        for (int i = 0; i < out_queue[l].size(); i++) begin
          out_queue[l][i].lost = 1'b1;
        end
        for (int i = 0; i < neighbor_list[l].size(); i++)
          neighbor_list[l][i].lost = 1'b1;
        out_queue[l].delete();
        local_queue[l].delete();
        local_valid[l] = 1'b0;
        local_flit_stray[l] = 1'b0;
        next_hop_return[l].delete();
        next_hop_returned[l] = 0;
        credit_reset_needed[l] = 1'b1;
        credit_reset_allowed[l] = 1'b1;
        flush_waiting[l] = 1'b0;
        credit_reset_cycle[l] = -1;
      end
      for (int p = 0; p < PORTS; p++) begin
        port_lock[p] = -1;
        gap_run[p] = 0;
      end
    endfunction

    // Flush of one lane: its open segments end without output, except that the oldest may still
    // send what it made before the flush and, if that leaves a result chunk open, its err flit
    function void flush_lane(int l);
      sre_tb_segment keep[$];
      for (int i = 0; i < out_queue[l].size(); i++) begin
        if (i == 0 && out_queue[l][i].open_cycle >= 0) begin
          out_queue[l][i].lost = 1'b1;
          out_queue[l][i].flushed = 1'b1;
          keep.push_back(out_queue[l][i]);
        end else if (out_queue[l][i].open_cycle >= 0) begin
          out_queue[l][i].lost = 1'b1;
        end else begin
          keep.push_back(out_queue[l][i]);
        end
      end
      out_queue[l] = keep;
      for (int i = 0; i < neighbor_list[l].size(); i++)
        if (neighbor_list[l][i].open_cycle >= 0)
          neighbor_list[l][i].lost = 1'b1;
      keep.delete();
      for (int i = 0; i < local_queue[l].size(); i++)
        if (!local_queue[l][i].lost)
          keep.push_back(local_queue[l][i]);
      local_queue[l] = keep;
      // grants may still come until the flush acts; its credit reset ends them
      flush_waiting[l] = 1'b1;
      credit_reset_allowed[l] = 1'b1;
    endfunction

    // Once the flush has acted and its output has left: the flushed segment must have closed
    // any result chunk that it started
    function void flush_settled(int l);
      sre_tb_segment seg;
      if (out_queue[l].size() == 0 || !out_queue[l][0].flushed)
        return;
      seg = out_queue[l][0];
      if (seg.out_position % CHUNK_FLITS != 0)
        fail($sformatf("lane %0d segment %0d: result chunk left open by a flush after %0d flits", l, seg.index,
                       seg.out_position));
      void'(out_queue[l].pop_front());
    endfunction

    // Sampled at a rising edge of clk, before it takes effect

    function void sample_neighbor(int l, bit ready);
      flit_t flit;
      sre_tb_segment seg;
      if (!neighbor_valid[l])
        return;
      if (!ready) begin
        neighbor_stalls[l]++;
        return;
      end
      neighbor_valid[l] = 1'b0;
      flit = neighbor_flit[l];
      if (neighbor_extra_flit[l]) begin
        neighbor_extra_flit[l] = 1'b0;
        return;
      end
      seg = neighbor_segment[l];
      if (side_sop(flit.side))
        seg.chunks_taken++;
      neighbor_position[l]++;
      // a chunk cut short ends without eop, and the next chunk's header follows at once
      if (neighbor_chunk[l] == seg.short_chunk
          && neighbor_position[l] == seg.chunk_start[neighbor_chunk[l]] + seg.short_length) begin
        seg.chunk_sent[neighbor_chunk[l]] = 1'b1;
        seg.short_chunk = -1;
        neighbor_segment[l] = null;
        neighbor_chunk[l] = -1;
        return;
      end
      if (neighbor_position[l] == seg.chunk_start[neighbor_chunk[l]] + seg.chunk_length[neighbor_chunk[l]]) begin
        seg.chunk_sent[neighbor_chunk[l]] = 1'b1;
        if (side_eos(flit.side)) begin
          seg.eos_cycle = cycle;
          credit[l].eos_sent(seg.number, cycle);
        end
        neighbor_segment[l] = null;
        neighbor_chunk[l] = -1;
        if (all_sent(seg)) begin
          seg.neighbor_done = 1'b1;
          seg.neighbor_done_cycle = cycle;
          finish_neighbor(l, seg);
        end
      end
    endfunction

    function bit all_sent(sre_tb_segment seg);
      foreach (seg.chunk_sent[c])
        if (!seg.chunk_sent[c])
          return 1'b0;
      return 1'b1;
    endfunction

    function void finish_neighbor(int l, sre_tb_segment seg);
      for (int i = 0; i < neighbor_list[l].size(); i++)
        if (neighbor_list[l][i] == seg) begin
          neighbor_list[l].delete(i);
          break;
        end
      if (!seg.lost) begin
        credit[l].finish(seg.number);
        sync_head(l, seg.number);
      end
    endfunction

    function void sample_local(int l, bit ready);
      sre_tb_segment seg;
      if (!local_valid[l] || !ready)
        return;
      local_valid[l] = 1'b0;
      if (local_flit_stray[l]) begin
        local_flit_stray[l] = 1'b0;
        return;
      end
      seg = local_queue[l][0];
      if (seg.local_position == 0) begin
        seg.open_cycle = cycle;
        seg.next_hop_open = cycle + next_hop_open_delay[l];
      end
      seg.local_position++;
      if (seg.local_position == seg.local_flits.size()) begin
        seg.local_done_cycle = cycle;
        void'(local_queue[l].pop_front());
      end
    endfunction

    // Segment on the lane that a grant may name
    // A number may have an old use whose eos has arrived and a new one with the same generation
    function sre_tb_segment granted_segment(int l, bit [3:0] number, bit gen);
      sre_tb_segment found;
      found = null;
      for (int i = 0; i < recent[l].size(); i++)
        if (recent[l][i].number == number && recent[l][i].gen == gen)
          found = recent[l][i];
      for (int i = 0; i < out_queue[l].size(); i++)
        if (out_queue[l][i].number == number && out_queue[l][i].gen == gen && out_queue[l][i].open_cycle >= 0) begin
          if (out_queue[l][i].eos_cycle < 0)
            return out_queue[l][i];
          found = out_queue[l][i];
        end
      return found;
    endfunction

    function void sample_credit(int l, bit reset, bit [3:0] number, bit gen, int seq);
      sre_tb_segment seg;
      int outstanding;
      if (reset) begin
        if (!credit_reset_allowed[l])
          fail($sformatf("lane %0d: credit reset with no core reset or flush", l));
        if (number != 0 || gen != 0 || seq != 0)
          fail($sformatf("lane %0d: credit reset with fields set", l));
        credit_reset_needed[l] = 1'b0;
        flush_waiting[l] = 1'b0;
        credit_reset_cycle[l] = cycle;
        credit[l].credit_reset();
        // a started chunk is abandoned; one of a segment still live goes again from its start
        if (neighbor_segment[l] != null) begin
          if (!neighbor_extra_flit[l])
            neighbor_valid[l] = 1'b0;
          neighbor_segment[l].chunk_sent[neighbor_chunk[l]] = 1'b0;
          neighbor_segment[l] = null;
          neighbor_chunk[l] = -1;
        end
        begin
          sre_tb_segment keep[$];
          for (int i = 0; i < neighbor_list[l].size(); i++)
            if (!neighbor_list[l][i].lost)
              keep.push_back(neighbor_list[l][i]);
          neighbor_list[l] = keep;
        end
        for (int s = 0; s < SEGMENTS; s++)
          sync_head(l, 4'(s));
        return;
      end

      if (!flush_waiting[l])
        credit_reset_allowed[l] = 1'b0;
      if (credit_reset_needed[l])
        fail($sformatf("lane %0d: grant for segment %0d before the credit reset", l, number));
      else if (credit_reset_cycle[l] >= 0 && cycle - credit_reset_cycle[l] < 32)
        fail($sformatf("lane %0d: grant %0d cycles after its credit reset", l, cycle - credit_reset_cycle[l]));
      seg = granted_segment(l, number, gen);
      if (seg == null) begin
        fail($sformatf("lane %0d: grant for segment %0d gen %0d seq %0d, which is not open", l, number, gen, seq));
      end else begin
        if (seg.first_hop)
          fail($sformatf("lane %0d: grant for first-hop segment %0d", l, number));
        if (seg.eos_cycle >= 0 && cycle - seg.eos_cycle > 24)
          fail($sformatf("lane %0d: grant for segment %0d %0d cycles after its last chunk", l, number,
                         cycle - seg.eos_cycle));
        if (seq > seg.limit_seen)
          seg.limit_seen = seq;
        else
          seg.repeated_grants++;
        // An errored segment grants one chunk further per chunk that it drops or discards, so
        // the bound of a healthy one holds for it too
        if (seq + 1 > seg.chunks_taken + credit_bound(l))
          fail($sformatf("lane %0d: grant up to seq %0d of segment %0d with %0d chunks taken and %0d credits",
                         l, seq, number, seg.chunks_taken, credit_bound(l)));
      end

      // every outstanding grant of a healthy segment holds a slot
      outstanding = 0;
      for (int i = 0; i < out_queue[l].size(); i++) begin
        sre_tb_segment open;
        open = out_queue[l][i];
        if (open.close == CLOSE_CLEAN && open.eos_cycle < 0 && open.limit_seen + 1 > open.chunks_taken)
          outstanding += open.limit_seen + 1 - open.chunks_taken;
      end
      if (outstanding > SLOTS)
        fail($sformatf("lane %0d: %0d chunks granted ahead, more than the slots", l, outstanding));
      credit[l].grant(number, gen, seq, cycle);
    endfunction

    // Chunks a segment may be granted ahead. A write of CONFIG applies at once, but grants
    // chosen before the lane took it may still leave for a few cycles after its acknowledge.
    function int credit_bound(int l);
      int bound;
      bound = effective_credits(credits_config[l]);
      if (cycle <= credits_settle[l] && effective_credits(credits_before[l]) > bound)
        bound = effective_credits(credits_before[l]);
      return bound;
    endfunction

    function int effective_credits(int value);
      if (value == 0)
        return 1;
      if (value > 16)
        return 16;
      return value;
    endfunction

    // A result flit leaves on port p
    function void sample_egress(int p, int l, flit_t flit);
      sre_tb_segment seg;
      port_flits[p]++;
      if (l >= LANES) begin
        fail($sformatf("port %0d: flit from lane %0d", p, l));
        return;
      end
      if (port_of_lane[l] != p)
        fail($sformatf("port %0d: flit from lane %0d, whose next hop is port %0d", p, l, port_of_lane[l]));

      // chunk atomicity
      if (port_lock[p] < 0) begin
        if (!side_sop(flit.side))
          fail($sformatf("port %0d: flit without sop between chunks (lane %0d)", p, l));
        port_lock[p] = l;
      end else if (port_lock[p] != l) begin
        fail($sformatf("port %0d: lane %0d flit inside a chunk of lane %0d", p, l, port_lock[p]));
      end
      if (side_eop(flit.side))
        port_lock[p] = -1;

      if (out_queue[l].size() == 0) begin
        fail($sformatf("lane %0d: result flit with no segment expected (side %07h)", l, flit.side));
        return;
      end
      seg = out_queue[l][0];
      if (seg.out_first_cycle < 0)
        seg.out_first_cycle = cycle;
      check_result(seg, flit);
      if (side_eop(flit.side) && !side_eos(flit.side))
        next_hop_return[l].push_back(cycle + next_hop_delay[l]);
      if (seg.done && seg.flush_cut) begin
        void'(out_queue[l].pop_front());
      end else if (seg.done) begin
        void'(out_queue[l].pop_front());
        recent[l].push_back(seg);
        if (recent[l].size() > 8)
          void'(recent[l].pop_front());
        next_hop_return[l].delete();
        next_hop_returned[l] = 0;
        segments_done[l]++;
        if (seg.closed_err)
          segments_err[l]++;
        if (seg.kind != KIND_OVERLAP && !seg.closed_err) begin
          unmatched_flits[l] += seg.expected.size();
          unmatched_cycles[l] += seg.done_cycle - seg.out_first_cycle + 1;
        end
        if (segment_stats)
          $display("SEGMENT lane %0d index %0d kind %s pairs %0d+%0d result %0d open %0d first out %0d done %0d rate %0.3f",
                   l, seg.index, seg.kind.name(), seg.local_pairs.size(), seg.neighbor_pairs.size(),
                   seg.expected.size(), seg.open_cycle, seg.out_first_cycle, seg.done_cycle,
                   real'(seg.local_pairs.size() + seg.neighbor_pairs.size())
                   / real'(seg.done_cycle - seg.out_first_cycle + 1));
      end
    endfunction

    function void check_result(sre_tb_segment seg, flit_t flit);
      int position;
      bit terminator;
      string where;
      position = seg.out_position;
      where = $sformatf("lane %0d segment %0d (number %0d gen %0d) flit %0d", seg.lane, seg.index, seg.number,
                        seg.gen, position);
      terminator = side_err(flit.side) && side_eos(flit.side) && side_pairs(flit.side) == 0
                   && (seg.close != CLOSE_CLEAN || seg.flushed);
      if (terminator && seg.flushed) begin
        // a flush ends only a chunk under way, with one flit
        if (!side_eop(flit.side) || side_sop(flit.side) || position % CHUNK_FLITS == 0)
          fail({where, $sformatf(": flush close flit %07h at chunk flit %0d", flit.side, position % CHUNK_FLITS)});
        seg.done = 1'b1;
        seg.flush_cut = 1'b1;
        seg.done_cycle = cycle;
        return;
      end
      if (terminator) begin
        // the stream is cut: the running chunk ends, or a one-flit chunk follows the last whole one
        bit chunk_start;
        chunk_start = position % CHUNK_FLITS == 0;
        if (!side_eop(flit.side))
          fail({where, ": err flit without eop"});
        if (side_sop(flit.side) != chunk_start)
          fail({where, $sformatf(": err flit sop %0d at chunk flit %0d", side_sop(flit.side),
                                 position % CHUNK_FLITS)});
        if (side_sop(flit.side) && !header_ok(seg, flit, position / CHUNK_FLITS))
          fail({where, $sformatf(": err chunk header %07h", flit.side)});
        seg.done = 1'b1;
        seg.closed_err = 1'b1;
        seg.done_cycle = cycle;
        return;
      end
      if (position >= seg.expected.size()) begin
        fail({where, $sformatf(": flit beyond the %0d expected (side %07h)", seg.expected.size(), flit.side)});
        seg.done = 1'b1;
        seg.done_cycle = cycle;
        return;
      end
      begin
        flit_t want;
        int pairs;
        want = seg.expected[position];
        if (seg.close != CLOSE_CLEAN && side_eos(want.side) && side_eos(flit.side) !== 1'b1
            && side_pairs(want.side) == PAIRS_PER_FLIT) begin
          // a cut stream may send its last whole flit before the err flit
          want.side[SIDE_EOS] = 1'b0;
          want.side[SIDE_EOP] = position % CHUNK_FLITS == CHUNK_FLITS - 1;
        end
        pairs = side_pairs(want.side);
        if (side_sop(flit.side) !== side_sop(want.side) || side_eop(flit.side) !== side_eop(want.side)
            || side_eos(flit.side) !== side_eos(want.side) || side_pairs(flit.side) !== pairs)
          fail({where, $sformatf(": side %07h, expected %07h", flit.side, want.side)});
        else if (side_sop(want.side) && !header_ok(seg, flit, side_seq(want.side)))
          fail({where, $sformatf(": header %07h, expected %07h", flit.side, want.side)});
        else if (side_eos(want.side) && side_err(flit.side) !== 1'b0 && seg.close == CLOSE_CLEAN)
          fail({where, ": err set on a clean stream"});
        for (int i = 0; i < pairs; i++)
          if (flit.data[64*i +: 64] !== want.data[64*i +: 64]) begin
            fail({where, $sformatf(": pair %0d is %016h, expected %016h", i, flit.data[64*i +: 64],
                                   want.data[64*i +: 64])});
            break;
          end
        for (int i = 0; i < pairs; i++)
          retired[seg.lane] += seg.weight.size() > 4 * position + i ? seg.weight[4 * position + i] : 0;
        seg.out_position++;
        if (side_eos(want.side)) begin
          if (seg.close == CLOSE_ERR && side_err(flit.side) !== 1'b1)
            fail({where, ": stream ended without err"});
          seg.closed_err = side_err(flit.side) === 1'b1;
          seg.done = 1'b1;
          seg.done_cycle = cycle;
        end
      end
    endfunction

    function bit header_ok(sre_tb_segment seg, flit_t flit, int seq);
      return side_seg(flit.side) == seg.number && side_gen(flit.side) == seg.gen && side_seq(flit.side) == seq
             && side_first_hop(flit.side) == 1'b0;
    endfunction

    // Gaps inside a chunk whose inputs have all arrived
    function void sample_gap(int p, bit valid);
      int l;
      sre_tb_segment seg;
      l = port_lock[p];
      if (l < 0 || valid || grant_mode[p] != GRANT_HIGH) begin
        gap_run[p] = 0;
        return;
      end
      if (out_queue[l].size() == 0) begin
        gap_run[p] = 0;
        return;
      end
      seg = out_queue[l][0];
      if (!seg.gap_check || seg.local_done_cycle < 0 || (!seg.first_hop && seg.neighbor_done_cycle < 0)
          || cycle < seg.local_done_cycle + 12 || cycle < seg.neighbor_done_cycle + 12) begin
        gap_run[p] = 0;
        return;
      end
      gap_run[p]++;
      if (gap_run[p] > gap_max)
        gap_max = gap_run[p];
    endfunction

    function void sample_next_hop(int l);
      while (next_hop_return[l].size() > 0 && next_hop_return[l][0] <= cycle) begin
        void'(next_hop_return[l].pop_front());
        next_hop_returned[l]++;
      end
    endfunction

    // Driven after the edge

    function void drive_neighbor(int l);
      sre_tb_segment seg;
      if (neighbor_valid[l])
        return;
      seg = neighbor_segment[l];

      // rest of a started chunk
      if (seg != null) begin
        if (neighbor_gap_pct[l] > 0 && rng.chance(neighbor_gap_pct[l] / 2))
          return;
        offer_neighbor(l, seg.neighbor_flits[neighbor_position[l]]);
        return;
      end

      if (neighbor_extra[l].size() > 0) begin
        neighbor_flit[l] = neighbor_extra[l].pop_front();
        neighbor_valid[l] = 1'b1;
        neighbor_extra_flit[l] = 1'b1;
        neighbor_offer_cycle[l] = cycle;
        return;
      end
      if (neighbor_gap_pct[l] > 0 && rng.chance(neighbor_gap_pct[l]))
        return;
      choose_chunk(l);
    endfunction

    function void choose_chunk(int l);
      sre_tb_segment candidate_segment[$];
      int candidate_chunk[$];
      int pick;
      bit [SEGMENTS-1:0] seen;
      seen = '0;
      for (int i = 0; i < neighbor_list[l].size(); i++) begin
        sre_tb_segment seg;
        seg = neighbor_list[l][i];
        if (seen[seg.number])
          continue;
        seen[seg.number] = 1'b1;
        if (seg.hold_neighbor || seg.neighbor_done)
          continue;
        if (seg.uncredited && seg.chunks_started > 0 && !seg.lost) begin
          // one chunk past the limit, once
          int beyond;
          beyond = credit[l].limit[seg.number] + 1;
          if (beyond < seg.chunk_start.size() && !seg.chunk_sent[beyond] && beyond > 0) begin
            seg.uncredited = 1'b0;
            start_chunk(l, seg, beyond);
            return;
          end
        end
        foreach (seg.chunk_sent[c])
          if (!seg.chunk_sent[c] && credit[l].allows(seg.number, seg.gen, c)
              && (seg.neighbor_cap < 0 || c < seg.neighbor_cap) && (seg.lead_chunk < 0 || c == seg.lead_chunk)) begin
            candidate_segment.push_back(seg);
            candidate_chunk.push_back(c);
            if (!rng.chance(reorder_pct[l]))
              break;
          end
      end
      if (candidate_segment.size() == 0)
        return;
      pick = rng.chance(reorder_pct[l]) ? rng.range(0, candidate_segment.size() - 1) : 0;
      start_chunk(l, candidate_segment[pick], candidate_chunk[pick]);
    endfunction

    function void start_chunk(int l, sre_tb_segment seg, int c);
      neighbor_segment[l] = seg;
      neighbor_chunk[l] = c;
      neighbor_position[l] = seg.chunk_start[c];
      seg.chunks_started++;
      seg.chunk_sent[c] = 1'b0;
      offer_neighbor(l, seg.neighbor_flits[neighbor_position[l]]);
    endfunction

    function void offer_neighbor(int l, flit_t flit);
      sre_tb_segment seg;
      seg = neighbor_segment[l];
      if (side_sop(flit.side) && neighbor_chunk[l] == seg.bad_chunk) begin
        flit.side[SIDE_PAIRS_LSB +: 3] = 3'd7;
        seg.bad_chunk = -1;
      end
      // a short flit inside the chunk, after its header was taken
      if (neighbor_chunk[l] == seg.bad_body_chunk && neighbor_position[l] == seg.chunk_start[neighbor_chunk[l]] + 1) begin
        flit.side[SIDE_PAIRS_LSB +: 3] = 3'd2;
        seg.bad_body_chunk = -1;
      end
      neighbor_flit[l] = flit;
      neighbor_valid[l] = 1'b1;
      neighbor_offer_cycle[l] = cycle;
    endfunction

    function bit reusable(sre_tb_segment previous);
      if (!previous.done || cycle < previous.done_cycle + 16)
        return 1'b0;
      if (!previous.first_hop && (!previous.neighbor_done || cycle < previous.neighbor_done_cycle + 16))
        return 1'b0;
      return 1'b1;
    endfunction

    function void drive_local(int l);
      sre_tb_segment seg;
      if (local_valid[l])
        return;
      if (local_stray[l] > 0 && (local_queue[l].size() == 0 || local_queue[l][0].local_position == 0)) begin
        flit_t flit;
        local_stray[l]--;
        flit.data = sre_ref_stream::fill_data(rng);
        flit.side = make_side(1'b0, 4'd3, 1'b0, 12'd0, 1'b0, 1'b0, 1'b1, 1'b1, 3'd4);
        local_flit[l] = flit;
        local_valid[l] = 1'b1;
        local_flit_stray[l] = 1'b1;
        local_offer_cycle[l] = cycle;
        return;
      end
      if (local_queue[l].size() == 0)
        return;
      seg = local_queue[l][0];
      if (seg.local_position == 0) begin
        sre_tb_segment previous;
        if (seg.hold_local)
          return;
        // the sender may wait until a number's last use has closed on both links
        previous = last_use[l][seg.number];
        if (previous != null && reuse_wait[l])
          if (previous != seg && !previous.lost && !reusable(previous))
            return;
        last_use[l][seg.number] = seg;
      end
      if (seg.local_cap >= 0 && seg.local_position >= seg.local_cap)
        return;
      if (local_gap_pct[l] > 0 && rng.chance(local_gap_pct[l]))
        return;
      local_flit[l] = seg.local_flits[seg.local_position];
      local_valid[l] = 1'b1;
      local_offer_cycle[l] = cycle;
    endfunction

    // Grant of port p for the flit it offers now
    function bit next_hop_covers(int l, logic [SIDE_W-1:0] side);
      sre_tb_segment seg;
      if (l >= LANES || out_queue[l].size() == 0)
        return 1'b1;
      seg = out_queue[l][0];
      if (side_seg(side) != seg.number || side_gen(side) != seg.gen)
        return 1'b1;
      if (seg.next_hop_open < 0 || cycle < seg.next_hop_open)
        return 1'b0;
      return side_seq(side) <= next_hop_window[l] - 1 + next_hop_returned[l];
    endfunction

    function void drive_grant(int p, bit valid, logic [SIDE_W-1:0] side, int l);
      bit allowed;
      allowed = !(valid && side_sop(side)) || next_hop_covers(l, side);
      case (grant_mode[p])
        GRANT_HIGH: grant[p] = allowed;
        GRANT_RANDOM: grant[p] = allowed && rng.chance(grant_pct);
        GRANT_BURSTS: begin
          // long pauses that fill the lane's egress buffer, then short bursts
          if (grant_run[p] == 0)
            grant_run[p] = rng.chance(50) ? -rng.range(20, 120) : rng.range(1, 12);
          grant[p] = allowed && grant_run[p] > 0;
          grant_run[p] += grant_run[p] > 0 ? -1 : 1;
        end
        default: grant[p] = 1'b0;
      endcase
      if (grant_mode[p] == GRANT_HIGH && !allowed)
        sop_blocked++;
    endfunction

  endclass

endpackage
