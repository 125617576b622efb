// Reset synchronizer: asserts at once, releases at the second clk edge after the pin rises.
// The stages are the kit's only flop with asynchronous set and reset, instantiated by name so
// that synthesis keeps both of them and scan replacement leaves them alone.
module sre_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_qn;
  logic stage2_qn;

  // stage 1 is set in reset, so its QN stays 0 until the first edge after release
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK   (clk),
    .D     (1'b0),
    .SETN  (rst_n_in),
    .RESETN(1'b1),
    .QN    (stage1_qn)
  );

  // stage 2 is cleared in reset and loads stage 1's QN, so its QN falls at the second edge
  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK   (clk),
    .D     (stage1_qn),
    .SETN  (1'b1),
    .RESETN(rst_n_in),
    .QN    (stage2_qn)
  );

  // scan drives the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : !stage2_qn;

endmodule
