// Reference model of a lane's streams, results and neighbor credits
package sre_ref_pkg;

  import sre_pkg::*;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam int CHUNK_PAIRS = PAIRS_PER_FLIT * CHUNK_FLITS;

  typedef struct packed {
    logic [31:0] value;
    logic [31:0] key;
  } pair_t;

  typedef struct packed {
    logic [SIDE_W-1:0] side;
    logic [DATA_W-1:0] data;
  } flit_t;

  // FP32 addition, round to nearest even, subnormals kept
  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    bit sign_a;
    bit sign_b;
    int exp_a;
    int exp_b;
    bit [26:0] sig_a;
    bit [26:0] sig_b;
    bit [26:0] swap_sig;
    bit [27:0] sum;
    bit [24:0] mant;
    int shift;
    bit sticky;
    bit round_up;
    bit [7:0] exp_field;

    sign_a = a[31];
    sign_b = b[31];
    exp_a = int'(a[30:23]);
    exp_b = int'(b[30:23]);

    // NaN and infinity
    if ((exp_a == 255 && a[22:0] != 0) || (exp_b == 255 && b[22:0] != 0))
      return QUIET_NAN;
    if (exp_a == 255 && exp_b == 255)
      return (sign_a == sign_b) ? a : QUIET_NAN;
    if (exp_a == 255)
      return a;
    if (exp_b == 255)
      return b;

    // significands with guard, round and sticky bits
    sig_a = {exp_a != 0, a[22:0], 3'b000};
    sig_b = {exp_b != 0, b[22:0], 3'b000};
    if (exp_a == 0)
      exp_a = 1;
    if (exp_b == 0)
      exp_b = 1;

    // larger magnitude first
    if (exp_b > exp_a || (exp_b == exp_a && sig_b > sig_a)) begin
      swap_sig = sig_a;
      sig_a = sig_b;
      sig_b = swap_sig;
      shift = exp_a;
      exp_a = exp_b;
      exp_b = shift;
      sticky = sign_a;
      sign_a = sign_b;
      sign_b = sticky;
    end

    // align the smaller operand
    shift = exp_a - exp_b;
    if (shift >= 27) begin
      sig_b = {26'b0, sig_b != 0};
    end else if (shift > 0) begin
      sticky = (sig_b & ((27'd1 << shift) - 27'd1)) != 0;
      sig_b = (sig_b >> shift) | {26'b0, sticky};
    end

    if (sign_a == sign_b) begin
      sum = {1'b0, sig_a} + {1'b0, sig_b};
      if (sum[27]) begin
        sum = {1'b0, sum[27:1]} | {27'b0, sum[0]};
        exp_a++;
      end
    end else begin
      sum = {1'b0, sig_a} - {1'b0, sig_b};
      // exact cancellation gives +0 under round to nearest
      if (sum == 0)
        return 32'h0000_0000;
      while (!sum[26] && exp_a > 1) begin
        sum = sum << 1;
        exp_a--;
      end
    end

    // round to nearest even
    round_up = sum[2] && (sum[1] || sum[0] || sum[3]);
    mant = {1'b0, sum[26:3]} + {24'b0, round_up};
    if (mant[24]) begin
      mant = mant >> 1;
      exp_a++;
    end
    if (exp_a >= 255)
      return {sign_a, 8'hFF, 23'b0};

    // no hidden bit left means a subnormal result
    exp_field = mant[23] ? 8'(exp_a) : 8'd0;
    return {sign_a, exp_field, mant[22:0]};
  endfunction

  // Sideband fields
  function automatic logic [SIDE_W-1:0] make_side(bit sop, bit [3:0] seg, bit gen, bit [SEQ_W-1:0] seq,
                                                  bit first_hop, bit err, bit eop, bit eos, bit [2:0] pairs);
    logic [SIDE_W-1:0] side;
    side = '0;
    side[SIDE_SOP] = sop;
    side[SIDE_SEG_LSB +: 4] = seg;
    side[SIDE_GEN] = gen;
    side[SIDE_SEQ_LSB +: SEQ_W] = seq;
    side[SIDE_FIRST_HOP] = first_hop;
    side[SIDE_ERR] = err;
    side[SIDE_EOP] = eop;
    side[SIDE_EOS] = eos;
    side[SIDE_PAIRS_LSB +: 3] = pairs;
    return side;
  endfunction

  function automatic bit side_sop(logic [SIDE_W-1:0] side);
    return side[SIDE_SOP];
  endfunction

  function automatic bit [3:0] side_seg(logic [SIDE_W-1:0] side);
    return side[SIDE_SEG_LSB +: 4];
  endfunction

  function automatic bit side_gen(logic [SIDE_W-1:0] side);
    return side[SIDE_GEN];
  endfunction

  function automatic int side_seq(logic [SIDE_W-1:0] side);
    return int'(side[SIDE_SEQ_LSB +: SEQ_W]);
  endfunction

  function automatic bit side_first_hop(logic [SIDE_W-1:0] side);
    return side[SIDE_FIRST_HOP];
  endfunction

  function automatic bit side_err(logic [SIDE_W-1:0] side);
    return side[SIDE_ERR];
  endfunction

  function automatic bit side_eop(logic [SIDE_W-1:0] side);
    return side[SIDE_EOP];
  endfunction

  function automatic bit side_eos(logic [SIDE_W-1:0] side);
    return side[SIDE_EOS];
  endfunction

  function automatic int side_pairs(logic [SIDE_W-1:0] side);
    return int'(side[SIDE_PAIRS_LSB +: 3]);
  endfunction

  function automatic pair_t flit_pair(flit_t flit, int index);
    return flit.data[64*index +: 64];
  endfunction

  // Deterministic generator, the same in every simulator
  class sre_ref_rng;
    bit [63:0] state;

    function new(bit [63:0] seed = 64'd1);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    endfunction

    function bit [63:0] next64();
      bit [63:0] z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function bit [31:0] next32();
      bit [63:0] z;
      z = next64();
      return z[63:32];
    endfunction

    // uniform in lo..hi
    function int range(int lo, int hi);
      bit [63:0] span;
      if (hi <= lo)
        return lo;
      span = 64'(hi - lo + 1);
      return lo + int'(next64() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Streams on a link: chunks of 64 pairs, sideband on the first and last flits
  class sre_ref_stream;

    // Flits of one stream. Fields with no meaning are filled from fill, if given.
    // With cut given, a chunk ahead of the last is cut_min to cut_max whole flits long, drawn from cut.
    static function void pack(input pair_t pairs[$], input bit [3:0] seg, input bit gen, input bit first_hop,
                              input bit err, ref flit_t flits[$], input sre_ref_rng fill = null,
                              input sre_ref_rng cut = null, input int cut_max = CHUNK_FLITS,
                              input int cut_min = 1);
      int count;
      int chunks;
      int bounds[$];
      count = pairs.size();
      flits.delete();
      if (count == 0) begin
        flit_t empty;
        empty.data = fill_data(fill);
        empty.side = make_side(1'b1, seg, gen, '0, first_hop, err, 1'b1, 1'b1, 3'd0);
        flits.push_back(empty);
        return;
      end
      // chunk bounds in pairs
      bounds.push_back(0);
      while (bounds[bounds.size() - 1] < count) begin
        int size;
        size = (cut != null) ? PAIRS_PER_FLIT * cut.range(cut_min, cut_max) : CHUNK_PAIRS;
        bounds.push_back((bounds[bounds.size() - 1] + size < count) ? bounds[bounds.size() - 1] + size : count);
      end
      chunks = bounds.size() - 1;
      for (int c = 0; c < chunks; c++) begin
        int first;
        int last;
        int flit_count;
        first = bounds[c];
        last = bounds[c + 1];
        flit_count = (last - first + PAIRS_PER_FLIT - 1) / PAIRS_PER_FLIT;
        for (int f = 0; f < flit_count; f++) begin
          flit_t flit;
          int base;
          int valid;
          bit sop;
          bit eop;
          bit eos;
          base = first + f * PAIRS_PER_FLIT;
          valid = (last - base < PAIRS_PER_FLIT) ? last - base : PAIRS_PER_FLIT;
          flit.data = fill_data(fill);
          for (int i = 0; i < valid; i++)
            flit.data[64*i +: 64] = pairs[base + i];
          sop = (f == 0);
          eop = (f == flit_count - 1);
          eos = eop && (c == chunks - 1);
          if (sop)
            flit.side = make_side(1'b1, seg, gen, SEQ_W'(c), first_hop, eos && err, eop, eos, 3'(valid));
          else
            flit.side = make_side(1'b0, '0, 1'b0, '0, 1'b0, eos && err, eop, eos, 3'(valid));
          if (fill != null && !sop) begin
            // header fields of a non-first flit carry no meaning
            bit [31:0] noise;
            noise = fill.next32();
            flit.side[SIDE_SEG_LSB +: 4] = noise[3:0];
            flit.side[SIDE_GEN] = noise[4];
            flit.side[SIDE_SEQ_LSB +: SEQ_W] = noise[16:5];
            flit.side[SIDE_FIRST_HOP] = noise[17];
          end
          if (fill != null && !eos)
            flit.side[SIDE_ERR] = fill.chance(50);
          flits.push_back(flit);
        end
      end
    endfunction

    static function logic [DATA_W-1:0] fill_data(sre_ref_rng fill);
      logic [DATA_W-1:0] data;
      data = '0;
      if (fill != null)
        for (int w = 0; w < DATA_W / 64; w++)
          data[64*w +: 64] = fill.next64();
      return data;
    endfunction

    // Cut a stream's flits into its chunks, in sequence order
    static function void chunks_of(input flit_t flits[$], ref int starts[$], ref int lengths[$]);
      starts.delete();
      lengths.delete();
      foreach (flits[i]) begin
        if (side_sop(flits[i].side)) begin
          starts.push_back(i);
          lengths.push_back(0);
        end
        lengths[lengths.size() - 1]++;
      end
    endfunction

    // Pairs of a well-formed stream
    static function void unpack(input flit_t flits[$], ref pair_t pairs[$]);
      pairs.delete();
      foreach (flits[i])
        for (int p = 0; p < side_pairs(flits[i].side) && p < PAIRS_PER_FLIT; p++)
          pairs.push_back(flit_pair(flits[i], p));
    endfunction
  endclass

  // Merge of two key-sorted streams; equal keys are summed
  class sre_ref_merge;

    // weight[i] is the number of input pairs that result pair i retires
    static function void merge(input pair_t local_pairs[$], input pair_t neighbor_pairs[$],
                               ref pair_t result[$], ref byte weight[$]);
      int i;
      int j;
      result.delete();
      weight.delete();
      i = 0;
      j = 0;
      while (i < local_pairs.size() || j < neighbor_pairs.size()) begin
        if (j >= neighbor_pairs.size()
            || (i < local_pairs.size() && local_pairs[i].key < neighbor_pairs[j].key)) begin
          result.push_back(local_pairs[i]);
          weight.push_back(1);
          i++;
        end else if (i >= local_pairs.size() || neighbor_pairs[j].key < local_pairs[i].key) begin
          result.push_back(neighbor_pairs[j]);
          weight.push_back(1);
          j++;
        end else begin
          pair_t sum;
          sum.key = local_pairs[i].key;
          sum.value = fp32_add(local_pairs[i].value, neighbor_pairs[j].value);
          result.push_back(sum);
          weight.push_back(2);
          i++;
          j++;
        end
      end
    endfunction

    // Result stream of a lane from the flits that it took on both links
    static function void lane_result(input flit_t local_flits[$], input flit_t neighbor_flits[$],
                                     input bit [3:0] seg, input bit gen, ref flit_t result[$],
                                     ref byte weight[$]);
      pair_t local_pairs[$];
      pair_t neighbor_pairs[$];
      pair_t merged[$];
      sre_ref_stream::unpack(local_flits, local_pairs);
      sre_ref_stream::unpack(neighbor_flits, neighbor_pairs);
      merge(local_pairs, neighbor_pairs, merged, weight);
      sre_ref_stream::pack(merged, seg, gen, 1'b0, 1'b0, result);
    endfunction
  endclass

  // Credits as the neighbor holds them for one lane
  class sre_ref_credit;
    int limit[SEGMENTS];
    bit current_gen[SEGMENTS];
    longint quiet_until[SEGMENTS];

    function new();
      foreach (limit[s]) begin
        limit[s] = -1;
        current_gen[s] = 1'b0;
        quiet_until[s] = 0;
      end
    endfunction

    // A grant is absolute; one for the other generation, or soon after the number's eos, is stale
    function void grant(int seg, bit gen, int seq, longint cycle);
      if (gen != current_gen[seg] || cycle < quiet_until[seg])
        return;
      if (seq > limit[seg])
        limit[seg] = seq;
    endfunction

    // Grants still on their way when a stream's eos leaves belong to that stream
    function void eos_sent(int seg, longint cycle);
      quiet_until[seg] = cycle + 24;
    endfunction

    function void credit_reset();
      foreach (limit[s])
        limit[s] = -1;
    endfunction

    // The number is next used with the given generation
    function void start(int seg, bit gen);
      if (gen != current_gen[seg])
        limit[seg] = -1;
      current_gen[seg] = gen;
    endfunction

    // Credits of a finished stream go with it
    function void finish(int seg);
      limit[seg] = -1;
      current_gen[seg] = !current_gen[seg];
    endfunction

    function bit allows(int seg, bit gen, int seq);
      return gen == current_gen[seg] && seq <= limit[seg];
    endfunction
  endclass

endpackage
