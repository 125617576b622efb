// Scan shift through every chain of the lane netlist: a random pattern goes in at scan_in and
// must leave scan_out after exactly the chain's length in flops, at the chain's polarity.
module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int EXTRA = 256;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  int                length [CHAINS];
  int                invert [CHAINS];
  int                longest = 0;
  int                errors = 0;
  int                checked = 0;
  logic [CHAINS-1:0] pattern [$];

  always #5 clk = !clk;

  sre_lane dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .nbr_in_valid    (1'b0),
    .nbr_in_data     ('0),
    .nbr_in_side     ('0),
    .nbr_credit_valid(),
    .nbr_credit_reset(),
    .nbr_credit_seg  (),
    .nbr_credit_gen  (),
    .nbr_credit_seq  (),
    .loc_in_valid    (1'b0),
    .loc_in_data     ('0),
    .loc_in_side     ('0),
    .loc_in_credit   (),
    .out_valid       (),
    .out_data        (),
    .out_side        (),
    .out_credit      (1'b0),
    .csr_wr_valid    (1'b0),
    .csr_wr_addr     ('0),
    .csr_wr_data     ('0),
    .csr_st_valid    (),
    .csr_st_addr     (),
    .csr_st_data     (),
    .pwr_busy        ()
  );

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", c), invert[c]))
        $fatal(1, "scan_shift: no length or polarity given for chain %0d", c);
      if (length[c] > longest)
        longest = length[c];
    end

    // Shift: new bit before each rising edge, scan_out compared after it
    for (int shift = 0; shift < longest + EXTRA; shift++) begin
      @(negedge clk);
      scan_in = CHAINS'($urandom);
      pattern.push_back(scan_in);
      @(posedge clk);
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        if (shift + 1 >= length[c] && shift + 1 < length[c] + EXTRA) begin
          checked++;
          if (scan_out[c] !== (pattern[shift + 1 - length[c]][c] ^ invert[c][0])) begin
            errors++;
            if (errors <= 5)
              $error("scan_shift: chain %0d after %0d shifts gives %b, expected %b", c, shift + 1,
                     scan_out[c], pattern[shift + 1 - length[c]][c] ^ invert[c][0]);
          end
        end
      end
    end

    $display("scan_shift: %0d of %0d compared bits wrong over %0d chains", errors, checked, CHAINS);
    if (errors == 0 && checked == CHAINS * EXTRA)
      $display("scan_shift: PASS");
    else
      $display("scan_shift: FAIL");
    $finish;
  end

endmodule
