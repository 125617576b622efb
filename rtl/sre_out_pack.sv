// Result chunking, egress credits and the lane's output register
//
// Each result flit gets the next hop's sideband: a chunk header on its first
// flit, eop on the sixteenth flit or the segment's last, and eos, err and the
// pair count on the last. A flit is sent only with an egress credit in hand;
// when the count will be 0 next cycle, hold freezes the merge pipeline. A flush
// that cuts a chunk under way ends it with one {eop, eos, err, pairs 0} flit,
// sent as soon as a credit is in hand, so the switch port is not left locked.
module sre_out_pack
  import sre_pkg::*;
#(
  parameter int CREDIT_W = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,

  input  logic              sum_valid,
  input  logic [DATA_W-1:0] sum_data,
  input  logic [2:0]        sum_pairs,
  input  logic              sum_last,
  input  logic              sum_err,
  input  logic [3:0]        sum_seg,
  input  logic              sum_gen,
  input  logic              merge_busy,
  input  logic              add_busy,

  output logic              hold,
  output logic              out_valid,
  output logic [DATA_W-1:0] out_data,
  output logic [SIDE_W-1:0] out_side,
  input  logic              out_credit,
  output logic              seg_closed,
  output logic              seg_closed_err,
  output logic              busy
);

  // Chunk position
  logic [3:0]       flit_index;
  logic [SEQ_W-1:0] seq;
  logic             chunk_end;
  side_t            side;

  assign chunk_end = sum_last || (flit_index == 4'(CHUNK_FLITS - 1));

  always_comb begin
    side = '0;
    side.sop = flit_index == '0;
    if (flit_index == '0) begin
      side.seg = sum_seg;
      side.gen = sum_gen;
      side.seq = seq;
    end
    side.err = sum_err;
    side.eop = chunk_end;
    side.eos = sum_last;
    side.pairs = sum_pairs;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      flit_index <= '0;
      seq <= '0;
    end else if (sum_valid) begin
      flit_index <= chunk_end ? 4'd0 : flit_index + 4'd1;
      if (sum_last) begin
        seq <= '0;
      end else if (chunk_end) begin
        seq <= seq + SEQ_W'(1);
      end
    end
  end

  // Egress credits; the flush leaves the count alone because the egress
  // buffer in the top keeps its flits.
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;
  logic                sent;

  // Close of a chunk cut by a flush. While it waits for a credit the count is
  // 0, so hold keeps the pipeline from offering a flit ahead of it.
  logic  close_pending;
  logic  close_due;
  logic  close_send;
  side_t close_side;

  assign close_due = close_pending || (flush && (flit_index != '0));
  assign close_send = close_due && ((credits != '0) || out_credit);

  always_comb begin
    close_side = '0;
    close_side.eop = 1'b1;
    close_side.eos = 1'b1;
    close_side.err = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_pending <= 1'b0;
    end else begin
      close_pending <= close_due && !close_send;
    end
  end

  assign sent = (sum_valid && !flush) || close_send;
  assign credits_next = credits + CREDIT_W'(out_credit) - CREDIT_W'(sent);

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      seg_closed <= 1'b0;
      seg_closed_err <= 1'b0;
    end else begin
      out_valid <= sent;
      seg_closed <= sum_valid && sum_last && !flush;
      seg_closed_err <= sum_valid && sum_last && sum_err && !flush;
    end
  end

  // The close flit keeps the last data, which no receiver reads at pairs 0
  always_ff @(posedge clk) begin
    if (close_send) begin
      out_side <= close_side;
    end else if (sum_valid) begin
      out_data <= sum_data;
      out_side <= side;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      hold <= 1'b1;
    end else begin
      credits <= credits_next;
      hold <= credits_next == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= merge_busy || add_busy || sum_valid || close_due || (flit_index != '0) || (seq != '0);
    end
  end

`ifndef SYNTHESIS
  // Time 0 is left out: from a random start state the first clock edge comes before
  // the reset pin has reached rst_n.
  credit_in_hand: assert property (@(posedge clk) disable iff ($time == 0 || !rst_n) !(sum_valid && credits == '0));
  close_first: assert property (@(posedge clk) disable iff ($time == 0 || !rst_n) !(sum_valid && close_pending));
`endif

endmodule
