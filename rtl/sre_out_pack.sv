// Result chunking, egress credits and the lane's output register
//
// Each result flit gets the next hop's sideband: a chunk header on its first
// flit, eop on the sixteenth flit or the segment's last, and eos, err and the
// pair count on the last. A flit is sent only with an egress credit in hand;
// when the count will be 0 next cycle, hold freezes the merge pipeline.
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

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid <= 1'b0;
      seg_closed <= 1'b0;
      seg_closed_err <= 1'b0;
    end else begin
      out_valid <= sum_valid;
      seg_closed <= sum_valid && sum_last;
      seg_closed_err <= sum_valid && sum_last && sum_err;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      out_data <= sum_data;
      out_side <= side;
    end
  end

  // Egress credits; the flush leaves the count alone because the egress
  // buffer in the top keeps its flits.
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;
  logic                sent;

  assign sent = sum_valid && !flush;
  assign credits_next = credits + CREDIT_W'(out_credit) - CREDIT_W'(sent);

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
      busy <= merge_busy || add_busy || sum_valid || (flit_index != '0) || (seq != '0);
    end
  end

`ifndef SYNTHESIS
  credit_in_hand: assert property (@(posedge clk) disable iff (!rst_n) !(sum_valid && credits == '0));
`endif

endmodule
