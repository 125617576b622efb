// Lane registers: configuration, commands, counters and status, pushed to the top's mirror.
// Each register that changes is marked and pushed in turn, one word per cycle. A write is
// acknowledged on index 0xF once its effect has settled and every word that was marked by then
// has gone out, so a read after the acknowledge sees at least that state.
module sre_lane_csr (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        csr_wr_valid,
  input  logic [3:0]  csr_wr_addr,
  input  logic [31:0] csr_wr_data,
  output logic        csr_st_valid,
  output logic [3:0]  csr_st_addr,
  output logic [31:0] csr_st_data,

  output logic [4:0]  credits,
  output logic        flush,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [5:0]  bist_fail,
  input  logic        lane_idle,

  input  logic        link_error,
  input  logic [4:0]  open_count,
  input  logic [1:0]  nbr_drops,
  input  logic [1:0]  loc_drops,
  input  logic        seg_closed,
  input  logic        seg_closed_err,

  input  logic [6:0]  unit_busy,
  output logic        pwr_busy
);

  import sre_pkg::*;

  // Pushed words: 0 STATUS, 1 NBR_DROPS, 2 LOC_DROPS, 3 SEG_ERRORS, 4 SEG_DONE, 5 BIST_FAIL
  localparam int WORDS = 6;
  localparam logic [2:0] SETTLE = 3'd4;

  logic [4:0]  config_credits;
  logic [31:0] nbr_drop_count;
  logic [31:0] loc_drop_count;
  logic [31:0] seg_error_count;
  logic [31:0] seg_done_count;
  logic        bist_refused;
  logic [9:0]  status_seen;
  logic [5:0]  fail_seen;
  logic [WORDS-1:0] dirty;
  logic [WORDS-1:0] ack_wait;
  logic [2:0]  settle;
  logic [1:0]  acks_owed;
  logic [2:0]  turn;

  logic [9:0]  status_now;
  logic        write_valid;
  logic [3:0]  write_addr;
  logic [4:0]  write_data;
  logic        write_config;
  logic        write_command;
  logic        clear_counters;
  logic        start_request;

  // The write port arrives late in the cycle, so it is registered before any decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= csr_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (csr_wr_valid) begin
      write_addr <= csr_wr_addr;
      write_data <= csr_wr_data[4:0];
    end
  end

  assign status_now = {open_count, bist_refused, |bist_fail, bist_done, bist_busy, link_error};
  assign write_config = write_valid & (write_addr == LREG_CONFIG);
  assign write_command = write_valid & (write_addr == LREG_COMMAND);
  assign clear_counters = write_command & write_data[2];
  assign start_request = write_command & write_data[1];

  // Configuration and commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_credits <= 5'd4;
      credits <= 5'd4;
      flush <= 1'b0;
      bist_start <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      if (write_config) begin
        config_credits <= write_data[4:0];
      end
      if (config_credits == 5'd0) begin
        credits <= 5'd1;
      end else if (config_credits > 5'd16) begin
        credits <= 5'd16;
      end else begin
        credits <= config_credits;
      end
      flush <= write_command & write_data[0];
      bist_start <= start_request & lane_idle & !bist_busy;
      if (start_request) begin
        bist_refused <= !lane_idle | bist_busy;
      end
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      nbr_drop_count <= '0;
      loc_drop_count <= '0;
      seg_error_count <= '0;
      seg_done_count <= '0;
    end else begin
      if (nbr_drops != 2'd0) begin
        nbr_drop_count <= nbr_drop_count + 32'(nbr_drops);
      end
      if (loc_drops != 2'd0) begin
        loc_drop_count <= loc_drop_count + 32'(loc_drops);
      end
      if (seg_closed_err) begin
        seg_error_count <= seg_error_count + 32'd1;
      end
      if (seg_closed) begin
        seg_done_count <= seg_done_count + 32'd1;
      end
    end
  end

  // Change marks
  logic [WORDS-1:0] changed;
  logic [WORDS-1:0] pushed;

  assign changed[0] = status_now != status_seen;
  assign changed[1] = clear_counters | (nbr_drops != 2'd0);
  assign changed[2] = clear_counters | (loc_drops != 2'd0);
  assign changed[3] = clear_counters | seg_closed_err;
  assign changed[4] = clear_counters | seg_closed;
  assign changed[5] = bist_fail != fail_seen;

  // Push arbitration, round robin; the acknowledge goes out once its marks are clear
  logic             ack_ready;
  logic             push_word;
  logic [2:0]       pick;
  logic [WORDS-1:0] upper;

  assign ack_ready = (acks_owed != 2'd0) & (settle == 3'd0) & (ack_wait == '0);

  always_comb begin
    upper = '0;
    pick = '0;
    for (int w = 0; w < WORDS; w++) begin
      upper[w] = dirty[w] & (3'(w) >= turn);
    end
    for (int w = WORDS - 1; w >= 0; w--) begin
      if (dirty[w]) begin
        pick = 3'(w);
      end
    end
    for (int w = WORDS - 1; w >= 0; w--) begin
      if (upper[w]) begin
        pick = 3'(w);
      end
    end
  end

  assign push_word = !ack_ready & (dirty != '0);

  always_comb begin
    pushed = '0;
    if (push_word) begin
      pushed[pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_seen <= '0;
      fail_seen <= '0;
      dirty <= '0;
      ack_wait <= '0;
      settle <= '0;
      acks_owed <= '0;
      turn <= '0;
    end else begin
      status_seen <= status_now;
      fail_seen <= bist_fail;
      dirty <= (dirty & ~pushed) | changed;
      if (push_word) begin
        turn <= (pick == 3'(WORDS - 1)) ? 3'd0 : pick + 3'd1;
      end

      // Marks made while a write settles are part of its acknowledge
      if (write_valid) begin
        settle <= SETTLE;
        ack_wait <= '0;
      end else if (settle != 3'd0) begin
        settle <= settle - 3'd1;
        if (settle == 3'd1) begin
          ack_wait <= (dirty & ~pushed) | changed;
        end
      end else begin
        ack_wait <= ack_wait & ~pushed;
      end

      if (write_valid && !ack_ready) begin
        acks_owed <= (acks_owed == 2'd3) ? acks_owed : acks_owed + 2'd1;
      end else if (!write_valid && ack_ready) begin
        acks_owed <= acks_owed - 2'd1;
      end
    end
  end

  // Push register toward the mirror
  logic [31:0] word;

  always_comb begin
    case (pick)
      3'd0: word = {22'd0, status_now};
      3'd1: word = nbr_drop_count;
      3'd2: word = loc_drop_count;
      3'd3: word = seg_error_count;
      3'd4: word = seg_done_count;
      default: word = {26'd0, bist_fail};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_st_valid <= 1'b0;
    end else begin
      csr_st_valid <= ack_ready | push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_ready) begin
      csr_st_addr <= LREG_WRITE_ACK;
      csr_st_data <= '0;
    end else if (push_word) begin
      csr_st_addr <= LREG_STATUS + {1'b0, pick};
      csr_st_data <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pwr_busy <= 1'b0;
    end else begin
      pwr_busy <= (unit_busy != '0) | bist_busy | (dirty != '0) | (acks_owed != 2'd0) | write_valid
                | (settle != 3'd0) | flush | bist_start | csr_st_valid;
    end
  end

endmodule
