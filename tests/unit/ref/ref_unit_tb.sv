// Unit check of the reference model against the host's float addition and a plain merge
module ref_unit_tb;

  import sre_pkg::*;
  import sre_ref_pkg::*;

  import "DPI-C" function int unsigned c_fp32_add(input int unsigned a, input int unsigned b);

  int passed;
  int failed;
  int broken;
  sre_ref_rng rng;
  logic [31:0] corners[$];

  function automatic void check_add(logic [31:0] a, logic [31:0] b);
    logic [31:0] model;
    logic [31:0] host;
    model = fp32_add(a, b);
    host = c_fp32_add(a, b);
    if (broken > 0) begin
      broken--;
      model = model ^ 32'h1;
    end
    if (model === host) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10)
        $display("add mismatch: %08h + %08h model %08h host %08h", a, b, model, host);
    end
  endfunction

  // Values with every exponent class and rounding case
  function automatic logic [31:0] random_value();
    logic [31:0] value;
    value = rng.next32();
    case (rng.range(0, 9))
      0: value[30:23] = 8'd0;
      1: value[30:23] = 8'd255;
      2: value[30:23] = 8'(rng.range(1, 3));
      3: value[30:23] = 8'(rng.range(250, 254));
      4: value[22:0] = value[22:0] & ~23'(rng.next32() & 32'h7FFFF);
      default: value[30:23] = 8'(rng.range(100, 154));
    endcase
    return value;
  endfunction

  function automatic logic [31:0] near(logic [31:0] value);
    logic [31:0] other;
    int exp_shift;
    other = value;
    other[31] = rng.range(0, 1);
    exp_shift = rng.range(-26, 26);
    if (int'(value[30:23]) + exp_shift > 0 && int'(value[30:23]) + exp_shift < 255)
      other[30:23] = 8'(int'(value[30:23]) + exp_shift);
    other[rng.range(0, 4)] = ~other[rng.range(0, 4)];
    return other;
  endfunction

  // Plain two-pointer merge over pair lists, sums from the host
  function automatic void plain_merge(pair_t a[$], pair_t b[$], ref pair_t out[$]);
    int i;
    int j;
    i = 0;
    j = 0;
    out.delete();
    while (i < a.size() && j < b.size()) begin
      if (a[i].key < b[j].key) begin
        out.push_back(a[i]);
        i++;
      end else if (b[j].key < a[i].key) begin
        out.push_back(b[j]);
        j++;
      end else begin
        pair_t sum;
        sum.key = a[i].key;
        sum.value = c_fp32_add(a[i].value, b[j].value);
        out.push_back(sum);
        i++;
        j++;
      end
    end
    while (i < a.size()) begin
      out.push_back(a[i]);
      i++;
    end
    while (j < b.size()) begin
      out.push_back(b[j]);
      j++;
    end
  endfunction

  function automatic void random_streams(ref pair_t a[$], ref pair_t b[$]);
    int count_a;
    int count_b;
    int match;
    bit [31:0] key;
    a.delete();
    b.delete();
    count_a = rng.chance(10) ? 0 : rng.range(1, 300);
    count_b = rng.chance(10) ? 0 : rng.range(1, 300);
    match = rng.range(0, 100);
    key = rng.chance(10) ? 32'hFFFF_FF00 - 32'(4 * (count_a + count_b)) : rng.next32() >> 2;
    if (rng.chance(10))
      key = 0;
    while (a.size() < count_a || b.size() < count_b) begin
      pair_t pair;
      pair.key = key;
      pair.value = random_value();
      if (a.size() < count_a && b.size() < count_b && rng.chance(match)) begin
        a.push_back(pair);
        pair.value = rng.chance(20) ? {~pair.value[31], pair.value[30:0]} : near(pair.value);
        b.push_back(pair);
      end else if (b.size() >= count_b || (a.size() < count_a && rng.chance(50))) begin
        a.push_back(pair);
      end else begin
        b.push_back(pair);
      end
      key = key + 32'(rng.range(1, 3));
    end
  endfunction

  // Chunks, flits and sideband of a packed result against the pair list
  function automatic void check_packing(pair_t expected[$], flit_t flits[$], bit [3:0] seg, bit gen);
    int chunk;
    int flit_in_chunk;
    int index;
    bit ok;
    ok = 1'b1;
    chunk = 0;
    flit_in_chunk = 0;
    index = 0;
    if (expected.size() == 0)
      ok = flits.size() == 1 && side_sop(flits[0].side) && side_eop(flits[0].side)
           && side_eos(flits[0].side) && side_pairs(flits[0].side) == 0
           && side_seg(flits[0].side) == seg && side_gen(flits[0].side) == gen;
    else
      ok = flits.size() == (expected.size() + 3) / 4;
    if (ok && expected.size() != 0) begin
      foreach (flits[f]) begin
        bit last;
        int want_pairs;
        last = f == flits.size() - 1;
        want_pairs = last ? expected.size() - 4 * f : 4;
        if (side_sop(flits[f].side) != (flit_in_chunk == 0))
          ok = 1'b0;
        if (side_sop(flits[f].side) && (side_seq(flits[f].side) != chunk || side_seg(flits[f].side) != seg
                                        || side_gen(flits[f].side) != gen || side_first_hop(flits[f].side)))
          ok = 1'b0;
        if (side_eop(flits[f].side) != (last || flit_in_chunk == 15) || side_eos(flits[f].side) != last)
          ok = 1'b0;
        if (side_pairs(flits[f].side) != want_pairs || side_err(flits[f].side))
          ok = 1'b0;
        for (int p = 0; p < want_pairs; p++) begin
          if (flit_pair(flits[f], p) !== expected[index])
            ok = 1'b0;
          index++;
        end
        flit_in_chunk++;
        if (flit_in_chunk == 16) begin
          flit_in_chunk = 0;
          chunk++;
        end
      end
    end
    if (broken > 0) begin
      broken--;
      ok = 1'b0;
    end
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10)
        $display("merge mismatch: %0d result pairs, %0d flits", expected.size(), flits.size());
    end
  endfunction

  initial begin
    int seed;
    int adds;
    int merges;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("adds=%d", adds))
      adds = 1000000;
    if (!$value$plusargs("merges=%d", merges))
      merges = 2000;
    if (!$value$plusargs("break=%d", broken))
      broken = 0;
    rng = new(64'(seed));
    passed = 0;
    failed = 0;

    // corner operands, every pair
    corners = '{32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h8000_0001, 32'h007F_FFFF, 32'h807F_FFFF,
                32'h0080_0000, 32'h8080_0000, 32'h0080_0001, 32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h7F7F_FFFE,
                32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000, 32'hFFC0_0001, 32'h7F80_0001, 32'h3F80_0000,
                32'hBF80_0000, 32'h3F80_0001, 32'hBF7F_FFFF, 32'h3300_0000, 32'h3380_0000, 32'hB380_0001,
                32'h4B80_0000, 32'h4B7F_FFFF, 32'h0040_0000, 32'h8040_0000, 32'h3F7F_FFFF, 32'h3400_0001};
    foreach (corners[i])
      foreach (corners[j])
        check_add(corners[i], corners[j]);

    // random operands, near operands and exact negations
    for (int n = 0; n < adds; n++) begin
      logic [31:0] a;
      a = random_value();
      case (n % 4)
        0: check_add(a, random_value());
        1: check_add(a, near(a));
        2: check_add(a, {~a[31], a[30:0]});
        default: check_add(rng.next32(), rng.next32());
      endcase
    end

    // merges through packing and the lane's result stream
    for (int n = 0; n < merges; n++) begin
      pair_t a[$];
      pair_t b[$];
      pair_t expected[$];
      flit_t local_flits[$];
      flit_t neighbor_flits[$];
      flit_t result[$];
      byte weight[$];
      bit [3:0] seg;
      bit gen;
      int retired;
      random_streams(a, b);
      plain_merge(a, b, expected);
      seg = 4'(rng.range(0, 15));
      gen = rng.range(0, 1);
      sre_ref_stream::pack(a, seg, gen, 1'b0, 1'b0, local_flits, rng);
      sre_ref_stream::pack(b, seg, gen, 1'b0, 1'b0, neighbor_flits, rng);
      sre_ref_merge::lane_result(local_flits, neighbor_flits, seg, gen, result, weight);
      check_packing(expected, result, seg, gen);
      retired = 0;
      foreach (weight[i])
        retired += weight[i];
      if (retired != a.size() + b.size()) begin
        failed++;
        $display("merge retires %0d pairs of %0d", retired, a.size() + b.size());
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("reference model disagrees");
    $finish;
  end

endmodule
