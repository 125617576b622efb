// Unit testbench of sre_reorder: chunk writes against sequencer reads in several traffic patterns
`timescale 1ns/1ps
module tb_reorder;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         flush = 1'b0;
  logic         wr_valid = 1'b0;
  logic [3:0]   wr_slot = '0;
  logic [3:0]   wr_index = '0;
  logic [255:0] wr_data = '0;
  logic         wr_retire_valid;
  logic [3:0]   wr_retire_slot;
  logic [3:0]   wr_retire_index;
  logic         rd_valid = 1'b0;
  logic         rd_ready;
  logic [3:0]   rd_slot = '0;
  logic [3:0]   rd_index = '0;
  logic         rd_data_valid;
  logic [255:0] rd_data;
  logic         busy;
  logic [3:0]   bist_error;

  always #5 clk = !clk;

  sre_reorder dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .wr_valid       (wr_valid),
    .wr_slot        (wr_slot),
    .wr_index       (wr_index),
    .wr_data        (wr_data),
    .wr_retire_valid(wr_retire_valid),
    .wr_retire_slot (wr_retire_slot),
    .wr_retire_index(wr_retire_index),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_slot        (rd_slot),
    .rd_index       (rd_index),
    .rd_data_valid  (rd_data_valid),
    .rd_data        (rd_data),
    .busy           (busy),
    .bist_enable    (1'b0),
    .bist_read      (1'b0),
    .bist_write     (1'b0),
    .bist_addr      (6'd0),
    .bist_data      (1'b0),
    .bist_error     (bist_error)
  );

  // SRAM pins, seen from the testbench
  logic         sram_ce [4];
  logic         sram_we [4];
  logic [5:0]   sram_addr [4];
  logic [255:0] sram_wd [4];

  for (genvar b = 0; b < 4; b++) begin : g_probe
    assign sram_ce[b] = dut.g_bank[b].u_bank.u_sram.ce_in;
    assign sram_we[b] = dut.g_bank[b].u_bank.u_sram.we_in;
    assign sram_addr[b] = dut.g_bank[b].u_bank.u_sram.addr_in;
    assign sram_wd[b] = dut.g_bank[b].u_bank.u_sram.wd_in;
  end

  function automatic logic [255:0] sram_word(int bank, int address);
    case (bank)
      0: return dut.g_bank[0].u_bank.u_sram.mem[address];
      1: return dut.g_bank[1].u_bank.u_sram.mem[address];
      2: return dut.g_bank[2].u_bank.u_sram.mem[address];
      default: return dut.g_bank[3].u_bank.u_sram.mem[address];
    endcase
  endfunction

  // scoreboard
  typedef struct {
    int bank;
    int address;
    logic [255:0] data;
    int slot;
    int index;
  } write_t;

  typedef struct {
    logic [255:0] data;
    longint due;
  } read_t;

  logic [255:0] expected [16][16];
  bit           landed [16][16];
  int           chunk_length [16];
  write_t       pending [$];
  int           retire_order [$];
  read_t        read_pipe [$];
  int           ready_slots [$];
  int           free_slots [$];
  int           errors = 0;
  longint       cycle = 0;
  int           reads_done = 0;
  int           writes_done = 0;
  int           read_stalls = 0;
  int           max_buffered = 0;
  int           writes_held = 0;

  // traffic settings of the current phase
  int           write_percent = 100;
  int           read_every = 1;
  int           read_percent = 100;
  int           short_percent = 0;
  int           short_max = 3;
  bit           traffic_on = 1'b0;
  bit           lockstep = 1'b0;

  // writer and reader state
  int           writer_slot = -1;
  int           writer_index = 0;
  int           reader_slot = -1;
  int           reader_index = 0;

  task automatic fail(string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // monitor, on the values of the cycle that ends at this edge
  always @(posedge clk) begin
    if (rst_n) begin
      bit read_seen [4];
      cycle++;

      // retire pulse: next accepted flit in order, already in its bank
      if (wr_retire_valid) begin
        int tag;
        if (retire_order.size() == 0) begin
          fail("retire pulse with nothing accepted");
        end else begin
          tag = retire_order.pop_front();
          if (tag != {wr_retire_slot, wr_retire_index}) begin
            fail($sformatf("retire %0d.%0d out of order, expected %0d.%0d",
                           wr_retire_slot, wr_retire_index, tag / 16, tag % 16));
          end
          if (!landed[wr_retire_slot][wr_retire_index]) begin
            fail($sformatf("retire %0d.%0d before its write", wr_retire_slot, wr_retire_index));
          end
          if (sram_word(wr_retire_index % 4, wr_retire_slot * 4 + wr_retire_index / 4)
              != expected[wr_retire_slot][wr_retire_index]) begin
            fail($sformatf("retire %0d.%0d but bank holds other data", wr_retire_slot,
                           wr_retire_index));
          end
          if (wr_retire_index == chunk_length[wr_retire_slot] - 1) begin
            ready_slots.push_back(wr_retire_slot);
          end
        end
      end

      // read data two cycles after acceptance
      if (rd_data_valid) begin
        if (read_pipe.size() == 0) begin
          fail("read data with no read in flight");
        end else begin
          read_t r;
          r = read_pipe.pop_front();
          if (r.due != cycle) begin
            fail($sformatf("read data at cycle %0d, due %0d", cycle, r.due));
          end
          if (r.data != rd_data) begin
            fail("read data mismatch");
          end
          reads_done++;
        end
      end

      // accepted write
      if (wr_valid && !flush) begin
        write_t w;
        w.bank = wr_index % 4;
        w.address = wr_slot * 4 + wr_index / 4;
        w.data = wr_data;
        w.slot = wr_slot;
        w.index = wr_index;
        pending.push_back(w);
        retire_order.push_back({wr_slot, wr_index});
        writes_done++;
        if (dut.wr_hold) begin
          writes_held++;
        end
      end

      // accepted read
      for (int b = 0; b < 4; b++) begin
        read_seen[b] = 1'b0;
      end
      if (rd_valid && !rd_ready) begin
        read_stalls++;
      end
      if (rd_valid && rd_ready && !flush) begin
        read_t r;
        int b;
        b = rd_index % 4;
        read_seen[b] = 1'b1;
        if (!sram_ce[b] || sram_we[b] || sram_addr[b] != rd_slot * 4 + rd_index / 4) begin
          fail("accepted read did not reach its bank");
        end
        r.data = expected[rd_slot][rd_index];
        r.due = cycle + 2;
        read_pipe.push_back(r);
      end

      // every enable is a read or a write that the design owes
      for (int b = 0; b < 4; b++) begin
        if (sram_ce[b] && !sram_we[b] && !read_seen[b]) begin
          fail($sformatf("bank %0d enabled for a read that nobody asked for", b));
        end
        if (sram_ce[b] && sram_we[b]) begin
          int found;
          found = -1;
          foreach (pending[i]) begin
            if (found < 0 && pending[i].bank == b && pending[i].address == sram_addr[b]
                && pending[i].data == sram_wd[b]) begin
              found = i;
            end
          end
          if (found < 0) begin
            fail($sformatf("bank %0d written with data that is not owed", b));
          end else begin
            landed[pending[found].slot][pending[found].index] = 1'b1;
            pending.delete(found);
          end
        end
      end
      if (pending.size() > max_buffered) begin
        max_buffered = pending.size();
      end
      if (pending.size() > 2) begin
        fail("more than two writes waiting");
      end

      if (flush) begin
        pending.delete();
        retire_order.delete();
        while (read_pipe.size() > 0 && read_pipe[read_pipe.size() - 1].due > cycle) begin
          void'(read_pipe.pop_back());
        end
        ready_slots.delete();
      end
    end
  end

  // driver, sets the inputs of the next cycle
  always @(negedge clk) begin
    if (rst_n && !flush) begin
      // hold an unaccepted read
      if (rd_valid && !rd_ready) begin
        // keep it
      end else begin
        if (rd_valid) begin
          reader_index++;
          if (reader_index == chunk_length[reader_slot]) begin
            free_slots.push_back(reader_slot);
            reader_slot = -1;
          end
        end
        rd_valid = 1'b0;
        // in lockstep a chunk read starts on the bank that the writer is about to use
        if (reader_slot < 0 && ready_slots.size() > 0
            && (!lockstep || (writer_slot >= 0 && writer_index % 4 == 0))) begin
          reader_slot = ready_slots.pop_front();
          reader_index = 0;
        end
        if (reader_slot >= 0 && (cycle % read_every) == 0
            && $urandom_range(99) < read_percent) begin
          rd_valid = 1'b1;
          rd_slot = reader_slot[3:0];
          rd_index = reader_index[3:0];
        end
      end

      // one flit per cycle at most; a chunk's flits are contiguous only at full write rate
      wr_valid = 1'b0;
      if (writer_slot < 0 && traffic_on && free_slots.size() > 0) begin
        int pick;
        pick = $urandom_range(free_slots.size() - 1);
        writer_slot = free_slots[pick];
        free_slots.delete(pick);
        writer_index = 0;
        if ($urandom_range(99) < short_percent) begin
          chunk_length[writer_slot] = $urandom_range(1, short_max);
        end else begin
          chunk_length[writer_slot] = 16;
        end
      end
      if (writer_slot >= 0 && $urandom_range(99) < write_percent) begin
        wr_valid = 1'b1;
        wr_slot = writer_slot[3:0];
        wr_index = writer_index[3:0];
        for (int k = 0; k < 8; k++) begin
          wr_data[32*k +: 32] = $urandom;
        end
        expected[writer_slot][writer_index] = wr_data;
        landed[writer_slot][writer_index] = 1'b0;
        writer_index++;
        if (writer_index == chunk_length[writer_slot]) begin
          writer_slot = -1;
        end
      end
    end
  end

  task automatic run_phase(string name, int cycles, int wp, int re, int rp, int sp);
    int reads_before;
    int writes_before;
    int stalls_before;
    int held_before;
    held_before = writes_held;
    reads_before = reads_done;
    writes_before = writes_done;
    stalls_before = read_stalls;
    write_percent = wp;
    read_every = re;
    read_percent = rp;
    short_percent = sp;
    traffic_on = 1'b1;
    repeat (cycles) @(posedge clk);
    traffic_on = 1'b0;
    repeat (200) @(posedge clk);
    $display("%-24s writes %0d (%0d through the buffer), reads %0d, read stalls %0d", name,
             writes_done - writes_before, writes_held - held_before, reads_done - reads_before,
             read_stalls - stalls_before);
  endtask

  // a hang counts as a failure
  initial begin
    #2ms;
    $display("tb_reorder: 0 passed, 1 failed (time-out)");
    $fatal(1, "tb_reorder timed out");
  end

  initial begin
    for (int s = 0; s < 16; s++) begin
      free_slots.push_back(s);
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    run_phase("read every other cycle", 4000, 100, 2, 100, 0);
    lockstep = 1'b1;
    run_phase("same, on the writer's bank", 4000, 100, 2, 100, 0);
    lockstep = 1'b0;
    run_phase("full rate both sides", 4000, 100, 1, 100, 0);
    lockstep = 1'b1;
    run_phase("full rate on one bank", 4000, 100, 1, 100, 0);
    lockstep = 1'b0;
    run_phase("random rates", 4000, 70, 1, 60, 0);
    run_phase("short chunks", 4000, 90, 1, 90, 60);

    // a run of one-flit chunks, all on bank 0, read back to back while long chunks arrive
    for (int run = 1; run <= 3; run++) begin
      short_max = 1;
      traffic_on = 1'b1;
      write_percent = 100;
      read_percent = 0;
      short_percent = 100;
      wait (ready_slots.size() >= 12);
      @(posedge clk);
      short_percent = 0;
      read_percent = 100;
      run_phase($sformatf("one-flit reads, run %0d", run), 300, 100, 1, 100, 0);
    end
    short_max = 3;

    // flush in mid-traffic, with a write waiting in the buffer
    write_percent = 100;
    read_every = 1;
    read_percent = 100;
    short_percent = 30;
    lockstep = 1'b1;
    traffic_on = 1'b1;
    repeat (500) @(posedge clk);
    wait (dut.buf_valid[0] || dut.buf_valid[1]);
    lockstep = 1'b0;
    #1;
    flush = 1'b1;
    wr_valid = 1'b0;
    rd_valid = 1'b0;
    @(posedge clk);
    #1;
    flush = 1'b0;
    free_slots.delete();
    for (int s = 0; s < 16; s++) begin
      free_slots.push_back(s);
    end
    writer_slot = -1;
    reader_slot = -1;
    run_phase("after flush", 3000, 100, 1, 100, 30);

    if (busy) begin
      fail("busy after traffic ended");
    end
    if (pending.size() != 0 || retire_order.size() != 0 || read_pipe.size() != 0) begin
      fail("writes, retires or reads left over");
    end
    $display("most writes waiting at once: %0d", max_buffered);
    if (errors == 0) begin
      $display("tb_reorder: 1 passed, 0 failed");
    end else begin
      $display("tb_reorder: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "tb_reorder failed");
    end
    $finish;
  end

endmodule
