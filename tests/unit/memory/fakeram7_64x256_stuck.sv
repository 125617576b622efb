// Test-only variant of the fakeram7_64x256 model: one bit can be made stuck by the testbench
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];

  // set by the testbench through a hierarchical reference
  bit         stuck_enable = 1'b0;
  int         stuck_word = 0;
  int         stuck_bit = 0;
  bit         stuck_value = 1'b0;

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else if (stuck_enable && addr_in == stuck_word[5:0]) begin
        rd_out <= mem[addr_in];
        rd_out[stuck_bit] <= stuck_value;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
