// Lane power controller: one clock gate at the root of each lane's clock and a small state
// machine per lane. A running lane that is quiet and allowed to stop first drains: the top
// stops sending into it (accept low) and waits until its stages have been empty and the lane
// idle for QUIET_CYCLES cycles in a row, then stops the clock. Pending work wakes it again.
// Every input is a register at its source, at the west edge, along the band, at the east
// edge or in the lane, and is copied here once more before the state machine reads it.
module sre_power_ctrl
  import sre_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic [LANES-1:0] power_enable,
  input  logic [LANES-1:0] lane_busy,
  input  logic [LANES-1:0] nbr_busy,
  input  logic [LANES-1:0] nbr_repeater_busy,
  input  logic [LANES-1:0] nbr_pending,
  input  logic [LANES-1:0] loc_busy,
  input  logic [LANES-1:0] loc_pending,
  input  logic [LANES-1:0] credits_home,
  input  logic [LANES-1:0] egress_busy,
  input  logic [LANES-1:0] write_busy,

  output logic [LANES-1:0] lane_clk,
  output logic [LANES-1:0] running,
  output logic [LANES-1:0] accept
);

  // Drain length. The lane's busy flag is a register behind its own input registers and
  // trails the last flit that entered it by a few cycles, for which eight cycles were
  // enough with margin. A stage's flag reaches the state machine two edges after the stage
  // itself (its flag register and the copy here), and the local stage sees accept fall one
  // edge later than the others, through its own copy. These three cycles come on top.
  localparam int QUIET_CYCLES = 8 + 2 + 1;
  localparam int QUIET_W = $clog2(QUIET_CYCLES);

  typedef enum logic [1:0] {
    RUN = 2'd0,
    DRAIN = 2'd1,
    STOPPED = 2'd2,
    WAKE = 2'd3
  } state_t;

  // Copies of the flags, taken from both ends of the die
  logic [LANES-1:0] lane_busy_q;
  logic [LANES-1:0] nbr_busy_q;
  logic [LANES-1:0] nbr_repeater_busy_q;
  logic [LANES-1:0] nbr_pending_q;
  logic [LANES-1:0] loc_busy_q;
  logic [LANES-1:0] loc_pending_q;
  logic [LANES-1:0] credits_home_q;
  logic [LANES-1:0] egress_busy_q;
  logic [LANES-1:0] write_busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_busy_q <= '0;
      nbr_busy_q <= '0;
      nbr_repeater_busy_q <= '0;
      nbr_pending_q <= '0;
      loc_busy_q <= '0;
      loc_pending_q <= '0;
      credits_home_q <= '0;
      egress_busy_q <= '0;
      write_busy_q <= '0;
    end else begin
      lane_busy_q <= lane_busy;
      nbr_busy_q <= nbr_busy;
      nbr_repeater_busy_q <= nbr_repeater_busy;
      nbr_pending_q <= nbr_pending;
      loc_busy_q <= loc_busy;
      loc_pending_q <= loc_pending;
      credits_home_q <= credits_home;
      egress_busy_q <= egress_busy;
      write_busy_q <= write_busy;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    state_t             state_q;
    state_t             state_next;
    logic [QUIET_W-1:0] quiet_q;
    logic [QUIET_W-1:0] quiet_next;
    logic               running_q;
    logic               accept_q;
    logic               work;
    logic               stages_empty;
    logic               quiet;

    // An egress credit not yet home counts as work: it keeps a lane from draining and would
    // wake a stopped one, though the drain already waits for every credit.
    assign work = nbr_pending_q[l] || loc_pending_q[l] || write_busy_q[l] || !credits_home_q[l];
    assign stages_empty = !nbr_busy_q[l] && !nbr_repeater_busy_q[l] && !loc_busy_q[l] &&
                          !egress_busy_q[l];
    assign quiet = !lane_busy_q[l] && !work && stages_empty;

    always_comb begin
      state_next = state_q;
      quiet_next = '0;
      case (state_q)
        RUN: begin
          if (power_enable[l] && quiet) begin
            state_next = DRAIN;
          end
        end
        DRAIN: begin
          if (!power_enable[l] || lane_busy_q[l] || work) begin
            state_next = RUN;
          end else if (stages_empty) begin
            if (quiet_q == QUIET_W'(QUIET_CYCLES - 1)) begin
              state_next = STOPPED;
            end else begin
              quiet_next = quiet_q + 1'b1;
            end
          end
        end
        STOPPED: begin
          if (!power_enable[l] || work) begin
            state_next = WAKE;
          end
        end
        default: begin
          state_next = RUN;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q <= RUN;
        quiet_q <= '0;
        running_q <= 1'b1;
        accept_q <= 1'b1;
      end else begin
        state_q <= state_next;
        quiet_q <= quiet_next;
        running_q <= state_next != STOPPED;
        accept_q <= state_next == RUN;
      end
    end

    // Every lane clock runs while the core reset is asserted.
    sre_clock_gate u_gate (
      .clk    (clk),
      .en     (running_q || !core_rst_n),
      .test_en(scan_en),
      .gclk   (lane_clk[l])
    );

    assign running[l] = running_q;
    assign accept[l] = accept_q;
  end

endmodule
