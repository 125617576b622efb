// Lane power controller: one clock gate at the root of each lane's clock and a small state
// machine per lane. A running lane that is quiet and allowed to stop first drains: the top
// stops sending into it (accept low) and waits until its stages have been empty and the lane
// idle for QUIET_CYCLES cycles in a row, then stops the clock. Pending work wakes it again.
module sre_power_ctrl
  import sre_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic [LANES-1:0] power_enable,
  input  logic [LANES-1:0] pwr_busy,
  input  logic [LANES-1:0] stages_empty,
  input  logic [LANES-1:0] credits_home,
  input  logic [LANES-1:0] write_busy,
  input  logic [LANES-1:0] flit_pending,

  output logic [LANES-1:0] lane_clk,
  output logic [LANES-1:0] running,
  output logic [LANES-1:0] accept
);

  // The lane's busy flag is a register behind its own input registers, so it can trail the
  // last flit that entered the lane by a few cycles; eight covers that with margin.
  localparam int QUIET_CYCLES = 8;

  typedef enum logic [1:0] {
    RUN = 2'd0,
    DRAIN = 2'd1,
    STOPPED = 2'd2,
    WAKE = 2'd3
  } state_t;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    state_t     state_q;
    state_t     state_next;
    logic [2:0] quiet_q;
    logic [2:0] quiet_next;
    logic       running_q;
    logic       work;
    logic       quiet;

    // An egress credit not yet home counts as work: it keeps a lane from draining and would
    // wake a stopped one, though the drain already waits for every credit.
    assign work = flit_pending[l] || write_busy[l] || !credits_home[l];
    assign quiet = !pwr_busy[l] && !work && stages_empty[l];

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
          if (!power_enable[l] || pwr_busy[l] || work) begin
            state_next = RUN;
          end else if (stages_empty[l]) begin
            if (quiet_q == 3'(QUIET_CYCLES - 1)) begin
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
      end else begin
        state_q <= state_next;
        quiet_q <= quiet_next;
        running_q <= state_next != STOPPED;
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
    assign accept[l] = state_q == RUN;
  end

endmodule
