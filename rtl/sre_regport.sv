// Register port: a request/acknowledge front end in reg_clk and a four-phase handshake into
// clk. The front end holds the access in registers and raises its request; the core side
// takes the held fields once the synchronized request is seen, runs the access in the
// register block and raises its acknowledge with the read data held behind it.
// Each reset alone is handled as the interface specification states: the core keeps an
// acknowledge across its own reset while the front end still waits for it, and forgets one
// whose request the front end withdrew by its reset.
module sre_regport
  import sre_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    FRONT_IDLE = 2'd0,
    FRONT_REQUEST = 2'd1,
    FRONT_DONE = 2'd2
  } front_state_t;

  // Front end, reg_clk
  front_state_t front_state_q;
  logic         req_q;
  logic         front_req_q;
  logic         ack_q;
  logic [31:0]  rdata_q;
  logic         hold_write_q;
  logic [11:0]  hold_addr_q;
  logic [31:0]  hold_wdata_q;
  logic         core_ack_sync;
  logic         start;

  // Core side, clk
  logic         front_req_sync;
  logic         busy_q;
  logic         dropped_q;
  logic         acked_q;
  logic         acked_next;
  logic         core_ack_q;
  logic         valid_q;
  logic         write_q;
  logic [11:0]  addr_q;
  logic [31:0]  wdata_q;
  logic [31:0]  core_rdata_q;
  logic         take;
  logic         finish;

  sre_sync u_ack_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (core_ack_q),
    .q    (core_ack_sync)
  );

  // A new access starts only from FRONT_IDLE, which is entered once the host has dropped its
  // request and the core's acknowledge is low. After a reset the front end starts in
  // FRONT_DONE, so a request held across the reset is not taken again.
  assign start = front_state_q == FRONT_IDLE && req_q && !core_ack_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      front_state_q <= FRONT_DONE;
      req_q <= 1'b0;
      front_req_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      req_q <= reg_req;
      case (front_state_q)
        FRONT_IDLE: begin
          if (start) begin
            front_state_q <= FRONT_REQUEST;
            front_req_q <= 1'b1;
          end
        end
        FRONT_REQUEST: begin
          if (core_ack_sync) begin
            front_state_q <= FRONT_DONE;
            front_req_q <= 1'b0;
            ack_q <= 1'b1;
          end
        end
        default: begin
          if (!req_q && !core_ack_sync) begin
            front_state_q <= FRONT_IDLE;
            ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // Held access, loaded straight from the pins
  always_ff @(posedge reg_clk) begin
    if (start) begin
      hold_write_q <= reg_we;
      hold_addr_q <= reg_addr;
      hold_wdata_q <= reg_wdata;
    end
  end

  // Read data crosses held: the core keeps it stable while its acknowledge is high.
  always_ff @(posedge reg_clk) begin
    if (front_state_q == FRONT_REQUEST && core_ack_sync) begin
      rdata_q <= core_rdata_q;
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

  // The request synchronizer is left out of the core reset on purpose: during that reset the
  // core must still see whether the front end waits for an acknowledge given just before it.
  sre_sync u_req_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (front_req_q),
    .q    (front_req_sync)
  );

  assign take = !busy_q && !acked_q && front_req_sync;
  assign finish = busy_q && access_done;

  // An access whose request fell while it ran (a front-end reset) is finished but not
  // acknowledged, since the front end has moved on.
  always_comb begin
    acked_next = acked_q;
    if (finish) begin
      acked_next = !dropped_q && front_req_sync;
    end else if (!front_req_sync) begin
      acked_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      dropped_q <= 1'b0;
      valid_q <= 1'b0;
      core_ack_q <= 1'b0;
      acked_q <= acked_q && front_req_sync;
    end else begin
      valid_q <= take;
      if (take) begin
        busy_q <= 1'b1;
        dropped_q <= 1'b0;
      end else if (finish) begin
        busy_q <= 1'b0;
      end else if (busy_q && !front_req_sync) begin
        dropped_q <= 1'b1;
      end
      acked_q <= acked_next;
      core_ack_q <= acked_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_q <= hold_write_q;
      addr_q <= hold_addr_q;
      wdata_q <= hold_wdata_q;
    end
  end

  // Read data has no reset, so that of an acknowledge kept across the core reset stays with
  // it. A finish can't coincide with a kept acknowledge, since none is taken while one is up.
  always_ff @(posedge clk) begin
    if (finish) begin
      core_rdata_q <= access_rdata;
    end
  end

  assign access_valid = valid_q;
  assign access_write = write_q;
  assign access_addr = addr_q;
  assign access_wdata = wdata_q;

endmodule
