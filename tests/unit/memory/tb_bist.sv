// Unit testbench of sre_bist driving the reorder and staging memories as the lane wires them
`timescale 1ns/1ps
module tb_bist;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       start = 1'b0;
  logic       busy;
  logic       done;
  logic [5:0] fail;
  logic       bist_enable;
  logic       bist_read;
  logic       bist_write;
  logic [5:0] bist_addr;
  logic       bist_data;
  logic [3:0] reorder_error;
  logic [1:0] staging_error;

  always #5 clk = !clk;

  sre_bist u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .busy       (busy),
    .done       (done),
    .fail       (fail),
    .bist_enable(bist_enable),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_error ({staging_error, reorder_error})
  );

  sre_reorder u_reorder (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (1'b0),
    .wr_valid       (1'b0),
    .wr_slot        (4'd0),
    .wr_index       (4'd0),
    .wr_data        ('0),
    .wr_retire_valid(),
    .wr_retire_slot (),
    .wr_retire_index(),
    .rd_valid       (1'b0),
    .rd_ready       (),
    .rd_slot        (4'd0),
    .rd_index       (4'd0),
    .rd_data_valid  (),
    .rd_data        (),
    .busy           (),
    .bist_enable    (bist_enable),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_error     (reorder_error)
  );

  sre_staging u_staging (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (1'b0),
    .wr_valid     (1'b0),
    .wr_data      ('0),
    .wr_side      ('0),
    .credit_return(1'b0),
    .loc_in_credit(),
    .hdr_valid    (),
    .hdr_side     (),
    .hdr_take     (1'b0),
    .loc_valid    (),
    .loc_data     (),
    .loc_side     (),
    .loc_credit   (1'b0),
    .busy         (),
    .bist_enable  (bist_enable),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_error   (staging_error)
  );

  // SRAM enables, banks 0 to 3 reorder, 4 and 5 staging
  logic sram_ce [6];
  logic sram_we [6];
  assign sram_ce[0] = u_reorder.g_bank[0].u_bank.u_sram.ce_in;
  assign sram_ce[1] = u_reorder.g_bank[1].u_bank.u_sram.ce_in;
  assign sram_ce[2] = u_reorder.g_bank[2].u_bank.u_sram.ce_in;
  assign sram_ce[3] = u_reorder.g_bank[3].u_bank.u_sram.ce_in;
  assign sram_ce[4] = u_staging.g_bank[0].u_bank.u_sram.ce_in;
  assign sram_ce[5] = u_staging.g_bank[1].u_bank.u_sram.ce_in;
  assign sram_we[0] = u_reorder.g_bank[0].u_bank.u_sram.we_in;
  assign sram_we[1] = u_reorder.g_bank[1].u_bank.u_sram.we_in;
  assign sram_we[2] = u_reorder.g_bank[2].u_bank.u_sram.we_in;
  assign sram_we[3] = u_reorder.g_bank[3].u_bank.u_sram.we_in;
  assign sram_we[4] = u_staging.g_bank[0].u_bank.u_sram.we_in;
  assign sram_we[5] = u_staging.g_bank[1].u_bank.u_sram.we_in;

  typedef struct {
    bit       read;
    bit       value;
    bit [5:0] address;
  } op_t;

  op_t     march [$];
  int      errors = 0;
  int      accesses = 0;
  longint  cycle = 0;

  task automatic fail_test(string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // March C- written out, one entry per access
  task automatic build_march();
    march.delete();
    for (int a = 0; a < 64; a++) march.push_back('{0, 0, a[5:0]});
    for (int a = 0; a < 64; a++) begin
      march.push_back('{1, 0, a[5:0]});
      march.push_back('{0, 1, a[5:0]});
    end
    for (int a = 0; a < 64; a++) begin
      march.push_back('{1, 1, a[5:0]});
      march.push_back('{0, 0, a[5:0]});
    end
    for (int a = 63; a >= 0; a--) begin
      march.push_back('{1, 0, a[5:0]});
      march.push_back('{0, 1, a[5:0]});
    end
    for (int a = 63; a >= 0; a--) begin
      march.push_back('{1, 1, a[5:0]});
      march.push_back('{0, 0, a[5:0]});
    end
    for (int a = 0; a < 64; a++) march.push_back('{1, 0, a[5:0]});
  endtask

  // every enable is the access that the march owes next
  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;
      for (int b = 0; b < 6; b++) begin
        if (sram_ce[b] != sram_ce[0] || (sram_ce[b] && sram_we[b] != sram_we[0])) begin
          fail_test($sformatf("bank %0d out of step with bank 0", b));
        end
      end
      if (sram_ce[0] && !(bist_enable && (bist_read || bist_write))) begin
        fail_test("SRAM enabled without a BIST access");
      end
      if (bist_enable && (bist_read || bist_write)) begin
        op_t op;
        if (!sram_ce[0] || sram_we[0] != bist_write) begin
          fail_test("BIST access did not reach the SRAM");
        end
        if (march.size() == 0) begin
          fail_test("access beyond the march");
        end else begin
          op = march.pop_front();
          if (op.read != bist_read || op.value != bist_data || op.address != bist_addr) begin
            fail_test($sformatf("march step %0d: got r%0b %0b @%0d, want r%0b %0b @%0d", accesses,
                                bist_read, bist_data, bist_addr, op.read, op.value, op.address));
          end
        end
        accesses++;
      end
    end
  end

  task automatic run_bist(logic [5:0] want_fail);
    int length;
    build_march();
    accesses = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (!busy) begin
      fail_test("not busy after start");
    end
    length = 1;
    while (!done && length < 2000) begin
      @(negedge clk);
      length++;
      if (!done && !busy) begin
        fail_test("neither busy nor done");
      end
    end
    if (busy) begin
      fail_test("busy with done");
    end
    if (march.size() != 0) begin
      fail_test($sformatf("%0d march steps missing", march.size()));
    end
    if (fail != want_fail) begin
      fail_test($sformatf("fail bits %b, expected %b", fail, want_fail));
    end
    $display("BIST run: %0d cycles, %0d accesses, fail bits %b (expected %b)", length, accesses,
             fail, want_fail);
  endtask

  // a hang counts as a failure
  initial begin
    #1ms;
    $display("tb_bist: 0 passed, 1 failed (time-out)");
    $fatal(1, "tb_bist timed out");
  end

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

`ifdef STUCK_MODEL
    // reorder bank 2 bit 200 of word 37 stuck at 1, staging bank 1 bit 3 of word 0 stuck at 0
    u_reorder.g_bank[2].u_bank.u_sram.stuck_word = 37;
    u_reorder.g_bank[2].u_bank.u_sram.stuck_bit = 200;
    u_reorder.g_bank[2].u_bank.u_sram.stuck_value = 1'b1;
    u_reorder.g_bank[2].u_bank.u_sram.stuck_enable = 1'b1;
    u_staging.g_bank[1].u_bank.u_sram.stuck_word = 0;
    u_staging.g_bank[1].u_bank.u_sram.stuck_bit = 3;
    u_staging.g_bank[1].u_bank.u_sram.stuck_value = 1'b0;
    u_staging.g_bank[1].u_bank.u_sram.stuck_enable = 1'b1;
    run_bist(6'b100100);
    u_staging.g_bank[1].u_bank.u_sram.stuck_enable = 1'b0;
    run_bist(6'b000100);
`else
    run_bist(6'b000000);
    run_bist(6'b000000);
`endif

    if (errors == 0) begin
      $display("tb_bist: 1 passed, 0 failed");
    end else begin
      $display("tb_bist: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "tb_bist failed");
    end
    $finish;
  end

endmodule
