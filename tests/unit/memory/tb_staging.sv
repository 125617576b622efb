// Unit testbench of sre_staging: local chunks in, headers to a tracker model, flits to a merge
// model on credits, place credits back to a model of the top's credit count
`timescale 1ns/1ps
module tb_staging;

  import sre_pkg::*;

  localparam int MERGE_DEPTH = 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         flush = 1'b0;
  logic         wr_valid = 1'b0;
  logic [255:0] wr_data = '0;
  logic [24:0]  wr_side = '0;
  logic         credit_return = 1'b0;
  logic         loc_in_credit;
  logic         hdr_valid;
  logic [24:0]  hdr_side;
  logic         hdr_take = 1'b0;
  logic         loc_valid;
  logic [255:0] loc_data;
  logic [24:0]  loc_side;
  logic         loc_credit = 1'b0;
  logic         busy;
  logic [1:0]   bist_error;

  always #5 clk = !clk;

  sre_staging #(
    .PREFETCH_DEPTH(MERGE_DEPTH)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .wr_side      (wr_side),
    .credit_return(credit_return),
    .loc_in_credit(loc_in_credit),
    .hdr_valid    (hdr_valid),
    .hdr_side     (hdr_side),
    .hdr_take     (hdr_take),
    .loc_valid    (loc_valid),
    .loc_data     (loc_data),
    .loc_side     (loc_side),
    .loc_credit   (loc_credit),
    .busy         (busy),
    .bist_enable  (1'b0),
    .bist_read    (1'b0),
    .bist_write   (1'b0),
    .bist_addr    (6'd0),
    .bist_data    (1'b0),
    .bist_error   (bist_error)
  );

  logic         sram_ce [2];
  logic         sram_we [2];
  logic [5:0]   sram_addr [2];
  logic [255:0] sram_wd [2];

  for (genvar b = 0; b < 2; b++) begin : g_probe
    assign sram_ce[b] = dut.g_bank[b].u_bank.u_sram.ce_in;
    assign sram_we[b] = dut.g_bank[b].u_bank.u_sram.we_in;
    assign sram_addr[b] = dut.g_bank[b].u_bank.u_sram.addr_in;
    assign sram_wd[b] = dut.g_bank[b].u_bank.u_sram.wd_in;
  end

  typedef struct {
    logic [255:0] data;
    logic [24:0]  side;
  } flit_t;

  typedef struct {
    int bank;
    logic [255:0] data;
  } write_t;

  // scoreboard
  flit_t        link_flits [$];
  int           link_fate = 0;
  flit_t        expect_flits [$];
  logic [24:0]  expect_headers [$];
  flit_t        merge_queue [$];
  write_t       pending [$];
  longint       read_due [$];
  int           top_credits = 8;
  int           merge_credits_out = MERGE_DEPTH;
  int           merge_credits_to_send = 0;
  int           errors = 0;
  longint       cycle = 0;
  int           flits_out = 0;
  int           chunks_in = 0;
  int           credit_meets = 0;
  int           alloc_index = 0;
  int           fixed_length = 0;
  int           timed_flits = 0;

  // settings of the current phase
  int           send_percent = 100;
  int           take_percent = 100;
  int           pop_percent = 100;
  int           drop_percent = 0;
  bit           traffic_on = 1'b0;
  bit           single_credits = 1'b0;
  longint       credit_sent_at [$];

  task automatic fail(string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic logic [24:0] out_side(logic [24:0] in, bit first, bit last);
    side_t s;
    side_t r;
    s = side_t'(in);
    r = '0;
    if (first) begin
      r = s;
    end else if (last) begin
      r.eop = 1'b1;
      r.eos = s.eos;
      r.err = s.err;
      r.pairs = s.pairs;
    end else begin
      r.pairs = 3'd4;
    end
    return r;
  endfunction

  // monitor
  always @(posedge clk) begin
    if (rst_n) begin
      int events;
      cycle++;

      if (loc_in_credit) begin
        top_credits++;
        if (top_credits > 8) begin
          fail("more place credits than places");
        end
      end

      events = int'(credit_return) + int'(dut.rd_fire && dut.rd_last);
      if (events > 1) begin
        credit_meets++;
      end

      if (loc_valid) begin
        flit_t f;
        f.data = loc_data;
        f.side = loc_side;
        merge_queue.push_back(f);
        merge_credits_out--;
        if (merge_queue.size() > MERGE_DEPTH || merge_credits_out < 0) begin
          fail("flit without a merge credit");
        end
        if (read_due.size() == 0 || read_due[0] != cycle) begin
          fail("flit without its read two cycles before");
        end else begin
          void'(read_due.pop_front());
        end
        if (single_credits) begin
          if (credit_sent_at.size() == 0 || credit_sent_at[0] + 2 != cycle) begin
            fail("flit not two cycles after its credit");
          end else begin
            void'(credit_sent_at.pop_front());
            timed_flits++;
          end
        end
        flits_out++;
      end

      if (wr_valid && !flush) begin
        side_t s;
        write_t w;
        s = side_t'(wr_side);
        if (s.sop) begin
          alloc_index = 0;
        end
        w.bank = alloc_index % 2;
        w.data = wr_data;
        pending.push_back(w);
        alloc_index++;
      end

      for (int b = 0; b < 2; b++) begin
        if (sram_ce[b] && !sram_we[b]) begin
          read_due.push_back(cycle + 2);
        end
        if (sram_ce[b] && sram_we[b]) begin
          int found;
          found = -1;
          foreach (pending[i]) begin
            if (found < 0 && pending[i].bank == b && pending[i].data == sram_wd[b]) begin
              found = i;
            end
          end
          if (found < 0) begin
            fail($sformatf("bank %0d written with data that is not owed", b));
          end else begin
            pending.delete(found);
          end
        end
      end
      if (sram_ce[0] && !sram_we[0] && sram_ce[1] && !sram_we[1]) begin
        fail("two reads in one cycle");
      end

      if (flush) begin
        pending.delete();
        while (read_due.size() > 0 && read_due[read_due.size() - 1] > cycle) begin
          void'(read_due.pop_back());
        end
      end
    end
  end

  // driver
  always @(negedge clk) begin
    if (rst_n && !flush) begin
      // merge: take a flit, then give its place back as a credit
      loc_credit = 1'b0;
      if (merge_queue.size() > 0 && $urandom_range(99) < pop_percent) begin
        flit_t got;
        flit_t want;
        got = merge_queue.pop_front();
        if (expect_flits.size() == 0) begin
          fail("flit that was never written");
        end else begin
          want = expect_flits.pop_front();
          if (got.data != want.data || got.side != want.side) begin
            fail($sformatf("flit mismatch: side %h, expected %h", got.side, want.side));
          end
        end
        merge_credits_to_send++;
      end
      if (merge_credits_to_send > 0 && (!single_credits || $urandom_range(9) == 0)) begin
        loc_credit = 1'b1;
        merge_credits_to_send--;
        merge_credits_out++;
        if (single_credits) begin
          credit_sent_at.push_back(cycle + 1);
        end
      end

      // tracker: take headers in order
      hdr_take = 1'b0;
      if (hdr_valid && $urandom_range(99) < take_percent) begin
        if (expect_headers.size() == 0) begin
          fail("header that was never written");
        end else if (expect_headers.pop_front() != hdr_side) begin
          fail("header mismatch");
        end
        hdr_take = 1'b1;
      end

      // top and local ingress: a chunk's sop spends a place credit
      wr_valid = 1'b0;
      credit_return = 1'b0;
      if (link_flits.size() == 0 && traffic_on && top_credits > 0
          && $urandom_range(99) < send_percent) begin
        int length;
        side_t head;
        top_credits--;
        chunks_in++;
        length = (fixed_length != 0) ? fixed_length : $urandom_range(1, 16);
        head = side_t'($urandom);
        head.sop = 1'b1;
        for (int i = 0; i < length; i++) begin
          flit_t f;
          side_t s;
          s = (i == 0) ? head : side_t'($urandom);
          s.sop = (i == 0);
          s.eop = (i == length - 1);
          if (i != length - 1) begin
            s.eos = 1'b0;
            s.pairs = 3'd4;
          end else begin
            s.pairs = 3'($urandom_range(4));
          end
          f.side = s;
          for (int k = 0; k < 8; k++) begin
            f.data[32*k +: 32] = $urandom;
          end
          link_flits.push_back(f);
        end
        // 0 keep, 1 drop with credit return, 2 replace with a one-flit error chunk
        link_fate = ($urandom_range(99) < drop_percent) ? $urandom_range(1, 2) : 0;
      end
      if (link_flits.size() > 0) begin
        flit_t f;
        side_t s;
        f = link_flits.pop_front();
        s = side_t'(f.side);
        if (link_fate == 0) begin
          wr_valid = 1'b1;
          wr_data = f.data;
          wr_side = f.side;
          expect_flits.push_back('{f.data, out_side(f.side, s.sop, s.eop)});
          if (s.sop) begin
            expect_headers.push_back(f.side);
          end
        end else if (s.sop && link_fate == 1) begin
          credit_return = 1'b1;
        end else if (s.sop) begin
          s.eop = 1'b1;
          s.eos = 1'b1;
          s.err = 1'b1;
          s.pairs = '0;
          wr_valid = 1'b1;
          wr_data = f.data;
          wr_side = s;
          expect_flits.push_back('{f.data, s});
          expect_headers.push_back(s);
        end
      end
    end
  end

  task automatic settle();
    int timeout;
    traffic_on = 1'b0;
    timeout = 0;
    while ((link_flits.size() != 0 || expect_flits.size() != 0 || merge_queue.size() != 0)
           && timeout < 5000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic check_quiet(string name);
    if (top_credits != 8) begin
      fail($sformatf("%s: top holds %0d place credits, not 8", name, top_credits));
    end
    if (expect_flits.size() != 0 || expect_headers.size() != 0 || merge_queue.size() != 0) begin
      fail($sformatf("%s: flits or headers left over", name));
    end
    if (busy) begin
      fail($sformatf("%s: busy while empty", name));
    end
    $display("%-28s chunks %0d, flits out %0d, credit meets %0d", name, chunks_in, flits_out,
             credit_meets);
  endtask

  task automatic run_phase(string name, int cycles, int sp, int tp, int pp, int dp);
    send_percent = sp;
    take_percent = tp;
    pop_percent = pp;
    drop_percent = dp;
    traffic_on = 1'b1;
    repeat (cycles) @(posedge clk);
    settle();
    check_quiet(name);
  endtask

  // a hang counts as a failure
  initial begin
    #2ms;
    $display("tb_staging: 0 passed, 1 failed (time-out)");
    $fatal(1, "tb_staging timed out");
  end

  initial begin
    int start_flits;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    run_phase("full rate", 3000, 100, 100, 100, 0);
    run_phase("slow merge", 3000, 100, 100, 30, 0);
    run_phase("slow tracker", 3000, 100, 20, 100, 0);
    run_phase("drops and error chunks", 3000, 80, 70, 70, 30);

    // sustained rate from a full staging memory
    fixed_length = 16;
    take_percent = 100;
    pop_percent = 0;
    drop_percent = 0;
    send_percent = 100;
    traffic_on = 1'b1;
    wait (top_credits == 0);
    traffic_on = 1'b0;
    wait (link_flits.size() == 0);
    repeat (20) @(posedge clk);
    pop_percent = 100;
    repeat (10) @(posedge clk);
    start_flits = flits_out;
    repeat (40) @(posedge clk);
    $display("flits in 40 cycles from a full memory: %0d", flits_out - start_flits);
    if (flits_out - start_flits != 40) begin
      fail("staging does not sustain one flit per cycle");
    end
    settle();
    check_quiet("sustained");

    // single credits: each flit exactly two cycles after its credit
    traffic_on = 1'b1;
    pop_percent = 0;
    wait (top_credits == 0);
    traffic_on = 1'b0;
    wait (link_flits.size() == 0);
    wait (merge_queue.size() == MERGE_DEPTH);
    repeat (10) @(posedge clk);
    single_credits = 1'b1;
    pop_percent = 100;
    repeat (400) @(posedge clk);
    single_credits = 1'b0;
    $display("flits timed against a single credit: %0d", timed_flits);
    if (timed_flits < 20) begin
      fail("too few single-credit flits");
    end
    settle();
    check_quiet("credit to flit latency");
    fixed_length = 0;

    // flush in mid-traffic, with a new sop and a credit return in the flush cycle
    run_phase("before flush", 500, 100, 60, 50, 20);
    traffic_on = 1'b1;
    repeat (300) @(posedge clk);
    wait (link_flits.size() > 2 && top_credits > 1);
    @(posedge clk);
    #1;
    flush = 1'b1;
    link_flits.delete();
    top_credits -= 2;
    wr_valid = 1'b1;
    wr_side = 25'h1;
    credit_return = 1'b1;
    hdr_take = 1'b0;
    loc_credit = 1'b0;
    @(posedge clk);
    #1;
    flush = 1'b0;
    wr_valid = 1'b0;
    credit_return = 1'b0;
    expect_flits.delete();
    expect_headers.delete();
    merge_queue.delete();
    merge_credits_out = MERGE_DEPTH;
    merge_credits_to_send = 0;
    settle();
    check_quiet("flush");
    run_phase("after flush", 3000, 100, 80, 80, 10);

    if (errors == 0) begin
      $display("tb_staging: 1 passed, 0 failed");
    end else begin
      $display("tb_staging: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "tb_staging failed");
    end
    $finish;
  end

endmodule
