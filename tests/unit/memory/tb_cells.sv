// Unit testbench of the clock gate, synchronizer and reset synchronizer on the kit's cell models
`timescale 1ns/1ps
module tb_cells;

  logic       clk = 1'b0;
  logic       en = 1'b0;
  logic       test_en = 1'b0;
  logic       gclk;
  logic       rst_n = 1'b0;
  logic [2:0] sync_d = '0;
  logic [2:0] sync_q;
  logic       rst_n_in = 1'b0;
  logic       test_mode = 1'b0;
  logic       rst_n_out;
  int         errors = 0;
  int         gated_edges = 0;

  always #5 clk = !clk;

  sre_clock_gate u_gate (
    .clk    (clk),
    .en     (en),
    .test_en(test_en),
    .gclk   (gclk)
  );

  sre_sync #(.WIDTH(3)) u_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (sync_d),
    .q    (sync_q)
  );

  sre_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n_in),
    .test_mode(test_mode),
    .rst_n_out(rst_n_out)
  );

  task automatic fail(string what);
    errors++;
    $display("ERROR at %0t: %s", $time, what);
  endtask

  always @(posedge gclk) begin
    gated_edges++;
  end

  // the gated clock never rises while clk is low
  always @(gclk) begin
    if (gclk && !clk) begin
      fail("gated clock high while clk is low");
    end
  end

  task automatic count_edges(int cycles, int want, string what);
    int edges_at_start;
    edges_at_start = gated_edges;
    repeat (cycles) @(negedge clk);
    if (gated_edges - edges_at_start != want) begin
      fail($sformatf("%s: %0d gated edges, expected %0d", what, gated_edges - edges_at_start,
                     want));
    end
  endtask

  // a hang counts as a failure
  initial begin
    #100us;
    $display("tb_cells: 0 passed, 1 failed (time-out)");
    $fatal(1, "tb_cells timed out");
  end

  initial begin
    // clock gate
    @(negedge clk);
    count_edges(5, 0, "disabled");
    en = 1'b1;
    count_edges(5, 5, "enabled");
    en = 1'b0;
    count_edges(5, 0, "disabled again");
    test_en = 1'b1;
    count_edges(5, 5, "test enable");
    test_en = 1'b0;
    // enable pulses while clk is high must not reach the gated clock
    @(posedge clk);
    #1 en = 1'b1;
    #2 en = 1'b0;
    count_edges(3, 0, "enable pulse in the high phase");

    // synchronizer: two edges from input to output
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    sync_d = 3'b101;
    @(posedge clk);
    #1;
    if (sync_q != 3'b000) fail("synchronizer passed data after one edge");
    @(posedge clk);
    #1;
    if (sync_q != 3'b101) fail("synchronizer did not pass data after two edges");
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    if (sync_q != 3'b000) fail("synchronizer not cleared by reset");

    // reset synchronizer: low at once, high after the second edge
    rst_n_in = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    if (rst_n_out !== 1'b0) fail("reset not asserted");
    #2 rst_n_in = 1'b1;
    #1;
    if (rst_n_out !== 1'b0) fail("reset left before any edge");
    @(posedge clk);
    #1;
    if (rst_n_out !== 1'b0) fail("reset left after one edge");
    @(posedge clk);
    #1;
    if (rst_n_out !== 1'b1) fail("reset still asserted after two edges");
    #2 rst_n_in = 1'b0;
    #1;
    if (rst_n_out !== 1'b0) fail("reset not asserted without a clock edge");
    #5 rst_n_in = 1'b1;
    @(posedge clk);
    #1;
    if (rst_n_out !== 1'b0) fail("reset left after one edge, second time");
    @(posedge clk);
    #1;
    if (rst_n_out !== 1'b1) fail("reset still asserted after two edges, second time");

    // test mode: the pin drives the reset
    test_mode = 1'b1;
    rst_n_in = 1'b0;
    #1;
    if (rst_n_out !== 1'b0) fail("test mode: reset not taken from the pin");
    #1 rst_n_in = 1'b1;
    #1;
    if (rst_n_out !== 1'b1) fail("test mode: release not taken from the pin");

    if (errors == 0) begin
      $display("tb_cells: 1 passed, 0 failed");
    end else begin
      $display("tb_cells: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "tb_cells failed");
    end
    $finish;
  end

endmodule
