// Enable check at the pins of every fakeram7_64x256, bound into the netlist simulation.
// Each stored flit is written once and read once by the merge, so a read is an access only when
// its word was written since that word's last read; any other enabled read is an idle enable.
module sram_enable_monitor (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [5:0] addr_in
);

  logic [63:0] stored;
  logic        armed;
  int          writes;
  int          reads;
  int          idle_reads;

  initial begin
    stored = '0;
    armed = 1'b0;
    writes = 0;
    reads = 0;
    idle_reads = 0;
  end

  // Nothing is judged before reset has made the pins known for the first time.
  always @(posedge clk) begin
    if (!$isunknown({ce_in, we_in}) && (!ce_in || !$isunknown(addr_in))) begin
      armed <= 1'b1;
    end
    if (armed) begin
      if ($isunknown({ce_in, we_in}) || (ce_in && $isunknown(addr_in))) begin
        $error("sram_enable: %m unknown enable, write or address at %0t", $time);
      end else if (ce_in && we_in) begin
        stored[addr_in] <= 1'b1;
        writes <= writes + 1;
      end else if (ce_in) begin
        reads <= reads + 1;
        stored[addr_in] <= 1'b0;
        if (!stored[addr_in]) begin
          idle_reads <= idle_reads + 1;
          if (idle_reads < 5) begin
            $error("sram_enable: %m read of address %0d with nothing stored at %0t", addr_in, $time);
          end
        end
      end
    end
  end

  final begin
    $display("sram_enable: %m writes %0d reads %0d idle_reads %0d armed %0d", writes, reads, idle_reads, armed);
  end

endmodule

bind fakeram7_64x256 sram_enable_monitor u_enable_monitor (
  .clk    (clk),
  .ce_in  (ce_in),
  .we_in  (we_in),
  .addr_in(addr_in)
);
