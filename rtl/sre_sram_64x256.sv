// One 64 x 256 bank with its BIST access mux and read compare
module sre_sram_64x256 (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         read,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,

  input  logic         bist_enable,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [5:0]   bist_addr,
  input  logic         bist_data,
  output logic         bist_error
);

  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [255:0] sram_wdata;
  logic         check;
  logic         expect_one;
  logic         mismatch;

  // access select
  assign sram_ce = bist_enable ? (bist_read | bist_write) : (read | write);
  assign sram_we = bist_enable ? bist_write : write;
  assign sram_addr = bist_enable ? bist_addr : addr;
  assign sram_wdata = bist_enable ? {256{bist_data}} : wdata;

  fakeram7_64x256 u_sram (
    .clk    (clk),
    .ce_in  (sram_ce),
    .we_in  (sram_we),
    .addr_in(sram_addr),
    .wd_in  (sram_wdata),
    .rd_out (rdata)
  );

  // BIST compare in the cycle after its read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      expect_one <= 1'b0;
    end else begin
      check <= bist_enable & bist_read;
      expect_one <= bist_data;
    end
  end

  assign mismatch = expect_one ? !(&rdata) : (|rdata);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_error <= 1'b0;
    end else begin
      bist_error <= check & mismatch;
    end
  end

endmodule
