// Neighbor ingress stages of one lane, and its credit messages on the way back.
// The lane takes a flit on every cycle that it runs, so ready only follows the power
// controller's accept bit. Ready is the register that qualifies the transfer, so no skid
// entry is needed. Lanes far from the west edge get one repeater stage in each direction.
// The west-edge registers and the repeater each take the synchronized reset through a copy
// of their own and report their occupancy to the power controller from a register.
module sre_nbr_stage
  import sre_pkg::*;
#(
  parameter bit REPEATER = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              accept,

  input  logic              pin_valid,
  input  logic [DATA_W-1:0] pin_data,
  input  logic [SIDE_W-1:0] pin_side,
  output logic              pin_ready,
  output logic              pin_pending,

  output logic              pin_credit_valid,
  output logic              pin_credit_reset,
  output logic [3:0]        pin_credit_seg,
  output logic              pin_credit_gen,
  output logic [SEQ_W-1:0]  pin_credit_seq,

  output logic              lane_valid,
  output logic [DATA_W-1:0] lane_data,
  output logic [SIDE_W-1:0] lane_side,

  input  logic              lane_credit_valid,
  input  logic              lane_credit_reset,
  input  logic [3:0]        lane_credit_seg,
  input  logic              lane_credit_gen,
  input  logic [SEQ_W-1:0]  lane_credit_seq,

  output logic              busy,
  output logic              repeater_busy
);

  localparam int FLIT_W = DATA_W + SIDE_W;
  localparam int MSG_W = 1 + 4 + 1 + SEQ_W;

  logic              edge_rst_n_q;
  logic              edge_busy_q;
  logic              ready_q;
  logic              pending_q;
  logic              in_valid_q;
  logic [FLIT_W-1:0] in_flit_q;
  logic              take;

  logic              fwd_valid;
  logic [FLIT_W-1:0] fwd_flit;
  logic              back_valid;
  logic [MSG_W-1:0]  back_msg;
  logic              out_valid_q;
  logic [MSG_W-1:0]  out_msg_q;

  assign take = pin_valid && ready_q;

  // West-edge reset copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_rst_n_q <= 1'b0;
    end else begin
      edge_rst_n_q <= 1'b1;
    end
  end

  // West-edge input register
  always_ff @(posedge clk) begin
    if (!edge_rst_n_q) begin
      ready_q <= 1'b0;
      pending_q <= 1'b0;
      in_valid_q <= 1'b0;
    end else begin
      ready_q <= accept;
      pending_q <= pin_valid && !ready_q;
      in_valid_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      in_flit_q <= {pin_side, pin_data};
    end
  end

  assign pin_ready = ready_q;
  assign pin_pending = pending_q;

  // Repeater stages toward and from the lane
  if (REPEATER) begin : g_repeater
    logic              rst_n_q;
    logic              rep_valid_q;
    logic [FLIT_W-1:0] rep_flit_q;
    logic              msg_valid_q;
    logic [MSG_W-1:0]  msg_q;
    logic              busy_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rst_n_q <= 1'b0;
      end else begin
        rst_n_q <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        rep_valid_q <= 1'b0;
        msg_valid_q <= 1'b0;
        busy_q <= 1'b0;
      end else begin
        rep_valid_q <= in_valid_q;
        msg_valid_q <= lane_credit_valid;
        busy_q <= rep_valid_q || msg_valid_q;
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid_q) begin
        rep_flit_q <= in_flit_q;
      end
    end

    always_ff @(posedge clk) begin
      if (lane_credit_valid) begin
        msg_q <= {lane_credit_reset, lane_credit_seg, lane_credit_gen, lane_credit_seq};
      end
    end

    assign fwd_valid = rep_valid_q;
    assign fwd_flit = rep_flit_q;
    assign back_valid = msg_valid_q;
    assign back_msg = msg_q;
    assign repeater_busy = busy_q;
  end else begin : g_direct
    assign fwd_valid = in_valid_q;
    assign fwd_flit = in_flit_q;
    assign back_valid = lane_credit_valid;
    assign back_msg = {lane_credit_reset, lane_credit_seg, lane_credit_gen, lane_credit_seq};
    assign repeater_busy = 1'b0;
  end

  assign lane_valid = fwd_valid;
  assign lane_data = fwd_flit[DATA_W-1:0];
  assign lane_side = fwd_flit[FLIT_W-1:DATA_W];

  // West-edge credit output register
  always_ff @(posedge clk) begin
    if (!edge_rst_n_q) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= back_valid;
    end
  end

  // The message fields are read only with pin_credit_valid, so they need no reset.
  always_ff @(posedge clk) begin
    if (back_valid) begin
      out_msg_q <= back_msg;
    end
  end

  assign pin_credit_valid = out_valid_q;
  assign {pin_credit_reset, pin_credit_seg, pin_credit_gen, pin_credit_seq} = out_msg_q;

  // Occupancy of the west-edge registers, for the power controller
  always_ff @(posedge clk) begin
    if (!edge_rst_n_q) begin
      edge_busy_q <= 1'b0;
    end else begin
      edge_busy_q <= in_valid_q || out_valid_q;
    end
  end

  assign busy = edge_busy_q;

endmodule
