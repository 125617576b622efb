// Software models of the lane merge for the unit testbenches
package merge_model_pkg;

  import "DPI-C" function int unsigned fp32_add_ref(input int unsigned a, input int unsigned b);

  typedef struct {
    int unsigned key;
    int unsigned value;
  } pair_t;

  typedef pair_t pair_list_t[$];

  // Plain two-pointer merge, equal keys summed
  function automatic pair_list_t reference_merge(pair_list_t loc, pair_list_t nbr);
    pair_list_t result;
    int i = 0;
    int j = 0;
    while (i < loc.size() || j < nbr.size()) begin
      if (j >= nbr.size() || (i < loc.size() && loc[i].key < nbr[j].key)) begin
        result.push_back(loc[i]);
        i++;
      end else if (i >= loc.size() || nbr[j].key < loc[i].key) begin
        result.push_back(nbr[j]);
        j++;
      end else begin
        result.push_back('{key: loc[i].key, value: fp32_add_ref(loc[i].value, nbr[j].value)});
        i++;
        j++;
      end
    end
    return result;
  endfunction

  // Network element: invalid flag, key and stream give the order
  typedef struct {
    bit          invalid;
    int unsigned key;
    bit          stream;
    int unsigned value;
  } elem_t;

  typedef elem_t unit_t[$];
  typedef unit_t unit_list_t[$];

  function automatic bit elem_greater(elem_t x, elem_t y);
    return {x.invalid, x.key, x.stream} > {y.invalid, y.key, y.stream};
  endfunction

  // Four pairs a flit, the last flit may be short and an empty stream is one
  // empty flit; each flit is cut into units of width pairs, and a unit beyond
  // the pairs of a stream's last flit is left out.
  function automatic unit_list_t to_units(pair_list_t pairs, bit stream, int width);
    unit_list_t units;
    int count = (pairs.size() + 3) / 4;
    if (count == 0) begin
      count = 1;
    end
    for (int f = 0; f < count; f++) begin
      for (int h = 0; h < 4 / width; h++) begin
        unit_t unit;
        if (h > 0 && f == count - 1 && pairs.size() <= 4 * f + width * h) begin
          continue;
        end
        for (int i = 0; i < width; i++) begin
          int k = 4 * f + width * h + i;
          if (k < pairs.size()) begin
            unit.push_back('{invalid: 1'b0, key: pairs[k].key, stream: stream, value: pairs[k].value});
          end else begin
            // padding carries random leftovers, as the memory would
            unit.push_back('{invalid: 1'b1, key: $urandom_range(3), stream: stream, value: $urandom});
          end
        end
        units.push_back(unit);
      end
    end
    return units;
  endfunction

  function automatic void sort_elems(ref elem_t list[$]);
    for (int i = 1; i < list.size(); i++) begin
      elem_t item = list[i];
      int j = i - 1;
      while (j >= 0 && elem_greater(list[j], item)) begin
        list[j+1] = list[j];
        j--;
      end
      list[j+1] = item;
    end
  endfunction

  // Unit-level model of the hardware merge: head select on the current units'
  // last keys, kept set R = top half of the current units, and each step emits
  // the bottom half of (previous R, new unit).
  function automatic pair_list_t algorithm_merge(pair_list_t loc, pair_list_t nbr, int width = 4);
    unit_list_t a = to_units(loc, 1'b0, width);
    unit_list_t b = to_units(nbr, 1'b1, width);
    elem_t out_seq[$];
    elem_t kept[$];
    elem_t group[$];
    pair_list_t result;
    int ia = 0;
    int ib = 0;
    bit done = 0;

    // first step takes both first units
    group = {};
    for (int i = 0; i < width; i++) begin
      group.push_back(a[0][i]);
      group.push_back(b[0][i]);
    end
    sort_elems(group);
    for (int i = 0; i < width; i++) begin
      out_seq.push_back(group[i]);
    end
    kept = group[width:2*width-1];

    while (!done) begin
      bit a_end = ia == a.size() - 1;
      bit b_end = ib == b.size() - 1;
      if (a_end && b_end) begin
        for (int i = 0; i < width; i++) begin
          out_seq.push_back(kept[i]);
        end
        done = 1;
      end else begin
        bit take_a;
        unit_t fresh;
        if (a_end) begin
          take_a = 0;
        end else if (b_end) begin
          take_a = 1;
        end else begin
          take_a = a[ia][width-1].key <= b[ib][width-1].key;
        end
        if (take_a) begin
          ia++;
          fresh = a[ia];
        end else begin
          ib++;
          fresh = b[ib];
        end
        group = {};
        for (int i = 0; i < width; i++) begin
          group.push_back(kept[i]);
          group.push_back(fresh[i]);
        end
        sort_elems(group);
        for (int i = 0; i < width; i++) begin
          out_seq.push_back(group[i]);
        end
        group = {};
        for (int i = 0; i < width; i++) begin
          group.push_back(a[ia][i]);
          group.push_back(b[ib][i]);
        end
        sort_elems(group);
        kept = group[width:2*width-1];
      end
    end

    // equal neighbours are summed, padding dropped
    for (int k = 0; k < out_seq.size(); k++) begin
      if (out_seq[k].invalid) begin
        continue;
      end
      if (k + 1 < out_seq.size() && !out_seq[k+1].invalid && out_seq[k+1].key == out_seq[k].key) begin
        result.push_back('{key: out_seq[k].key, value: fp32_add_ref(out_seq[k].value, out_seq[k+1].value)});
        k++;
      end else begin
        result.push_back('{key: out_seq[k].key, value: out_seq[k].value});
      end
    end
    return result;
  endfunction

  // Stream shapes for the tests
  typedef enum int {
    SHAPE_RANDOM, SHAPE_DISJOINT, SHAPE_EQUAL, SHAPE_ALTERNATE, SHAPE_LOC_EMPTY,
    SHAPE_NBR_EMPTY, SHAPE_BOTH_EMPTY, SHAPE_DENSE, SHAPE_EDGES, SHAPE_COUNT
  } shape_t;

  function automatic int unsigned random_value();
    int unsigned special[12] = '{32'h0000_0000, 32'h8000_0000, 32'h7F80_0000, 32'hFF80_0000,
                                32'h7FC0_0001, 32'hFF80_1234, 32'h0000_0001, 32'h8000_0001,
                                32'h007F_FFFF, 32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h3F80_0000};
    int unsigned pick = $urandom_range(99);
    if (pick < 10) begin
      return special[$urandom_range(11)];
    end else if (pick < 20) begin
      return {$urandom_range(1), 8'd0, 23'($urandom)};
    end else if (pick < 60) begin
      return {$urandom_range(1), 8'(120 + $urandom_range(15)), 23'($urandom)};
    end
    return $urandom;
  endfunction

  function automatic pair_list_t keys_to_pairs(int unsigned keys[$]);
    pair_list_t pairs;
    keys.sort();
    foreach (keys[i]) begin
      if (i > 0 && keys[i] == keys[i-1]) begin
        continue;
      end
      pairs.push_back('{key: keys[i], value: random_value()});
    end
    return pairs;
  endfunction

  function automatic void make_streams(shape_t shape, int max_pairs, output pair_list_t loc, output pair_list_t nbr);
    int unsigned loc_keys[$];
    int unsigned nbr_keys[$];
    int n_loc = $urandom_range(max_pairs);
    int n_nbr = $urandom_range(max_pairs);
    int unsigned base = $urandom;
    case (shape)
      SHAPE_RANDOM: begin
        int unsigned span = 4 * (n_loc + n_nbr) + 8;
        for (int i = 0; i < n_loc; i++) loc_keys.push_back(base + $urandom_range(span));
        for (int i = 0; i < n_nbr; i++) nbr_keys.push_back(base + $urandom_range(span));
      end
      SHAPE_DENSE: begin
        int unsigned span = (n_loc > n_nbr ? n_loc : n_nbr) + 2;
        for (int i = 0; i < n_loc; i++) loc_keys.push_back(base + $urandom_range(span));
        for (int i = 0; i < n_nbr; i++) nbr_keys.push_back(base + $urandom_range(span));
      end
      SHAPE_DISJOINT: begin
        bit loc_low = $urandom_range(1);
        for (int i = 0; i < n_loc; i++) loc_keys.push_back(loc_low ? i : 1000 + i);
        for (int i = 0; i < n_nbr; i++) nbr_keys.push_back(loc_low ? 1000 + i : i);
      end
      SHAPE_EQUAL: begin
        for (int i = 0; i < n_loc; i++) loc_keys.push_back(base + 3 * i);
        nbr_keys = loc_keys;
      end
      SHAPE_ALTERNATE: begin
        for (int i = 0; i < n_loc; i++) loc_keys.push_back(2 * i);
        for (int i = 0; i < n_nbr; i++) nbr_keys.push_back(2 * i + 1);
      end
      SHAPE_LOC_EMPTY: begin
        for (int i = 0; i < n_nbr; i++) nbr_keys.push_back(base + 5 * i);
      end
      SHAPE_NBR_EMPTY: begin
        for (int i = 0; i < n_loc; i++) loc_keys.push_back(base + 5 * i);
      end
      SHAPE_BOTH_EMPTY: begin
      end
      SHAPE_EDGES: begin
        loc_keys.push_back(0);
        loc_keys.push_back(32'hFFFF_FFFF);
        nbr_keys.push_back(32'hFFFF_FFFF);
        nbr_keys.push_back(1);
        for (int i = 0; i < n_loc; i++) loc_keys.push_back(32'hFFFF_FF00 + $urandom_range(255));
        for (int i = 0; i < n_nbr; i++) nbr_keys.push_back($urandom_range(255));
      end
      default: begin
      end
    endcase
    loc = keys_to_pairs(loc_keys);
    nbr = keys_to_pairs(nbr_keys);
  endfunction

  function automatic bit same_pairs(pair_list_t x, pair_list_t y);
    if (x.size() != y.size()) return 0;
    foreach (x[i]) begin
      if (x[i].key != y[i].key || x[i].value != y[i].value) return 0;
    end
    return 1;
  endfunction

endpackage
