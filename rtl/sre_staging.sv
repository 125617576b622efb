// Staging memory for local chunks: a FIFO of eight chunk places over two banks, with flit j of
// place c in bank j mod 2 at address {c, j/2}. Headers and last-flit fields stay in flops, so the
// window tracker sees each header before its data is read and the merge gets a rebuilt sideband.
// Writes follow the bank rule of the reorder window: the read goes first, a blocked write waits in
// a two-entry buffer that drains into any free bank, and the read is held only while it is full.
// A flit goes to the merge for each merge credit (PREFETCH_DEPTH of them after reset and flush)
// once its chunk is taken and it has left the buffer.
module sre_staging #(
  parameter int PREFETCH_DEPTH = (sre_pkg::LANE_MERGE_WIDTH == 2) ? 2 : 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  input  logic         wr_valid,
  input  logic [255:0] wr_data,
  input  logic [24:0]  wr_side,
  input  logic         credit_return,
  output logic         loc_in_credit,

  output logic         hdr_valid,
  output logic [24:0]  hdr_side,
  input  logic         hdr_take,

  output logic         loc_valid,
  output logic [255:0] loc_data,
  output logic [24:0]  loc_side,
  input  logic         loc_credit,

  output logic         busy,

  input  logic         bist_enable,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [5:0]   bist_addr,
  input  logic         bist_data,
  output logic [1:0]   bist_error
);

  import sre_pkg::*;

  localparam int PLACES = 8;
  localparam int BANKS = 2;
  localparam int ENTRIES = 2;

  // chunk places
  logic [3:0]   alloc_ptr;
  logic [3:0]   hdr_ptr;
  logic [3:0]   rd_ptr;
  logic [2:0]   wr_place;
  logic [3:0]   wr_index;
  side_t        place_head [PLACES];
  logic [4:0]   place_count [PLACES];
  logic         place_closed [PLACES];
  logic [2:0]   place_last_pairs [PLACES];
  logic         place_last_eos [PLACES];
  logic         place_last_err [PLACES];

  // write buffer
  logic         buf_valid [ENTRIES];
  logic         buf_bank [ENTRIES];
  logic [5:0]   buf_addr [ENTRIES];
  logic [255:0] buf_data [ENTRIES];
  logic         buf_first;

  // read side
  logic [3:0]   rd_index;
  logic [3:0]   merge_credits;
  logic         rd_stage1_valid;
  logic         rd_stage1_bank;
  side_t        rd_stage1_side;
  logic [3:0]   credits_owed;

  side_t        in_side;
  logic         wr_accept;
  logic [2:0]   wr_target;
  logic [3:0]   wr_target_index;
  logic         wr_bank;
  logic [5:0]   wr_addr;
  logic         buffer_free;
  logic         same_bank;
  logic         older [ENTRIES];
  logic         bank_head [ENTRIES];
  logic         drain [ENTRIES];
  logic         kept [ENTRIES];
  logic         wr_direct;
  logic         wr_hold;
  logic         hold_slot;

  logic [2:0]   rd_place;
  logic         chunk_taken;
  logic         rd_bank;
  logic [5:0]   rd_addr;
  logic         flit_held;
  logic         flit_here;
  logic         credit_here;
  logic         rd_fire;
  logic         rd_last;
  side_t        rd_side;
  logic [3:0]   occupied;
  logic [3:0]   credits_due;

  logic         bank_read [BANKS];
  logic         bank_write [BANKS];
  logic [5:0]   bank_addr [BANKS];
  logic [255:0] bank_wdata [BANKS];
  logic [255:0] bank_rdata [BANKS];

  assign in_side = side_t'(wr_side);

  // write target
  assign wr_accept = wr_valid & !flush;
  assign wr_target = in_side.sop ? alloc_ptr[2:0] : wr_place;
  assign wr_target_index = in_side.sop ? 4'd0 : wr_index;
  assign wr_bank = wr_target_index[0];
  assign wr_addr = {wr_target, wr_target_index[3:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      wr_place <= '0;
      wr_index <= '0;
    end else if (flush) begin
      alloc_ptr <= rd_ptr;
      wr_index <= '0;
    end else if (wr_accept) begin
      if (in_side.sop) begin
        alloc_ptr <= alloc_ptr + 4'd1;
        wr_place <= alloc_ptr[2:0];
      end
      wr_index <= wr_target_index + 4'd1;
    end
  end

  // place records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PLACES; p++) begin
        place_head[p] <= '0;
        place_count[p] <= '0;
        place_closed[p] <= 1'b0;
        place_last_pairs[p] <= '0;
        place_last_eos[p] <= 1'b0;
        place_last_err[p] <= 1'b0;
      end
    end else if (wr_accept) begin
      if (in_side.sop) begin
        place_head[wr_target] <= in_side;
      end
      place_count[wr_target] <= {1'b0, wr_target_index} + 5'd1;
      place_closed[wr_target] <= in_side.eop;
      if (in_side.eop) begin
        place_last_pairs[wr_target] <= in_side.pairs;
        place_last_eos[wr_target] <= in_side.eos;
        place_last_err[wr_target] <= in_side.err;
      end
    end
  end

  // header look-ahead
  assign hdr_valid = hdr_ptr != alloc_ptr;
  assign hdr_side = place_head[hdr_ptr[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_ptr <= '0;
    end else if (flush) begin
      hdr_ptr <= rd_ptr;
    end else if (hdr_take && hdr_valid) begin
      hdr_ptr <= hdr_ptr + 4'd1;
    end
  end

  // read request: chunk taken, flit written and out of the buffer, a merge credit in hand
  assign rd_place = rd_ptr[2:0];
  assign chunk_taken = rd_ptr != hdr_ptr;
  assign rd_bank = rd_index[0];
  assign rd_addr = {rd_place, rd_index[3:1]};
  assign flit_held = (buf_valid[0] & (buf_bank[0] == rd_bank) & (buf_addr[0] == rd_addr))
                   | (buf_valid[1] & (buf_bank[1] == rd_bank) & (buf_addr[1] == rd_addr));
  assign flit_here = chunk_taken & ({1'b0, rd_index} < place_count[rd_place]) & !flit_held;
  assign credit_here = (merge_credits != 4'd0) | loc_credit;
  assign buffer_free = !(buf_valid[0] & buf_valid[1]);
  assign rd_fire = flit_here & credit_here & buffer_free & !flush;
  assign rd_last = place_closed[rd_place] & ({1'b0, rd_index} + 5'd1 == place_count[rd_place]);

  always_comb begin
    rd_side = '0;
    if (rd_index == 4'd0) begin
      rd_side = place_head[rd_place];
    end else if (rd_last) begin
      rd_side.eop = 1'b1;
      rd_side.pairs = place_last_pairs[rd_place];
      rd_side.eos = place_last_eos[rd_place];
      rd_side.err = place_last_err[rd_place];
    end else begin
      rd_side.pairs = 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr <= '0;
      rd_index <= '0;
    end else if (flush) begin
      rd_index <= '0;
    end else if (rd_fire) begin
      if (rd_last) begin
        rd_ptr <= rd_ptr + 4'd1;
        rd_index <= '0;
      end else begin
        rd_index <= rd_index + 4'd1;
      end
    end
  end

  // the merge's prefetch places are ours after reset and flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_credits <= 4'(PREFETCH_DEPTH);
    end else if (flush) begin
      merge_credits <= 4'(PREFETCH_DEPTH);
    end else begin
      merge_credits <= merge_credits + {3'd0, loc_credit} - {3'd0, rd_fire};
    end
  end

  // drain every entry whose bank is free, the older one first on a shared bank
  assign same_bank = buf_bank[0] == buf_bank[1];
  assign older[0] = !buf_valid[1] | !buf_first;
  assign older[1] = !buf_valid[0] | buf_first;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      bank_head[e] = buf_valid[e] & !(buf_valid[1-e] & same_bank & !older[e]);
      drain[e] = bank_head[e] & !flush & !(rd_fire & (rd_bank == buf_bank[e]));
      kept[e] = buf_valid[e] & !drain[e] & !flush;
    end
  end

  assign wr_direct = wr_accept
                   & !(rd_fire & (rd_bank == wr_bank))
                   & !(drain[0] & (buf_bank[0] == wr_bank))
                   & !(drain[1] & (buf_bank[1] == wr_bank));
  assign wr_hold = wr_accept & !wr_direct;
  assign hold_slot = kept[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        buf_valid[e] <= 1'b0;
        buf_bank[e] <= 1'b0;
        buf_addr[e] <= '0;
      end
      buf_first <= 1'b0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (wr_hold && (hold_slot == e[0])) begin
          buf_valid[e] <= 1'b1;
          buf_bank[e] <= wr_bank;
          buf_addr[e] <= wr_addr;
        end else begin
          buf_valid[e] <= kept[e];
        end
      end
      if (wr_hold) begin
        buf_first <= !hold_slot;
      end else begin
        buf_first <= kept[1];
      end
    end
  end

  // payload, no reset
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (wr_hold && (hold_slot == e[0])) begin
        buf_data[e] <= wr_data;
      end
    end
  end

  // bank ports; the data select uses registers only, because a buffered entry that loses its
  // bank to the read leaves the bank with no write at all
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = rd_fire & (rd_bank == b[0]);
      bank_write[b] = (drain[0] & (buf_bank[0] == b[0]))
                    | (drain[1] & (buf_bank[1] == b[0]))
                    | (wr_direct & (wr_bank == b[0]));
      if (bank_read[b]) begin
        bank_addr[b] = rd_addr;
      end else if (bank_head[0] && (buf_bank[0] == b[0])) begin
        bank_addr[b] = buf_addr[0];
      end else if (bank_head[1] && (buf_bank[1] == b[0])) begin
        bank_addr[b] = buf_addr[1];
      end else begin
        bank_addr[b] = wr_addr;
      end
      if (bank_head[0] && (buf_bank[0] == b[0])) begin
        bank_wdata[b] = buf_data[0];
      end else if (bank_head[1] && (buf_bank[1] == b[0])) begin
        bank_wdata[b] = buf_data[1];
      end else begin
        bank_wdata[b] = wr_data;
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sre_sram_64x256 u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (bank_read[b]),
      .write      (bank_write[b]),
      .addr       (bank_addr[b]),
      .wdata      (bank_wdata[b]),
      .rdata      (bank_rdata[b]),
      .bist_enable(bist_enable),
      .bist_read  (bist_read),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_error (bist_error[b])
    );
  end

  // read pipeline: SRAM, then a 2:1 bank mux into the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_stage1_valid <= 1'b0;
      rd_stage1_bank <= 1'b0;
      rd_stage1_side <= '0;
      loc_valid <= 1'b0;
      loc_side <= '0;
    end else begin
      rd_stage1_valid <= rd_fire;
      if (rd_fire) begin
        rd_stage1_bank <= rd_bank;
        rd_stage1_side <= rd_side;
      end
      loc_valid <= rd_stage1_valid & !flush;
      if (rd_stage1_valid) begin
        loc_side <= rd_stage1_side;
      end
    end
  end

  // payload, no reset
  always_ff @(posedge clk) begin
    if (rd_stage1_valid) begin
      loc_data <= rd_stage1_bank ? bank_rdata[1] : bank_rdata[0];
    end
  end

  // place credits back to the local link, one pulse per cycle, none lost when several meet
  assign occupied = alloc_ptr - rd_ptr;
  assign credits_due = credits_owed
                     + {3'd0, rd_fire & rd_last}
                     + {3'd0, credit_return}
                     + (flush ? occupied + {3'd0, wr_valid & in_side.sop} : 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= '0;
      loc_in_credit <= 1'b0;
    end else begin
      loc_in_credit <= credits_due != 4'd0;
      credits_owed <= credits_due - {3'd0, credits_due != 4'd0};
    end
  end

  assign busy = (alloc_ptr != rd_ptr)
              | buf_valid[0]
              | buf_valid[1]
              | rd_stage1_valid
              | loc_valid
              | (credits_owed != 4'd0)
              | loc_in_credit;

endmodule
