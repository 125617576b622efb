// Scan shift through every chain of a netlist: a random pattern goes in at scan_in and must
// leave scan_out after exactly the chain's length in flops, at the chain's polarity.
module scan_shift_check #(
  parameter int    CHAINS = 4,
  parameter string LEVEL  = "sre_lane"
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int EXTRA = 256;

  int                length [CHAINS];
  int                invert [CHAINS];
  int                longest = 0;
  int                errors = 0;
  int                checked = 0;
  logic [CHAINS-1:0] pattern [$];

  initial begin
    scan_in = '0;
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
      scan_in = CHAINS'({$urandom, $urandom});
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

    $display("scan_shift: %s %0d of %0d compared bits wrong over %0d chains", LEVEL, errors, checked, CHAINS);
    if (errors == 0 && checked == CHAINS * EXTRA)
      $display("scan_shift: PASS");
    else
      $display("scan_shift: FAIL");
    $finish;
  end

endmodule

// Lane: four chains
module scan_shift_tb;

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  always #5 clk = !clk;

  scan_shift_check #(.CHAINS(4), .LEVEL("sre_lane")) check (.clk, .scan_in, .scan_out);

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

endmodule

// Top: chains 0 to 15 through the lanes, 16 to 23 of the top's own flops. The shift clock
// drives clk and reg_clk alike, since chain 23 holds the register port's flops.
module scan_shift_top_tb;

  logic        clk = 1'b0;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  always #5 clk = !clk;

  scan_shift_check #(.CHAINS(24), .LEVEL("larvikite_sre")) check (.clk, .scan_in, .scan_out);

  larvikite_sre dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .reg_clk         (clk),
    .reg_rst_n       (1'b1),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .nbr_in_valid    ('0),
    .nbr_in_data     ('0),
    .nbr_in_side     ('0),
    .nbr_in_ready    (),
    .nbr_credit_valid(),
    .nbr_credit_reset(),
    .nbr_credit_seg  (),
    .nbr_credit_gen  (),
    .nbr_credit_seq  (),
    .loc_in_valid    ('0),
    .loc_in_data     ('0),
    .loc_in_side     ('0),
    .loc_in_ready    (),
    .egr_valid       (),
    .egr_data        (),
    .egr_side        (),
    .egr_lane        (),
    .egr_grant       ('0),
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        ('0),
    .reg_wdata       ('0),
    .reg_ack         (),
    .reg_rdata       ()
  );

endmodule
