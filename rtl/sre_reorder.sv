// Reorder window memory: four banks, with flit j of slot s in bank j mod 4 at address {s, j/4}.
// An accepted read from the sequencer always gets its bank, and a neighbor write that finds its
// bank busy waits in a two-entry buffer, from which every entry with a free bank drains at once.
// We hold the read only while the buffer is full or an entry has already waited a cycle. That
// bounds every write to a few cycles, so retire pulses can follow the order of acceptance.
module sre_reorder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  input  logic         wr_valid,
  input  logic [3:0]   wr_slot,
  input  logic [3:0]   wr_index,
  input  logic [255:0] wr_data,
  output logic         wr_retire_valid,
  output logic [3:0]   wr_retire_slot,
  output logic [3:0]   wr_retire_index,

  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [3:0]   rd_slot,
  input  logic [3:0]   rd_index,
  output logic         rd_data_valid,
  output logic [255:0] rd_data,

  output logic         busy,

  input  logic         bist_enable,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [5:0]   bist_addr,
  input  logic         bist_data,
  output logic [3:0]   bist_error
);

  localparam int BANKS = 4;
  localparam int ENTRIES = 2;

  // write buffer
  logic         buf_valid [ENTRIES];
  logic         buf_aged [ENTRIES];
  logic [1:0]   buf_bank [ENTRIES];
  logic [5:0]   buf_addr [ENTRIES];
  logic [255:0] buf_data [ENTRIES];
  logic [1:0]   buf_id [ENTRIES];
  logic         buf_first;

  // retire order
  logic [1:0]   accept_count;
  logic [1:0]   report_count;
  logic [7:0]   tag [4];

  // read pipeline
  logic         rd_stage1_valid;
  logic [1:0]   rd_stage1_bank;
  logic         rd_sel_upper;
  logic [255:0] pair_lower;
  logic [255:0] pair_upper;

  logic         rd_fire;
  logic [1:0]   rd_bank;
  logic [5:0]   rd_addr;
  logic         wr_accept;
  logic [1:0]   wr_bank;
  logic [5:0]   wr_addr;
  logic         same_bank;
  logic         older [ENTRIES];
  logic         bank_head [ENTRIES];
  logic         drain [ENTRIES];
  logic         kept [ENTRIES];
  logic         wr_direct;
  logic         wr_hold;
  logic         hold_slot;
  logic         head_pending;
  logic         head_held;
  logic         head_retire;
  logic [7:0]   head_tag;

  logic         bank_read [BANKS];
  logic         bank_write [BANKS];
  logic [5:0]   bank_addr [BANKS];
  logic [255:0] bank_wdata [BANKS];
  logic [255:0] bank_rdata [BANKS];

  // read request
  assign rd_ready = !(buf_valid[0] & buf_valid[1])
                  & !(buf_valid[0] & buf_aged[0])
                  & !(buf_valid[1] & buf_aged[1]);
  assign rd_fire = rd_valid & rd_ready & !flush;
  assign rd_bank = rd_index[1:0];
  assign rd_addr = {rd_slot, rd_index[3:2]};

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

  // incoming write goes straight to a free bank, otherwise into a free entry
  assign wr_accept = wr_valid & !flush;
  assign wr_bank = wr_index[1:0];
  assign wr_addr = {wr_slot, wr_index[3:2]};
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
        buf_aged[e] <= 1'b0;
        buf_bank[e] <= '0;
        buf_addr[e] <= '0;
        buf_id[e] <= '0;
      end
      buf_first <= 1'b0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (wr_hold && (hold_slot == e[0])) begin
          buf_valid[e] <= 1'b1;
          buf_aged[e] <= 1'b0;
          buf_bank[e] <= wr_bank;
          buf_addr[e] <= wr_addr;
          buf_id[e] <= accept_count;
        end else begin
          buf_valid[e] <= kept[e];
          buf_aged[e] <= kept[e];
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
      bank_read[b] = rd_fire & (rd_bank == b[1:0]);
      bank_write[b] = (drain[0] & (buf_bank[0] == b[1:0]))
                    | (drain[1] & (buf_bank[1] == b[1:0]))
                    | (wr_direct & (wr_bank == b[1:0]));
      if (bank_read[b]) begin
        bank_addr[b] = rd_addr;
      end else if (bank_head[0] && (buf_bank[0] == b[1:0])) begin
        bank_addr[b] = buf_addr[0];
      end else if (bank_head[1] && (buf_bank[1] == b[1:0])) begin
        bank_addr[b] = buf_addr[1];
      end else begin
        bank_addr[b] = wr_addr;
      end
      if (bank_head[0] && (buf_bank[0] == b[1:0])) begin
        bank_wdata[b] = buf_data[0];
      end else if (bank_head[1] && (buf_bank[1] == b[1:0])) begin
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

  // retire in acceptance order, one per cycle, once the flit and all older ones are in the banks
  assign head_pending = (report_count != accept_count) | wr_accept;
  assign head_held = (kept[0] & (buf_id[0] == report_count))
                   | (kept[1] & (buf_id[1] == report_count))
                   | (wr_hold & (accept_count == report_count));
  assign head_retire = head_pending & !head_held & !flush;
  assign head_tag = (report_count == accept_count) ? {wr_slot, wr_index} : tag[report_count];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_count <= '0;
      report_count <= '0;
      for (int i = 0; i < 4; i++) begin
        tag[i] <= '0;
      end
      wr_retire_valid <= 1'b0;
      wr_retire_slot <= '0;
      wr_retire_index <= '0;
    end else begin
      if (wr_accept) begin
        tag[accept_count] <= {wr_slot, wr_index};
        accept_count <= accept_count + 2'd1;
      end
      if (flush) begin
        report_count <= accept_count;
      end else if (head_retire) begin
        report_count <= report_count + 2'd1;
      end
      wr_retire_valid <= head_retire;
      if (head_retire) begin
        wr_retire_slot <= head_tag[7:4];
        wr_retire_index <= head_tag[3:0];
      end
    end
  end

  // read data: a 2:1 bank mux into each pair register, then a registered pair select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_stage1_valid <= 1'b0;
      rd_stage1_bank <= '0;
      rd_data_valid <= 1'b0;
      rd_sel_upper <= 1'b0;
    end else begin
      rd_stage1_valid <= rd_fire;
      if (rd_fire) begin
        rd_stage1_bank <= rd_bank;
      end
      rd_data_valid <= rd_stage1_valid & !flush;
      if (rd_stage1_valid) begin
        rd_sel_upper <= rd_stage1_bank[1];
      end
    end
  end

  // payload, no reset
  always_ff @(posedge clk) begin
    if (rd_stage1_valid && !rd_stage1_bank[1]) begin
      pair_lower <= rd_stage1_bank[0] ? bank_rdata[1] : bank_rdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rd_stage1_valid && rd_stage1_bank[1]) begin
      pair_upper <= rd_stage1_bank[0] ? bank_rdata[3] : bank_rdata[2];
    end
  end

  assign rd_data = rd_sel_upper ? pair_upper : pair_lower;

  assign busy = buf_valid[0]
              | buf_valid[1]
              | (report_count != accept_count)
              | wr_retire_valid
              | rd_stage1_valid
              | rd_data_valid;

endmodule
