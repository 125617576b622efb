// Register block: the top registers, a copy of each lane's CONFIG, the mirror of each lane's
// status words and the write bus into each lane.
// Reads are served here in one cycle and never touch a lane. A write to a lane's CONFIG or
// COMMAND waits until the power controller lets the top send into that lane, goes out on the
// lane's csr_wr register, and completes when the lane pushes its acknowledge at index 0xF.
module sre_csr
  import sre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 access_valid,
  input  logic                 access_write,
  input  logic [11:0]          access_addr,
  input  logic [31:0]          access_wdata,
  output logic                 access_done,
  output logic [31:0]          access_rdata,

  input  logic [LANES-1:0]     running,
  input  logic [LANES-1:0]     accept,
  output logic [LANES-1:0]     power_enable,
  output logic [3*LANES-1:0]   next_hop,
  output logic                 hop_load,
  output logic [LANES-1:0]     write_busy,

  output logic [LANES-1:0]     lane_wr_valid,
  output logic [4*LANES-1:0]   lane_wr_addr,
  output logic [32*LANES-1:0]  lane_wr_data,
  input  logic [LANES-1:0]     lane_st_valid,
  input  logic [4*LANES-1:0]   lane_st_addr,
  input  logic [32*LANES-1:0]  lane_st_data
);

  localparam logic [3*LANES-1:0] HOP_RESET = 24'hFAC688;

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    PENDING = 2'd1,
    WAIT_ACK = 2'd2
  } write_state_t;

  logic [31:0]        scratch_q;
  logic [LANES-1:0]   power_enable_q;
  logic [3*LANES-1:0] next_hop_q;
  logic               hop_load_q;
  logic               done_q;
  logic [31:0]        rdata_q;

  logic               lane_space;
  logic [2:0]         access_lane;
  logic [3:0]         access_index;
  logic               lane_write;
  logic               top_write;

  write_state_t       write_state_q;
  logic [2:0]         write_lane_q;
  logic [LANES-1:0]   write_ack;

  logic [4:0]         config_q [LANES];
  logic [9:0]         status_q [LANES];
  logic [31:0]        nbr_drops_q [LANES];
  logic [31:0]        loc_drops_q [LANES];
  logic [31:0]        seg_errors_q [LANES];
  logic [31:0]        seg_done_q [LANES];
  logic [5:0]         bist_fail_q [LANES];

  logic [31:0]        read_value;

  // Address decode: lane registers at 0x100 + 16 * lane + index
  assign lane_space = access_addr[11:7] == 5'b00010;
  assign access_lane = access_addr[6:4];
  assign access_index = access_addr[3:0];
  assign lane_write = access_valid && access_write && lane_space &&
                      (access_index == LREG_CONFIG || access_index == LREG_COMMAND);
  assign top_write = access_valid && access_write && !lane_space;

  // Top registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch_q <= '0;
      power_enable_q <= '1;
      next_hop_q <= HOP_RESET;
    end else if (top_write) begin
      if (access_addr == REG_SCRATCH) begin
        scratch_q <= access_wdata;
      end
      if (access_addr == REG_POWER_ENABLE) begin
        power_enable_q <= access_wdata[LANES-1:0];
      end
      if (access_addr == REG_NEXT_HOP) begin
        next_hop_q <= access_wdata[3*LANES-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_load_q <= 1'b0;
    end else begin
      hop_load_q <= top_write && access_addr == REG_NEXT_HOP;
    end
  end

  assign power_enable = power_enable_q;
  assign next_hop = next_hop_q;
  assign hop_load = hop_load_q;

  // Lane write sequencing
  for (genvar l = 0; l < LANES; l++) begin : g_ack
    assign write_ack[l] = lane_st_valid[l] && lane_st_addr[4*l +: 4] == LREG_WRITE_ACK;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state_q <= IDLE;
    end else begin
      case (write_state_q)
        IDLE: begin
          if (lane_write) begin
            write_state_q <= PENDING;
          end
        end
        PENDING: begin
          if (accept[write_lane_q]) begin
            write_state_q <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (write_ack[write_lane_q]) begin
            write_state_q <= IDLE;
          end
        end
        default: begin
          write_state_q <= IDLE;
        end
      endcase
    end
  end

  // The lane number is read only while a write is pending.
  always_ff @(posedge clk) begin
    if (lane_write) begin
      write_lane_q <= access_lane;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        wr_valid_q;
    logic        wr_command_q;
    logic [31:0] wr_data_q;
    logic        issue;
    logic        load;
    logic        busy_q;

    assign issue = write_state_q == PENDING && write_lane_q == 3'(l) && accept[l];

    // Write in flight, as a register for the power controller
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy_q <= 1'b0;
      end else begin
        busy_q <= (write_state_q != IDLE && write_lane_q == 3'(l)) || wr_valid_q;
      end
    end

    assign write_busy[l] = busy_q;

    // Write register toward the lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_valid_q <= 1'b0;
      end else begin
        wr_valid_q <= issue;
      end
    end

    // The write's fields wait in the lane's own register until it may be sent.
    assign load = lane_write && access_lane == 3'(l);

    always_ff @(posedge clk) begin
      if (load) begin
        wr_command_q <= access_index == LREG_COMMAND;
        wr_data_q <= access_wdata;
      end
    end

    assign lane_wr_valid[l] = wr_valid_q;
    // only CONFIG and COMMAND are written into a lane
    assign lane_wr_addr[4*l +: 4] = wr_command_q ? LREG_COMMAND : LREG_CONFIG;
    assign lane_wr_data[32*l +: 32] = wr_data_q;

    // CONFIG copy, taken when the lane acknowledges the write
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        config_q[l] <= 5'd4;
      end else if (write_state_q == WAIT_ACK && write_lane_q == 3'(l) && write_ack[l] && !wr_command_q) begin
        config_q[l] <= wr_data_q[4:0];
      end
    end

    // Status mirror
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        status_q[l] <= '0;
        nbr_drops_q[l] <= '0;
        loc_drops_q[l] <= '0;
        seg_errors_q[l] <= '0;
        seg_done_q[l] <= '0;
        bist_fail_q[l] <= '0;
      end else if (lane_st_valid[l]) begin
        case (lane_st_addr[4*l +: 4])
          LREG_STATUS: status_q[l] <= lane_st_data[32*l +: 10];
          LREG_NBR_DROPS: nbr_drops_q[l] <= lane_st_data[32*l +: 32];
          LREG_LOC_DROPS: loc_drops_q[l] <= lane_st_data[32*l +: 32];
          LREG_SEG_ERRORS: seg_errors_q[l] <= lane_st_data[32*l +: 32];
          LREG_SEG_DONE: seg_done_q[l] <= lane_st_data[32*l +: 32];
          LREG_BIST_FAIL: bist_fail_q[l] <= lane_st_data[32*l +: 6];
          default: ;
        endcase
      end
    end
  end

  // Read mux
  always_comb begin
    read_value = '0;
    if (lane_space) begin
      case (access_index)
        LREG_CONFIG: read_value = {27'd0, config_q[access_lane]};
        LREG_STATUS: read_value = {22'd0, status_q[access_lane]};
        LREG_NBR_DROPS: read_value = nbr_drops_q[access_lane];
        LREG_LOC_DROPS: read_value = loc_drops_q[access_lane];
        LREG_SEG_ERRORS: read_value = seg_errors_q[access_lane];
        LREG_SEG_DONE: read_value = seg_done_q[access_lane];
        LREG_BIST_FAIL: read_value = {26'd0, bist_fail_q[access_lane]};
        default: read_value = '0;
      endcase
    end else begin
      case (access_addr)
        REG_ID: read_value = ID_VALUE;
        REG_SCRATCH: read_value = scratch_q;
        REG_POWER_ENABLE: read_value = {24'd0, power_enable_q};
        REG_POWER_STATUS: read_value = {24'd0, running};
        REG_NEXT_HOP: read_value = {8'd0, next_hop_q};
        default: read_value = '0;
      endcase
    end
  end

  // Completion: one cycle for reads and top writes, at the lane's acknowledge for lane writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= (access_valid && !lane_write) ||
                (write_state_q == WAIT_ACK && write_ack[write_lane_q]);
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      rdata_q <= read_value;
    end
  end

  assign access_done = done_q;
  assign access_rdata = rdata_q;

endmodule
