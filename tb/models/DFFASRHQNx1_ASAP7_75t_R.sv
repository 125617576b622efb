// Simulation model of the kit's DFFASRHQNx1 flop: asynchronous set and reset, set wins
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  logic state;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      state <= 1'b1;
    end else if (!RESETN) begin
      state <= 1'b0;
    end else begin
      state <= D;
    end
  end

  assign QN = !state;

endmodule
