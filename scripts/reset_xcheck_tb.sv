// Four-state reset runs of the top and of the lane: every input that carries data is unknown,
// and no control output may be unknown from the end of reset on.
module reset_xcheck_top_tb;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [7:0]  nbr_in_ready;
  logic [7:0]  nbr_credit_valid;
  logic [7:0]  loc_in_ready;
  logic [7:0]  egr_valid;
  logic        reg_ack;
  int          unknown = 0;

  always #0.4445 clk = !clk;
  always #2.0 reg_clk = !reg_clk;

  larvikite_sre dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('x),
    .scan_out        (),
    .nbr_in_valid    ('0),
    .nbr_in_data     ('x),
    .nbr_in_side     ('x),
    .nbr_in_ready    (nbr_in_ready),
    .nbr_credit_valid(nbr_credit_valid),
    .nbr_credit_reset(),
    .nbr_credit_seg  (),
    .nbr_credit_gen  (),
    .nbr_credit_seq  (),
    .loc_in_valid    ('0),
    .loc_in_data     ('x),
    .loc_in_side     ('x),
    .loc_in_ready    (loc_in_ready),
    .egr_valid       (egr_valid),
    .egr_data        (),
    .egr_side        (),
    .egr_lane        (),
    .egr_grant       ('0),
    .reg_req         (1'b0),
    .reg_we          (1'bx),
    .reg_addr        ('x),
    .reg_wdata       ('x),
    .reg_ack         (reg_ack),
    .reg_rdata       ()
  );

  // Resets at their minimum lengths: 16 cycles of clk, 4 of reg_clk
  initial begin
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
  end

  always @(negedge clk) begin
    if (rst_n && $isunknown({nbr_in_ready, nbr_credit_valid, loc_in_ready, egr_valid})) begin
      unknown++;
      if (unknown <= 5)
        $error("reset_xcheck: top control output unknown at %0t: nbr_in_ready %b nbr_credit_valid %b loc_in_ready %b egr_valid %b",
               $time, nbr_in_ready, nbr_credit_valid, loc_in_ready, egr_valid);
    end
  end

  always @(negedge reg_clk) begin
    if (reg_rst_n && $isunknown(reg_ack)) begin
      unknown++;
      if (unknown <= 5)
        $error("reset_xcheck: top control output unknown at %0t: reg_ack %b", $time, reg_ack);
    end
  end

  initial begin
    repeat (400) @(posedge clk);
    $display("reset_xcheck: larvikite_sre %0d unknown control samples in 400 cycles", unknown);
    if (unknown == 0)
      $display("reset_xcheck: larvikite_sre PASS");
    else
      $display("reset_xcheck: larvikite_sre FAIL");
    $finish;
  end

endmodule

module reset_xcheck_lane_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic out_valid;
  logic nbr_credit_valid;
  logic loc_in_credit;
  logic csr_st_valid;
  logic pwr_busy;
  int   unknown = 0;

  always #0.4445 clk = !clk;

  sre_lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('x),
    .scan_out        (),
    .nbr_in_valid    (1'b0),
    .nbr_in_data     ('x),
    .nbr_in_side     ('x),
    .nbr_credit_valid(nbr_credit_valid),
    .nbr_credit_reset(),
    .nbr_credit_seg  (),
    .nbr_credit_gen  (),
    .nbr_credit_seq  (),
    .loc_in_valid    (1'b0),
    .loc_in_data     ('x),
    .loc_in_side     ('x),
    .loc_in_credit   (loc_in_credit),
    .out_valid       (out_valid),
    .out_data        (),
    .out_side        (),
    .out_credit      (1'b0),
    .csr_wr_valid    (1'b0),
    .csr_wr_addr     ('x),
    .csr_wr_data     ('x),
    .csr_st_valid    (csr_st_valid),
    .csr_st_addr     (),
    .csr_st_data     (),
    .pwr_busy        (pwr_busy)
  );

  initial begin
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(negedge clk) begin
    if (rst_n && $isunknown({out_valid, nbr_credit_valid, loc_in_credit, csr_st_valid, pwr_busy})) begin
      unknown++;
      if (unknown <= 5)
        $error("reset_xcheck: lane control output unknown at %0t: out_valid %b nbr_credit_valid %b loc_in_credit %b csr_st_valid %b pwr_busy %b",
               $time, out_valid, nbr_credit_valid, loc_in_credit, csr_st_valid, pwr_busy);
    end
  end

  initial begin
    repeat (400) @(posedge clk);
    $display("reset_xcheck: sre_lane %0d unknown control samples in 400 cycles", unknown);
    if (unknown == 0)
      $display("reset_xcheck: sre_lane PASS");
    else
      $display("reset_xcheck: sre_lane FAIL");
    $finish;
  end

endmodule
