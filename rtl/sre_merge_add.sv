// Add of equal keys, compaction and repacking into result flits
//
// A merged group waits in a lookahead register until the next group of its
// segment arrives, so that we know whether its last pair equals the next group's
// first; that pair is then added with the next group. Equal neighbours never
// overlap, so one adder per two places covers a group. After the adders each
// remaining pair goes straight to its place in the collect register, which is
// four pairs wide and filled in rotation; a full flit leaves only once a further
// pair of the segment is known, so the last flit can carry its pair count. The
// last flit waits one cycle in the collect register, where the next segment's
// first group can already land because it never fills a flit.
module sre_merge_add
  import sre_pkg::*;
#(
  parameter int MERGE_WIDTH = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      flush,
  input  logic                      hold,

  input  logic                      mrg_valid,
  input  logic [MERGE_WIDTH-1:0]    mrg_pair_valid,
  input  logic [64*MERGE_WIDTH-1:0] mrg_data,
  input  logic                      mrg_last,
  input  logic                      mrg_err,
  input  logic [3:0]                mrg_seg,
  input  logic                      mrg_gen,

  output logic                      sum_valid,
  output logic [DATA_W-1:0]         sum_data,
  output logic [2:0]                sum_pairs,
  output logic                      sum_last,
  output logic                      sum_err,
  output logic [3:0]                sum_seg,
  output logic                      sum_gen,
  output logic                      busy
);

  if (!(MERGE_WIDTH == 2 || MERGE_WIDTH == 4)) begin : g_unsupported
    sre_merge_width_must_be_2_or_4 u_unsupported ();
  end

  localparam int W = MERGE_WIDTH;
  localparam int ADDERS = W / 2;
  localparam int ADD_LATENCY = 3;
  localparam int P = PAIRS_PER_FLIT;

  function automatic logic [31:0] key_of(logic [64*W-1:0] data, int i);
    return data[64*i +: 32];
  endfunction

  function automatic logic [31:0] value_of(logic [64*W-1:0] data, int i);
    return data[64*i+32 +: 32];
  endfunction

  // Lookahead register
  logic            look_valid;
  logic [W-1:0]    look_pv;
  logic [64*W-1:0] look_data;
  logic            look_last;
  logic            look_err;
  logic [3:0]      look_seg;
  logic            look_gen;
  logic [W-2:0]    look_equal;
  logic            look_taken;

  logic [W-2:0]    in_equal;
  logic            cross_equal;
  logic            issue;
  logic [W-1:0]    slot_valid;

  always_comb begin
    for (int i = 0; i < W - 1; i++) begin
      in_equal[i] = mrg_pair_valid[i] && mrg_pair_valid[i+1] && (key_of(mrg_data, i) == key_of(mrg_data, i + 1));
    end
  end

  assign cross_equal = look_valid && !look_last && mrg_valid && look_pv[W-1] && mrg_pair_valid[0]
                       && (key_of(look_data, W - 1) == key_of(mrg_data, 0));
  assign issue = !hold && look_valid && (look_last || mrg_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      look_valid <= 1'b0;
      look_taken <= 1'b0;
    end else if (!hold) begin
      if (mrg_valid) begin
        look_valid <= 1'b1;
        look_taken <= issue && cross_equal;
      end else if (issue) begin
        look_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && mrg_valid) begin
      look_pv <= mrg_pair_valid;
      look_data <= mrg_data;
      look_last <= mrg_last;
      look_err <= mrg_err;
      look_seg <= mrg_seg;
      look_gen <= mrg_gen;
      look_equal <= in_equal;
    end
  end

  // Pairs to add: place i starts a pair with place i + 1. Within a stream keys
  // rise strictly, so a key occurs at most twice and pairs never overlap. A pair
  // across the group border is added with the next group: this group frees its
  // last place (look_taken is then set for the next one), and the next group's
  // first place takes the sum, with the freed value still in the first delay
  // register. So the adders never wait on the group that is just arriving.
  logic [W-1:0] sum_here;

  always_comb begin
    slot_valid[0] = look_pv[0];
    for (int i = 1; i < W - 1; i++) begin
      slot_valid[i] = look_pv[i] && !look_equal[i-1];
    end
    slot_valid[W-1] = look_pv[W-1] && !look_equal[W-2] && !cross_equal;
    sum_here = {1'b0, look_equal};
    sum_here[0] = look_equal[0] || look_taken;
  end

  // Adders: adder 0 takes the pair at places 0 and 1 or the one across the
  // border, adder k above 0 the pair starting at place 2k - 1 or 2k. The
  // operands are picked by registered flags alone.
  logic [31:0] add_sum [ADDERS];
  logic [31:0] border_value;

  for (genvar k = 0; k < ADDERS; k++) begin : g_adder
    logic [31:0] operand_a;
    logic [31:0] operand_b;

    if (k == 0) begin : g_first
      assign operand_a = look_taken ? border_value : value_of(look_data, 0);
      assign operand_b = look_taken ? value_of(look_data, 0) : value_of(look_data, 1);
    end else begin : g_other
      assign operand_a = look_equal[2*k-1] ? value_of(look_data, 2 * k - 1) : value_of(look_data, 2 * k);
      assign operand_b = look_equal[2*k-1] ? value_of(look_data, 2 * k) : value_of(look_data, 2 * k + 1);
    end

    sre_fp32_add u_add (
      .clk    (clk),
      .enable (!hold),
      .a      (operand_a),
      .b      (operand_b),
      .sum    (add_sum[k])
    );
  end

  // Delay of the group beside the adders
  logic            dly_valid [ADD_LATENCY];
  logic            dly_last [ADD_LATENCY];
  logic            dly_err [ADD_LATENCY];
  logic [3:0]      dly_seg [ADD_LATENCY];
  logic            dly_gen [ADD_LATENCY];
  logic [W-1:0]    dly_slot [ADD_LATENCY];
  logic [W-1:0]    dly_sum [ADD_LATENCY];
  logic [64*W-1:0] dly_data [ADD_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      for (int k = 0; k < ADD_LATENCY; k++) begin
        dly_valid[k] <= 1'b0;
        dly_last[k] <= 1'b0;
        dly_err[k] <= 1'b0;
      end
    end else if (!hold) begin
      dly_valid[0] <= issue;
      dly_last[0] <= issue && look_last;
      dly_err[0] <= issue && look_err;
      for (int k = 1; k < ADD_LATENCY; k++) begin
        dly_valid[k] <= dly_valid[k-1];
        dly_last[k] <= dly_last[k-1];
        dly_err[k] <= dly_err[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      if (issue) begin
        dly_seg[0] <= look_seg;
        dly_gen[0] <= look_gen;
        dly_slot[0] <= slot_valid;
        dly_sum[0] <= sum_here;
        dly_data[0] <= look_data;
      end
      for (int k = 1; k < ADD_LATENCY; k++) begin
        if (dly_valid[k-1]) begin
          dly_seg[k] <= dly_seg[k-1];
          dly_gen[k] <= dly_gen[k-1];
          dly_slot[k] <= dly_slot[k-1];
          dly_sum[k] <= dly_sum[k-1];
          dly_data[k] <= dly_data[k-1];
        end
      end
    end
  end

  // The last group issued stays in the first delay register until the next
  // issue, so its freed last value is there for the pair across the border.
  assign border_value = dly_data[0][64*(W-1)+32 +: 32];

  localparam int L = ADD_LATENCY - 1;

  // Collect register: pairs of the current segment, or the last flit of the
  // previous one while last_valid is set
  logic [63:0] pend [P];
  logic [2:0]  pend_count;
  logic        last_valid;
  logic        last_err;
  logic [3:0]  last_seg;
  logic        last_gen;

  // Each remaining pair goes to collect place (count + rank) mod 4
  logic [63:0] placed [W];
  logic [2:0]  base;
  logic [2:0]  rank [W];
  logic [2:0]  result_count;
  logic [3:0]  total;
  logic [63:0] rotated [P];

  assign base = last_valid ? 3'd0 : pend_count;

  always_comb begin
    for (int i = 0; i < W; i++) begin
      placed[i] = dly_data[L][64*i +: 64];
    end
    for (int i = 0; i < W - 1; i++) begin
      if (dly_sum[L][i]) begin
        placed[i][63:32] = add_sum[(i+1)/2];
      end
    end
    rank[0] = base;
    for (int i = 1; i < W; i++) begin
      rank[i] = rank[i-1] + 3'(dly_slot[L][i-1]);
    end
    result_count = rank[W-1] + 3'(dly_slot[L][W-1]) - base;
    for (int k = 0; k < P; k++) begin
      rotated[k] = '0;
      for (int i = 0; i < W; i++) begin
        if (dly_slot[L][i] && rank[i][1:0] == 2'(k)) begin
          rotated[k] = rotated[k] | placed[i];
        end
      end
    end
  end

  assign total = {1'b0, base} + {1'b0, result_count};

  logic group_in;
  logic emit_line;
  logic emit_last;

  assign group_in = !hold && dly_valid[L];
  assign emit_line = group_in && !dly_err[L] && (total > 4'd4);
  assign emit_last = !hold && last_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pend_count <= '0;
      last_valid <= 1'b0;
    end else if (group_in) begin
      if (dly_err[L]) begin
        pend_count <= '0;
      end else if (emit_line) begin
        pend_count <= 3'(total - 4'd4);
      end else begin
        pend_count <= total[2:0];
      end
      last_valid <= dly_last[L];
    end else if (emit_last) begin
      pend_count <= '0;
      last_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (group_in) begin
      for (int k = 0; k < P; k++) begin
        if (emit_line || k >= int'(base)) begin
          pend[k] <= rotated[k];
        end
      end
      last_err <= dly_err[L];
      last_seg <= dly_seg[L];
      last_gen <= dly_gen[L];
    end
  end

  // Result flit
  always_comb begin
    for (int k = 0; k < P; k++) begin
      sum_data[64*k +: 64] = (last_valid || k < int'(pend_count)) ? pend[k] : rotated[k];
    end
    sum_valid = emit_line || emit_last;
    sum_last = emit_last;
    sum_err = emit_last && last_err;
    if (emit_last) begin
      sum_pairs = pend_count;
      sum_seg = last_seg;
      sum_gen = last_gen;
    end else begin
      sum_pairs = 3'd4;
      sum_seg = dly_seg[L];
      sum_gen = dly_gen[L];
    end
  end

  assign busy = look_valid || dly_valid[0] || dly_valid[1] || dly_valid[2] || (pend_count != '0) || last_valid;

`ifndef SYNTHESIS
  // Time 0 is left out: from a random start state the first clock edge comes before
  // the reset pin has reached rst_n.
  one_flit_per_cycle: assert property (@(posedge clk) disable iff ($time == 0 || !rst_n || flush) !(emit_line && emit_last));
  no_last_behind_last: assert property (@(posedge clk) disable iff ($time == 0 || !rst_n || flush)
    !(group_in && dly_last[L] && last_valid));
`endif

endmodule
