// Local ingress register of one lane, in the band next to the south pins' entry.
// Ready is a register computed from a count of the lane's free staging places: the first
// flit of a chunk spends one place and the rest of the chunk needs none, so ready stays
// high inside a chunk. The lane returns one credit pulse per freed place.
// The stage takes the synchronized reset and the power controller's accept bit through
// registers of its own, because it sits far from the middle of the band.
module sre_loc_stage
  import sre_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              accept,

  input  logic              pin_valid,
  input  logic [DATA_W-1:0] pin_data,
  input  logic [SIDE_W-1:0] pin_side,
  output logic              pin_ready,
  output logic              pin_pending,

  output logic              lane_valid,
  output logic [DATA_W-1:0] lane_data,
  output logic [SIDE_W-1:0] lane_side,
  input  logic              lane_credit,

  output logic              busy
);

  localparam int PLACES = 8;

  logic              rst_n_q;
  logic              accept_q;
  logic              ready_q;
  logic              pending_q;
  logic              valid_q;
  logic [DATA_W-1:0] data_q;
  logic [SIDE_W-1:0] side_q;
  logic [3:0]        places_q;
  logic              in_chunk_q;

  logic              take;
  logic              spend;
  logic [3:0]        places_plus;
  logic [3:0]        places_next;
  logic              in_chunk_next;

  // Reset and accept copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rst_n_q <= 1'b0;
    end else begin
      rst_n_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= accept;
    end
  end

  assign take = pin_valid && ready_q;
  assign spend = take && pin_side[SIDE_SOP];

  // Staging place count
  // A first flit that arrives with no place left can only come from a malformed chunk
  // (a new sop before the last eop); the count then stays at zero instead of wrapping.
  assign places_plus = places_q + {3'b000, lane_credit};
  assign places_next = (spend && places_plus != 4'd0) ? places_plus - 4'd1 : places_plus;
  assign in_chunk_next = take ? (pin_side[SIDE_SOP] || in_chunk_q) && !pin_side[SIDE_EOP] : in_chunk_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      places_q <= 4'(PLACES);
    end else if (spend || lane_credit) begin
      places_q <= places_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      in_chunk_q <= 1'b0;
    end else if (take) begin
      in_chunk_q <= in_chunk_next;
    end
  end

  // Handshake and input register
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ready_q <= 1'b0;
      pending_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      ready_q <= accept_q && (in_chunk_next || places_next != 4'd0);
      pending_q <= pin_valid && !ready_q;
      valid_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      data_q <= pin_data;
      side_q <= pin_side;
    end
  end

  assign pin_ready = ready_q;
  assign pin_pending = pending_q;
  assign lane_valid = valid_q;
  assign lane_data = data_q;
  assign lane_side = side_q;
  assign busy = valid_q;

endmodule
