// Lane merge: prefetch of both streams, head select and the merge network
//
// Each stream has a small FIFO refilled by credits; a flit that arrives while the
// FIFO is empty can go straight into the current register. The head select keeps
// the current unit of each stream (la, lb), a flit at MERGE_WIDTH 4 and a half
// flit at 2, and each cycle advances the stream whose unit has the smaller last
// key; that comparison is the only one-cycle loop. The network works
// feed-forward: the kept set R is the top half of (la, lb), and each step emits
// the bottom half of (R of the previous step, new unit). A segment takes one step
// per input unit: the first step loads both first units, the last one emits R.
// A segment that the window tracker has put in the error state (seg_err) is cut like
// one whose stream carries err, even when its neighbor stream has already ended clean.
module sre_merge
  import sre_pkg::*;
#(
  parameter int MERGE_WIDTH = 4,
  parameter int PREFETCH_DEPTH = (MERGE_WIDTH == 2) ? 2 : 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      flush,

  input  logic                      nbr_valid,
  input  logic [DATA_W-1:0]         nbr_data,
  input  logic [SIDE_W-1:0]         nbr_side,
  output logic                      nbr_credit,
  input  logic                      loc_valid,
  input  logic [DATA_W-1:0]         loc_data,
  input  logic [SIDE_W-1:0]         loc_side,
  output logic                      loc_credit,

  input  logic                      hold,
  input  logic [15:0]               seg_err,

  output logic                      mrg_valid,
  output logic [MERGE_WIDTH-1:0]    mrg_pair_valid,
  output logic [64*MERGE_WIDTH-1:0] mrg_data,
  output logic                      mrg_last,
  output logic                      mrg_err,
  output logic [3:0]                mrg_seg,
  output logic                      mrg_gen,
  output logic                      close_valid,
  output logic [3:0]                close_seg,
  output logic                      busy
);

  // Widths 2 and 4 are built. A stream alone advances one unit per cycle, so it
  // needs a FIFO place for every cycle of the three-cycle credit loop at width 4,
  // and for every other cycle at width 2.
  if (!(MERGE_WIDTH == 2 || MERGE_WIDTH == 4)) begin : g_unsupported_width
    sre_merge_width_must_be_2_or_4 u_unsupported ();
  end
  if (PREFETCH_DEPTH < ((MERGE_WIDTH == 2) ? 2 : 3) || PREFETCH_DEPTH > 4) begin : g_unsupported_depth
    sre_merge_prefetch_depth_out_of_range u_unsupported ();
  end

  localparam int W = MERGE_WIDTH;
  localparam int HALVES = PAIRS_PER_FLIT / W;
  localparam int PTR_W = 2;

  typedef struct packed {
    logic [DATA_W-1:0] data;
    logic [2:0]        pairs;
    logic              eos;
    logic              err;
    logic [3:0]        seg;
    logic              gen;
  } flit_t;

  // Element of the network: invalid flag, key and stream form the sort key
  typedef logic [65:0] elem_t;
  typedef elem_t group_t [W];

  // The invalid flags decide first. The keys of pairs beyond a flit's count were never
  // written (a synthetic flit carries a stale or unwritten read register), so they must
  // not reach the order of a valid and an invalid element, not even as an unknown.
  function automatic logic greater(elem_t x, elem_t y);
    if (x[65] != y[65]) begin
      return x[65];
    end
    return x[64:32] > y[64:32];
  endfunction

  function automatic elem_t pad_elem();
    return {1'b1, 65'd0};
  endfunction

  // Stream inputs, 0 is local and 1 is neighbor
  logic              in_valid [2];
  flit_t             in_flit [2];
  side_t             loc_hdr;
  side_t             nbr_hdr;

  assign loc_hdr = side_t'(loc_side);
  assign nbr_hdr = side_t'(nbr_side);
  assign in_valid[0] = loc_valid;
  assign in_valid[1] = nbr_valid;
  assign in_flit[0] = '{data: loc_data, pairs: loc_hdr.pairs, eos: loc_hdr.eos,
                        err: loc_hdr.err && loc_hdr.eos, seg: loc_hdr.seg, gen: loc_hdr.gen};
  assign in_flit[1] = '{data: nbr_data, pairs: nbr_hdr.pairs, eos: nbr_hdr.eos,
                        err: nbr_hdr.err && nbr_hdr.eos, seg: nbr_hdr.seg, gen: nbr_hdr.gen};

  // Prefetch per stream
  logic  pop [2];
  logic  avail [2];
  flit_t head [2];
  logic  credit_q [2];
  logic  prefetch_busy [2];

  for (genvar s = 0; s < 2; s++) begin : g_prefetch
    flit_t             fifo [PREFETCH_DEPTH];
    logic [PTR_W-1:0]  rd_ptr;
    logic [PTR_W-1:0]  wr_ptr;
    logic [2:0]        count;
    logic              empty;
    logic              pop_fifo;
    logic              push;

    assign empty = count == 3'd0;
    assign avail[s] = !empty || in_valid[s];

    // A flit that finds the FIFO empty is taken straight from the input
    always_comb begin
      head[s] = in_flit[s];
      for (int e = 0; e < PREFETCH_DEPTH; e++) begin
        if (!empty && rd_ptr == PTR_W'(e)) begin
          head[s] = fifo[e];
        end
      end
    end

    assign pop_fifo = pop[s] && !empty;
    assign push = in_valid[s] && !(pop[s] && empty);
    assign prefetch_busy[s] = !empty || credit_q[s];

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        rd_ptr <= '0;
        wr_ptr <= '0;
        count <= '0;
      end else begin
        if (pop_fifo) begin
          rd_ptr <= (rd_ptr == PTR_W'(PREFETCH_DEPTH - 1)) ? '0 : rd_ptr + 1'b1;
        end
        if (push) begin
          wr_ptr <= (wr_ptr == PTR_W'(PREFETCH_DEPTH - 1)) ? '0 : wr_ptr + 1'b1;
        end
        count <= count + 3'(push) - 3'(pop_fifo);
      end
    end

    for (genvar e = 0; e < PREFETCH_DEPTH; e++) begin : g_entry
      always_ff @(posedge clk) begin
        if (push && wr_ptr == PTR_W'(e)) begin
          fifo[e] <= in_flit[s];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        credit_q[s] <= 1'b0;
      end else begin
        credit_q[s] <= pop[s];
      end
    end

`ifndef SYNTHESIS
    // Time 0 is left out: from a random start state the first clock edge comes before
    // the reset pin has reached rst_n.
    overflow_check: assert property (@(posedge clk) disable iff ($time == 0 || !rst_n || flush)
      !(push && count == 3'(PREFETCH_DEPTH) && !pop_fifo));
`endif
  end

  assign loc_credit = credit_q[0];
  assign nbr_credit = credit_q[1];

  // Current unit of each stream. At width 2 the upper half of the flit waits in
  // the same register and shifts down when the stream moves on (more set).
  logic [64*PAIRS_PER_FLIT-1:0] cur_data [2];
  logic [2:0]                   cur_pairs [2];
  logic                         cur_eos [2];
  logic                         cur_err [2];
  logic                         cur_more [2];
  logic [2:0]                   cur_rest [2];
  logic                         cur_flit_eos [2];
  logic                         active;
  logic [3:0]                   seg_q;
  logic                         gen_q;

  // Head select
  logic move [2];
  logic ready [2];
  logic both_end;
  logic late_err;
  logic errored;
  logic loc_first;
  logic do_start;
  logic do_close;
  logic do_step;
  logic step_nbr;

  assign ready[0] = cur_more[0] || avail[0];
  assign ready[1] = cur_more[1] || avail[1];
  assign both_end = cur_eos[0] && cur_eos[1];
  assign errored = cur_err[0] || cur_err[1] || late_err;
  assign loc_first = cur_data[0][64*(W-1) +: 32] <= cur_data[1][64*(W-1) +: 32];

  always_comb begin
    move[0] = 1'b0;
    move[1] = 1'b0;
    do_start = 1'b0;
    do_close = 1'b0;
    do_step = 1'b0;
    step_nbr = 1'b0;
    if (!hold) begin
      if (!active) begin
        do_start = avail[0] && avail[1];
        move[0] = do_start;
        move[1] = do_start;
      end else if (both_end) begin
        do_close = 1'b1;
      end else if (errored) begin
        move[0] = !cur_eos[0] && ready[0];
        move[1] = !cur_eos[1] && ready[1];
      end else if (cur_eos[0] || (!cur_eos[1] && !loc_first)) begin
        move[1] = ready[1];
        do_step = ready[1];
        step_nbr = 1'b1;
      end else begin
        move[0] = ready[0];
        do_step = ready[0];
      end
    end
  end

  // A segment starts on fresh flits, so cur_more is clear while active is.
  assign pop[0] = move[0] && !cur_more[0];
  assign pop[1] = move[1] && !cur_more[1];

  for (genvar s = 0; s < 2; s++) begin : g_current
    if (HALVES == 1) begin : g_whole
      always_ff @(posedge clk) begin
        if (move[s]) begin
          cur_data[s] <= head[s].data;
          cur_pairs[s] <= head[s].pairs;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          cur_eos[s] <= 1'b0;
          cur_err[s] <= 1'b0;
        end else if (move[s]) begin
          cur_eos[s] <= head[s].eos;
          cur_err[s] <= head[s].err;
        end
      end
      assign cur_more[s] = 1'b0;
      assign cur_rest[s] = '0;
      assign cur_flit_eos[s] = 1'b0;
    end else begin : g_halves
      // The second half of a flit exists unless the flit is the stream's last
      // and holds two pairs or fewer.
      logic [2:0] head_pairs;
      logic       head_short;

      assign head_pairs = (head[s].pairs > 3'd4) ? 3'd4 : head[s].pairs;
      assign head_short = head[s].eos && head_pairs <= 3'd2;

      always_ff @(posedge clk) begin
        if (move[s]) begin
          if (cur_more[s]) begin
            cur_data[s][127:0] <= cur_data[s][255:128];
            cur_pairs[s] <= cur_rest[s];
          end else begin
            cur_data[s] <= head[s].data;
            cur_pairs[s] <= head_short ? head_pairs : 3'd2;
            cur_rest[s] <= head_pairs - 3'd2;
            cur_flit_eos[s] <= head[s].eos;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          cur_eos[s] <= 1'b0;
          cur_err[s] <= 1'b0;
        end else if (move[s]) begin
          if (cur_more[s]) begin
            cur_eos[s] <= cur_flit_eos[s];
          end else begin
            cur_eos[s] <= head_short;
            cur_err[s] <= head[s].err;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
          cur_more[s] <= 1'b0;
        end else if (move[s]) begin
          cur_more[s] <= !cur_more[s] && !head_short;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      active <= 1'b0;
    end else if (do_start) begin
      active <= 1'b1;
    end else if (do_close) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (do_start) begin
      seg_q <= head[0].seg;
      gen_q <= head[0].gen;
    end
  end

  // Late error and close notice for the window tracker
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      late_err <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      late_err <= active && !do_close && seg_err[seg_q];
      close_valid <= do_close;
    end
  end

  always_ff @(posedge clk) begin
    if (do_close) begin
      close_seg <= seg_q;
    end
  end

  // Step control
  logic       m0_valid;
  logic       m0_start;
  logic       m0_close;
  logic       m0_err;
  logic       m0_nbr;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      m0_valid <= 1'b0;
      m0_start <= 1'b0;
      m0_close <= 1'b0;
      m0_err <= 1'b0;
      m0_nbr <= 1'b0;
    end else if (!hold) begin
      m0_valid <= do_start || do_close || do_step;
      m0_start <= do_start;
      m0_close <= do_close;
      m0_err <= do_close && errored;
      m0_nbr <= step_nbr;
    end
  end

  // Network elements of the current units
  group_t la;
  group_t lb;

  for (genvar i = 0; i < W; i++) begin : g_elem
    assign la[i] = {!(cur_pairs[0] > 3'(i)), cur_data[0][64*i +: 32], 1'b0, cur_data[0][64*i+32 +: 32]};
    assign lb[i] = {!(cur_pairs[1] > 3'(i)), cur_data[1][64*i +: 32], 1'b1, cur_data[1][64*i+32 +: 32]};
  end

  // Half cleaner level of a bitonic sort; the last level (distance 1) runs one
  // stage later than the others on both paths.
  function automatic group_t clean(group_t list, int distance);
    group_t result;
    result = list;
    for (int base = 0; base < W; base += 2 * distance) begin
      for (int j = base; j < base + distance; j++) begin
        if (greater(list[j], list[j+distance])) begin
          result[j] = list[j+distance];
          result[j+distance] = list[j];
        end
      end
    end
    return result;
  endfunction

  // First level: top half of (la, lb) for R, bottom half for a start step
  group_t hi;
  group_t lo1;
  group_t y_next;

  always_comb begin
    for (int i = 0; i < W; i++) begin
      if (greater(la[i], lb[W-1-i])) begin
        hi[i] = la[i];
        lo1[i] = lb[W-1-i];
      end else begin
        hi[i] = lb[W-1-i];
        lo1[i] = la[i];
      end
    end
    for (int d = W / 2; d > 1; d = d / 2) begin
      hi = clean(hi, d);
    end
    for (int i = 0; i < W; i++) begin
      if (m0_close) begin
        y_next[i] = pad_elem();
      end else if (m0_start) begin
        y_next[i] = lo1[W-1-i];
      end else if (m0_nbr) begin
        y_next[i] = lb[i];
      end else begin
        y_next[i] = la[i];
      end
    end
  end

  // Stage 1 registers
  logic       m1_valid;
  logic       m1_start;
  logic       m1_close;
  logic       m1_err;
  logic [3:0] m1_seg;
  logic       m1_gen;
  group_t     m1_top;
  group_t     m1_new;

  // A step that took in an err flit emits nothing: the pairs that it would emit can lie
  // beyond the point where the errored stream was cut. Every earlier step only emitted
  // pairs below the cut, so those stay.
  logic m0_cut;

  assign m0_cut = !m0_close && errored;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      m1_valid <= 1'b0;
      m1_start <= 1'b0;
      m1_close <= 1'b0;
      m1_err <= 1'b0;
    end else if (!hold) begin
      m1_valid <= m0_valid && !m0_cut;
      m1_start <= m0_start;
      m1_close <= m0_close;
      m1_err <= m0_err;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && m0_valid) begin
      m1_seg <= seg_q;
      m1_gen <= gen_q;
      m1_top <= hi;
      m1_new <= y_next;
    end
  end

  // Kept set R of the previous step, and the bottom half of (R, new unit)
  group_t kept;
  group_t kept_next;
  group_t low;
  group_t x_side;

  always_comb begin
    kept_next = clean(m1_top, 1);
    for (int i = 0; i < W; i++) begin
      x_side[i] = (m1_start || m1_err) ? pad_elem() : kept[i];
      low[i] = greater(x_side[i], m1_new[W-1-i]) ? m1_new[W-1-i] : x_side[i];
    end
    for (int d = W / 2; d > 1; d = d / 2) begin
      low = clean(low, d);
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && m1_valid) begin
      kept <= kept_next;
    end
  end

  // Stage 2 registers
  logic       m2_valid;
  logic       m2_close;
  logic       m2_err;
  logic [3:0] m2_seg;
  logic       m2_gen;
  group_t     m2_low;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      m2_valid <= 1'b0;
      m2_close <= 1'b0;
      m2_err <= 1'b0;
    end else if (!hold) begin
      m2_valid <= m1_valid;
      m2_close <= m1_close;
      m2_err <= m1_err;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && m1_valid) begin
      m2_seg <= m1_seg;
      m2_gen <= m1_gen;
      m2_low <= low;
    end
  end

  // Last level; the group leaves without a register of its own, because the
  // lookahead register of the add stage takes it.
  group_t sorted;

  assign sorted = clean(m2_low, 1);
  assign mrg_valid = m2_valid;
  assign mrg_last = m2_close;
  assign mrg_err = m2_err;
  assign mrg_seg = m2_seg;
  assign mrg_gen = m2_gen;

  for (genvar i = 0; i < W; i++) begin : g_out
    assign mrg_pair_valid[i] = m2_valid && !sorted[i][65];
    assign mrg_data[64*i +: 64] = {sorted[i][31:0], sorted[i][64:33]};
  end

  assign busy = prefetch_busy[0] || prefetch_busy[1] || active || m0_valid || m1_valid || m2_valid;

endmodule
