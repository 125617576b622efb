// Unit testbench of sre_ingress (local): stream checks, err end flits, place returns and drop counts
`timescale 1ns/1ps
module tb_local;

  import sre_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic flush = 1'b0;
  logic bist_busy = 1'b0;
  logic in_valid = 1'b0;
  logic [DATA_W-1:0] in_data = '0;
  logic [SIDE_W-1:0] in_side = '0;
  logic wr_valid;
  logic [DATA_W-1:0] wr_data;
  logic [SIDE_W-1:0] wr_side;
  logic credit_return;
  logic [1:0] drops;
  logic busy;

  always #1 clk = !clk;

  sre_ingress #(.NEIGHBOR(1'b0)) dut (
    .clk(clk), .rst_n(rst_n), .flush(flush), .bist_busy(bist_busy), .quiet(1'b0),
    .in_valid(in_valid), .in_data(in_data), .in_side(in_side),
    .wr_valid(wr_valid), .wr_slot(), .wr_index(), .wr_data(wr_data), .wr_side(wr_side),
    .credit_return(credit_return),
    .chk_seg(), .chk_gen(), .chk_seq(),
    .chk_open(1'b0), .chk_err(1'b0), .chk_granted(1'b0), .chk_arrived(1'b0), .chk_late(1'b0),
    .chk_slot_valid(1'b0), .chk_slot(4'd0),
    .hdr_accept(), .hdr_discard(), .hdr_error(), .hdr_late(), .hdr_head(),
    .end_valid(), .end_keep(), .end_seg(), .end_gen(), .end_seq(), .end_slot(), .end_index(),
    .end_pairs(), .end_eos(), .end_err(),
    .abort_valid(), .abort_seg(), .abort_gen(), .abort_slot(), .abort_eos(),
    .link_error(), .drops(drops), .busy(busy)
  );

  function automatic logic [SIDE_W-1:0] side_of(bit sop, int seg, bit gen, int seq, bit first_hop,
                                                bit err, bit eop, bit eos, int pairs);
    side_t s;
    s = '0;
    s.sop = sop;
    s.seg = 4'(seg);
    s.gen = gen;
    s.seq = SEQ_W'(seq);
    s.first_hop = first_hop;
    s.err = err;
    s.eop = eop;
    s.eos = eos;
    s.pairs = 3'(pairs);
    return SIDE_W'(s);
  endfunction

  logic [SIDE_W-1:0] err_end;
  assign err_end = side_of(0, 0, 0, 0, 0, 1, 1, 1, 0);

  // Observed and expected writes
  logic [SIDE_W-1:0] got_side[$];
  logic [DATA_W-1:0] got_data[$];
  logic [SIDE_W-1:0] want_side[$];
  logic [DATA_W-1:0] want_data[$];
  bit                want_data_check[$];
  int got_credits = 0;
  int want_credits = 0;
  int got_drops = 0;
  int want_drops = 0;
  int errors = 0;
  int flit_count = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (wr_valid) begin
        got_side.push_back(wr_side);
        got_data.push_back(wr_data);
      end
      got_credits += credit_return;
      got_drops += drops;
    end
  end

  task automatic send(logic [SIDE_W-1:0] side);
    @(negedge clk);
    in_valid = 1'b1;
    in_side = side;
    in_data = {8{32'(flit_count)}};
    flit_count++;
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  // A flit that is written as it came
  task automatic pass(logic [SIDE_W-1:0] side);
    want_side.push_back(side);
    want_data.push_back({8{32'(flit_count)}});
    want_data_check.push_back(1'b1);
    send(side);
  endtask

  function automatic void expect_write(logic [SIDE_W-1:0] side);
    want_side.push_back(side);
    want_data.push_back('0);
    want_data_check.push_back(1'b0);
  endfunction

  task automatic check(string name);
    repeat (4) @(negedge clk);
    if (got_side.size() != want_side.size()) begin
      $display("ERROR %s: %0d writes, %0d expected", name, got_side.size(), want_side.size());
      errors++;
    end else begin
      foreach (want_side[i]) begin
        if (got_side[i] != want_side[i] || (want_data_check[i] && got_data[i] != want_data[i])) begin
          $display("ERROR %s: write %0d side %h expected %h", name, i, got_side[i], want_side[i]);
          errors++;
        end
      end
    end
    if (got_credits != want_credits || got_drops != want_drops) begin
      $display("ERROR %s: %0d returns %0d drops, expected %0d and %0d", name, got_credits,
               got_drops, want_credits, want_drops);
      errors++;
    end
    got_side.delete();
    got_data.delete();
    want_side.delete();
    want_data.delete();
    want_data_check.delete();
    got_credits = 0;
    want_credits = 0;
    got_drops = 0;
    want_drops = 0;
    $display("%s: done, %0d errors so far", name, errors);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Good stream of two chunks
    pass(side_of(1, 3, 1, 0, 0, 0, 0, 0, 4));
    pass(side_of(0, 0, 0, 0, 0, 0, 0, 0, 4));
    pass(side_of(0, 0, 0, 0, 0, 0, 1, 0, 4));
    pass(side_of(1, 3, 1, 1, 0, 0, 0, 0, 4));
    pass(side_of(0, 0, 0, 0, 0, 0, 1, 1, 2));
    check("good stream");

    // Wrong sequence: the current stream ends with an err chunk, its later chunks are dropped
    pass(side_of(1, 4, 0, 0, 0, 0, 0, 0, 4));
    pass(side_of(0, 0, 0, 0, 0, 0, 1, 0, 4));
    expect_write(side_of(1, 4, 0, 1, 0, 1, 1, 1, 0));
    send(side_of(1, 4, 0, 2, 0, 0, 0, 0, 4));
    send(side_of(0, 0, 0, 0, 0, 0, 1, 0, 4));
    send(side_of(1, 4, 0, 1, 0, 0, 1, 0, 4));
    want_drops = 2;
    want_credits = 1;
    check("wrong sequence");

    // Bad pair count on a first chunk opens the stream in error
    expect_write(side_of(1, 5, 1, 0, 1, 1, 1, 1, 0));
    send(side_of(1, 5, 1, 0, 1, 0, 0, 0, 5));
    send(side_of(0, 0, 0, 0, 0, 0, 1, 1, 4));
    want_drops = 1;
    check("bad pairs at sop");

    // Seventeen flits: the sixteenth becomes the err end, the rest is dropped
    pass(side_of(1, 6, 0, 0, 0, 0, 0, 0, 4));
    for (int i = 1; i < 15; i++) begin
      pass(side_of(0, 0, 0, 0, 0, 0, 0, 0, 4));
    end
    expect_write(err_end);
    send(side_of(0, 0, 0, 0, 0, 0, 0, 0, 4));
    send(side_of(0, 0, 0, 0, 0, 0, 1, 1, 4));
    want_drops = 1;
    check("too long");

    // Stray flit
    send(side_of(0, 0, 0, 0, 0, 0, 1, 0, 4));
    want_drops = 1;
    check("stray flit");

    // A sop inside a chunk ends that chunk with err and is dropped with its chunk
    pass(side_of(1, 7, 0, 0, 0, 0, 0, 0, 4));
    pass(side_of(0, 0, 0, 0, 0, 0, 0, 0, 4));
    pass(side_of(0, 0, 0, 0, 0, 0, 0, 0, 4));
    expect_write(err_end);
    send(side_of(1, 8, 0, 0, 0, 0, 0, 0, 4));
    send(side_of(0, 0, 0, 0, 0, 0, 1, 1, 1));
    send(side_of(1, 8, 0, 1, 0, 0, 1, 1, 1));
    want_drops = 3;
    want_credits = 2;
    check("sop inside chunk");

    // A new stream while one is open ends the open one with err
    pass(side_of(1, 9, 1, 0, 0, 0, 1, 0, 4));
    expect_write(side_of(1, 9, 1, 1, 0, 1, 1, 1, 0));
    send(side_of(1, 10, 0, 0, 0, 0, 1, 1, 3));
    want_drops = 1;
    check("stream not ended");

    // Bad pair count and eos without eop inside a chunk
    pass(side_of(1, 11, 0, 0, 0, 0, 0, 0, 4));
    expect_write(err_end);
    send(side_of(0, 0, 0, 0, 0, 0, 0, 0, 6));
    send(side_of(0, 0, 0, 0, 0, 0, 1, 0, 4));
    pass(side_of(1, 12, 0, 0, 0, 0, 0, 0, 4));
    expect_write(err_end);
    send(side_of(0, 0, 0, 0, 0, 0, 0, 1, 4));
    send(side_of(0, 0, 0, 0, 0, 0, 1, 1, 4));
    want_drops = 2;
    check("bad flit in chunk");

    // BIST: chunks dropped, places returned
    bist_busy = 1'b1;
    send(side_of(1, 13, 0, 0, 0, 0, 0, 0, 4));
    send(side_of(0, 0, 0, 0, 0, 0, 1, 1, 4));
    send(side_of(1, 14, 0, 0, 0, 0, 1, 1, 4));
    @(negedge clk);
    bist_busy = 1'b0;
    want_drops = 2;
    want_credits = 2;
    check("bist");

    // Flush in a chunk: its rest is dropped without a count, the next stream is clean
    pass(side_of(1, 15, 0, 0, 0, 0, 0, 0, 4));
    pass(side_of(0, 0, 0, 0, 0, 0, 0, 0, 4));
    @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    send(side_of(0, 0, 0, 0, 0, 0, 0, 0, 4));
    send(side_of(0, 0, 0, 0, 0, 0, 1, 1, 4));
    pass(side_of(1, 15, 1, 0, 0, 0, 1, 1, 4));
    check("flush");

    // A stream that arrived with err upstream passes through
    pass(side_of(1, 2, 0, 0, 0, 0, 1, 0, 4));
    pass(side_of(1, 2, 0, 1, 0, 0, 0, 0, 4));
    pass(side_of(0, 0, 0, 0, 0, 1, 1, 1, 0));
    check("upstream err");

    if (errors == 0) begin
      $display("tb_local: 1 passed, 0 failed");
    end else begin
      $display("tb_local: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
