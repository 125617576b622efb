// Lane assertions, bound into the lane's RTL modules by the benches

// One invariant of a lane module. It is judged only once rst_n has been seen low on a
// clock edge: the top's gate-level runs start from random states, in which a lane's rst_n
// comes from a top register that can start high.
module sre_lane_check (
  input logic clk,
  input logic rst_n,
  input logic off,
  input logic fault
);
  bit rst_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) rst_seen <= 1'b1;
  end

  holds: assert property (@(posedge clk) disable iff (!rst_seen || !rst_n || off) !fault);
endmodule

// Egress credits and chunk close
bind sre_out_pack sre_lane_check credit_in_hand (.clk, .rst_n, .off(1'b0),
  .fault(sum_valid && credits == '0));
bind sre_out_pack sre_lane_check close_first (.clk, .rst_n, .off(1'b0),
  .fault(sum_valid && close_pending));

// Prefetch FIFOs of the two streams
bind sre_merge sre_lane_check overflow_check_0 (.clk, .rst_n, .off(flush),
  .fault(g_prefetch[0].push && g_prefetch[0].count == 3'(PREFETCH_DEPTH) && !g_prefetch[0].pop_fifo));
bind sre_merge sre_lane_check overflow_check_1 (.clk, .rst_n, .off(flush),
  .fault(g_prefetch[1].push && g_prefetch[1].count == 3'(PREFETCH_DEPTH) && !g_prefetch[1].pop_fifo));

// Adder output grouping
bind sre_merge_add sre_lane_check one_flit_per_cycle (.clk, .rst_n, .off(flush),
  .fault(emit_line && emit_last));
bind sre_merge_add sre_lane_check no_last_behind_last (.clk, .rst_n, .off(flush),
  .fault(group_in && dly_last[ADD_LATENCY - 1] && last_valid));
