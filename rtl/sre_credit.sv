// Credit message register toward the neighbor.
// Grants are absolute, so a segment only needs a pending bit and the message reads the
// segment's current limit when it goes out. A credit reset goes first after reset and flush,
// the freed-slot grant of the segment being merged goes next, then the other segments in turn.
module sre_credit
  import sre_pkg::*;
#(
  // The window is 32 cycles at the top's pins. A far lane's flits and credit messages each
  // pass the west-edge register and a repeater, four cycles in all, and the ingress register
  // adds one, so the ingress drops what it takes up to 37 edges after the credit reset leaves.
  parameter int QUIET_CYCLES = 37
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             hold,

  input  logic [15:0]      grant_set,
  input  logic [15:0]      grant_clear,
  input  logic             grant_fast,
  input  logic [3:0]       grant_fast_seg,

  output logic [3:0]       msg_seg,
  input  logic             msg_gen,
  input  logic [SEQ_W-1:0] msg_seq,

  output logic             nbr_credit_valid,
  output logic             nbr_credit_reset,
  output logic [3:0]       nbr_credit_seg,
  output logic             nbr_credit_gen,
  output logic [SEQ_W-1:0] nbr_credit_seq,

  output logic             quiet,
  output logic             busy
);

  logic        reset_pending;
  logic [5:0]  quiet_count;
  logic        fast_pending;
  logic [3:0]  fast_seg;
  logic [15:0] pending;
  logic [3:0]  turn;
  logic        pick_valid;
  logic [3:0]  pick;

  logic        send_reset;
  logic        send_fast;
  logic        send_other;
  logic [15:0] sent;
  logic        fast_moved;

  // After a credit reset the neighbor may still put flits of old chunks on the link, so the
  // ingress drops every flit and no grant leaves until they have all arrived.
  assign quiet = reset_pending | (quiet_count != '0);
  assign send_reset = reset_pending;
  assign send_fast = !quiet & !hold & !flush & fast_pending;
  assign send_other = !quiet & !hold & !flush & !fast_pending & pick_valid & !grant_clear[pick];
  assign msg_seg = send_fast ? fast_seg : pick;

  always_comb begin
    sent = '0;
    if (send_fast || send_other) begin
      sent[msg_seg] = 1'b1;
    end
  end

  // A fast grant that is still waiting when the head changes falls back to the pending set
  assign fast_moved = fast_pending & !send_fast & grant_fast & (grant_fast_seg != fast_seg);

  // Round-robin pick among the other pending segments, made a cycle ahead from the next
  // pending set so that the message register is fed from flops
  logic [15:0] pending_next;
  logic [3:0]  turn_next;
  logic [15:0] upper;
  logic [3:0]  pick_upper;
  logic [3:0]  pick_any;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      if (grant_clear[s]) begin
        pending_next[s] = 1'b0;
      end else if (grant_set[s] || (fast_moved && (fast_seg == 4'(s)))) begin
        pending_next[s] = 1'b1;
      end else if (sent[s]) begin
        pending_next[s] = 1'b0;
      end else begin
        pending_next[s] = pending[s];
      end
    end
    turn_next = send_other ? pick + 4'd1 : turn;
    upper = pending_next & (16'hFFFF << turn_next);
    pick_upper = '0;
    pick_any = '0;
    for (int s = 15; s >= 0; s--) begin
      if (upper[s]) begin
        pick_upper = 4'(s);
      end
      if (pending_next[s]) begin
        pick_any = 4'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      reset_pending <= 1'b1;
      quiet_count <= '0;
      fast_pending <= 1'b0;
      fast_seg <= '0;
      pending <= '0;
      turn <= '0;
      pick_valid <= 1'b0;
      pick <= '0;
    end else begin
      if (send_reset) begin
        reset_pending <= 1'b0;
        quiet_count <= 6'(QUIET_CYCLES + 1);
      end else if (quiet_count != '0) begin
        quiet_count <= quiet_count - 6'd1;
      end
      if (grant_fast) begin
        fast_pending <= !grant_clear[grant_fast_seg];
        fast_seg <= grant_fast_seg;
      end else if (send_fast || grant_clear[fast_seg]) begin
        fast_pending <= 1'b0;
      end
      pending <= pending_next;
      turn <= turn_next;
      pick_valid <= pending_next != '0;
      pick <= (upper != '0) ? pick_upper : pick_any;
    end
  end

  // Output register, straight to the lane pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nbr_credit_valid <= 1'b0;
      nbr_credit_reset <= 1'b0;
    end else begin
      nbr_credit_valid <= send_reset | send_fast | send_other;
      nbr_credit_reset <= send_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (send_reset) begin
      nbr_credit_seg <= '0;
      nbr_credit_gen <= 1'b0;
      nbr_credit_seq <= '0;
    end else if (send_fast || send_other) begin
      nbr_credit_seg <= msg_seg;
      nbr_credit_gen <= msg_gen;
      nbr_credit_seq <= msg_seq;
    end
  end

  assign busy = quiet | fast_pending | (pending != '0) | nbr_credit_valid;

endmodule
