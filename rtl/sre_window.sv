// Window tracker and neighbor read sequencer.
// A table indexed by segment number holds each open segment's generation, grant limit, slot
// reservations and error and end-of-stream state; a table of the 16 reorder slots holds which
// chunk each slot carries and whether its flits are all in the banks. Segments open from local
// headers taken off the staging memory and are read out in that order: the sequencer streams the
// head segment's chunks in sequence order to the merge, frees each slot after its last read and
// grants the neighbor one chunk further at once. Free slots beyond those reserved are handed out
// by a scan that starts at the oldest segment, so the segment being merged is never starved.
// An entry stays open after its neighbor stream has gone out until the merge closes the
// segment, so that a chunk arriving in between still errors it; the merge then cuts the
// segment through seg_err. An errored entry goes once its merge is closed and a chunk with
// eos has arrived. Chunks that the eos overtook may still come, so a mark on the number then
// discards them without a count until the neighbor's next stream of the number arrives, and a
// segment opened on a marked number has its grant sent again until its first chunk arrives.
// Only a next use with the same generation, whose chunks can't be told from late ones, waits
// for the chunks that the errored entry's count still expects.
module sre_window
  import sre_pkg::*;
#(
  parameter int PREFETCH_DEPTH = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic [4:0]        credits,
  input  logic              hold,

  input  logic [3:0]        chk_seg,
  input  logic              chk_gen,
  input  logic [SEQ_W-1:0]  chk_seq,
  output logic              chk_open,
  output logic              chk_err,
  output logic              chk_granted,
  output logic              chk_arrived,
  output logic              chk_late,
  output logic              chk_slot_valid,
  output logic [3:0]        chk_slot,
  input  logic              hdr_accept,
  input  logic              hdr_discard,
  input  logic              hdr_error,
  input  logic              hdr_late,
  input  logic              hdr_head,

  input  logic              end_valid,
  input  logic              end_keep,
  input  logic [3:0]        end_seg,
  input  logic              end_gen,
  input  logic [SEQ_W-1:0]  end_seq,
  input  logic [3:0]        end_slot,
  input  logic [3:0]        end_index,
  input  logic [2:0]        end_pairs,
  input  logic              end_eos,
  input  logic              end_err,

  input  logic              abort_valid,
  input  logic [3:0]        abort_seg,
  input  logic              abort_gen,
  input  logic [3:0]        abort_slot,
  input  logic              abort_eos,

  input  logic              wr_valid,
  input  logic [3:0]        wr_slot,
  input  logic              wr_retire_valid,

  input  logic              hdr_valid,
  input  logic [SIDE_W-1:0] hdr_side,
  output logic              hdr_take,

  output logic              rd_valid,
  output logic [3:0]        rd_slot,
  output logic [3:0]        rd_index,
  input  logic              rd_ready,

  output logic              nbr_valid,
  output logic [SIDE_W-1:0] nbr_side,
  input  logic              nbr_credit,

  output logic [15:0]       grant_set,
  output logic [15:0]       grant_clear,
  output logic              grant_fast,
  output logic [3:0]        grant_fast_seg,
  input  logic [3:0]        msg_seg,
  output logic              msg_gen,
  output logic [SEQ_W-1:0]  msg_seq,

  input  logic              merged_valid,
  input  logic [3:0]        merged_seg,
  output logic [15:0]       seg_err,

  output logic [4:0]        open_count,
  output logic              busy
);

  localparam int N = SEGMENTS;
  localparam logic [2:0] MERGE_CREDITS = 3'(PREFETCH_DEPTH);

  // A limit of 4,095 grants sequence 4,094, the last one a stream may have
  localparam logic [SEQ_W-1:0] LIMIT_MAX = '1;

  // The neighbor ignores grants for a number during 24 cycles after it sends that number's
  // eos. A number opens again only after three ticks of an 11-cycle prescaler from its eos,
  // 25 to 35 cycles after the eos flit was on the lane's pins, which costs two bits a number.
  localparam int REUSE_TICK = 11;

  // Segment table
  logic             ent_valid [N];
  logic             ent_gen [N];
  logic             ent_first [N];
  logic             ent_err [N];
  logic             ent_eos [N];
  logic             ent_passed [N];
  logic             ent_merged [N];
  logic [SEQ_W-1:0] ent_limit [N];
  logic [4:0]       ent_resv [N];
  logic [1:0]       reuse_wait [N];
  logic             ent_heard [N];
  logic             ent_resend [N];
  logic             late_valid [N];
  logic             late_gen [N];
  logic [4:0]       late_owed [N];
  logic [3:0]       reuse_prescale;
  logic             reuse_tick;

  // Neighbor chunk under way at the ingress, of a segment with an entry
  logic             tail_busy;
  logic [3:0]       tail_seg;

  // Slot table
  logic             slot_used [SLOTS];
  logic [3:0]       slot_seg [SLOTS];
  logic [3:0]       slot_low [SLOTS];
  logic             slot_done [SLOTS];
  logic [3:0]       slot_last [SLOTS];
  logic [2:0]       slot_pairs [SLOTS];
  logic             slot_eos [SLOTS];
  logic             slot_err [SLOTS];
  logic             slot_pend [SLOTS];
  logic [2:0]       slot_tag [SLOTS];
  logic [2:0]       write_tag;
  logic [2:0]       retire_tag;

  // Segment order
  logic [3:0]       order [N];
  logic [4:0]       order_rd;
  logic [4:0]       order_wr;
  logic [3:0]       head_seg;

  // Sequencer
  logic [SEQ_W-1:0] base;
  logic             reading;
  logic [3:0]       cur_slot;
  logic [3:0]       cur_index;
  logic [3:0]       cur_last;
  logic [2:0]       cur_pairs;
  logic             cur_eos;
  logic             cur_err;
  logic             sent_any;
  logic [2:0]       merge_credits;
  logic             look_hit;
  logic [3:0]       look_slot;
  logic [3:0]       look_seg;
  logic [3:0]       look_low;
  logic             delay_valid;
  side_t            delay_side;

  // Grant scan
  logic [4:0]       scan_index;
  logic             scan_valid;
  logic [3:0]       scan_seg;
  logic [4:0]       scan_last;
  logic [4:0]       pool;
  logic [4:0]       credits_seen;
  logic             scan_blocked;

  // Header check
  logic [SEQ_W-1:0] chk_base;
  logic             head_valid;
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] arrived_match;

  assign head_valid = order_rd != order_wr;
  assign chk_base = (head_valid && (head_seg == chk_seg)) ? base : '0;
  assign chk_open = ent_valid[chk_seg] & (ent_gen[chk_seg] == chk_gen);
  assign chk_err = ent_err[chk_seg];
  // Once an ended neighbor stream has gone to the merge, no sequence of it is granted any more,
  // although the limit still reads as if the stream were at its start. An errored segment
  // keeps its entry until every chunk up to its eos has arrived, in whatever order, so every
  // sequence below its limit stays granted and a late chunk is discarded without being counted.
  assign chk_granted = !ent_first[chk_seg] & (chk_seq < ent_limit[chk_seg])
                     & (ent_err[chk_seg]
                        | (!(ent_passed[chk_seg] & ent_eos[chk_seg]) & (chk_seq >= chk_base)));

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_free[i] = !slot_used[i];
      arrived_match[i] = slot_used[i] & (slot_seg[i] == chk_seg) & (slot_low[i] == chk_seq[3:0]);
    end
  end

  assign chk_arrived = |arrived_match;
  assign chk_late = late_valid[chk_seg] & (late_gen[chk_seg] == chk_gen);
  assign chk_slot_valid = |slot_free;

  always_comb begin
    chk_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (slot_free[i]) begin
        chk_slot = 4'(i);
      end
    end
  end

  // Opening from the staging header
  side_t stage_hdr;
  logic  stage_first;
  logic  take_open;
  logic  number_free [N];

  always_comb begin
    for (int s = 0; s < N; s++) begin
      number_free[s] = !ent_valid[s] & (reuse_wait[s] == '0);
    end
  end

  logic late_block;

  assign late_block = late_valid[stage_hdr.seg] & (late_gen[stage_hdr.seg] == stage_hdr.gen)
                    & (late_owed[stage_hdr.seg] != '0);

  assign stage_hdr = side_t'(hdr_side);
  assign stage_first = stage_hdr.seq == '0;
  assign take_open = hdr_valid & stage_first & number_free[stage_hdr.seg] & !late_block & !flush;
  assign hdr_take = hdr_valid & !flush & (!stage_first | take_open);

  // Sequencer issue
  logic  head_err;
  logic  head_first;
  logic  head_gen;
  logic  credit_here;
  logic  synth;
  logic  issue_rd;
  logic  last_rd;
  logic  pass;
  logic  chain;
  logic  start;
  logic  issue;
  logic  regrant_ok;
  logic  consume;
  side_t issue_side;
  logic [SEQ_W-1:0] head_window;
  logic [3:0] look_key;
  logic [3:0] look_slot_next;
  logic [SLOTS-1:0] look_match;

  assign head_err = ent_err[head_seg];
  assign head_first = ent_first[head_seg];
  assign head_gen = ent_gen[head_seg];
  assign credit_here = (merge_credits != 3'd0) | nbr_credit;

  assign synth = head_valid & (head_err | head_first) & credit_here & !flush;
  assign rd_valid = head_valid & !head_err & !head_first & reading & credit_here & !flush;
  assign rd_slot = cur_slot;
  assign rd_index = cur_index;
  assign issue_rd = rd_valid & rd_ready;
  assign last_rd = issue_rd & (cur_index == cur_last);
  assign consume = last_rd;
  assign pass = synth | (last_rd & cur_eos);
  assign chain = last_rd & !cur_eos & look_hit & (look_seg == head_seg) & (look_low == base[3:0] + 4'd1);
  assign start = head_valid & !head_err & !head_first & !reading
               & look_hit & (look_seg == head_seg) & (look_low == base[3:0]);
  assign issue = synth | issue_rd;

  always_comb begin
    issue_side = '0;
    if (synth) begin
      issue_side.eop = 1'b1;
      issue_side.eos = 1'b1;
      issue_side.err = head_err;
      if (!sent_any) begin
        issue_side.sop = 1'b1;
        issue_side.seg = head_seg;
        issue_side.gen = head_gen;
      end
    end else begin
      if (cur_index == '0) begin
        issue_side.sop = 1'b1;
        issue_side.seg = head_seg;
        issue_side.gen = head_gen;
        issue_side.seq = base;
      end
      if (cur_index == cur_last) begin
        issue_side.eop = 1'b1;
        issue_side.eos = cur_eos;
        issue_side.err = cur_err;
        issue_side.pairs = cur_pairs;
      end else begin
        issue_side.pairs = 3'd4;
      end
    end
  end

  // The freed slot backs the next grant unless the stream has ended or the window shrank
  assign head_window = ent_limit[head_seg] - base;

  // Slot lookup for the sequencer, one cycle ahead of its use
  assign look_key = reading ? base[3:0] + 4'd1 : base[3:0];

  always_comb begin
    look_slot_next = '0;
    for (int i = 0; i < SLOTS; i++) begin
      look_match[i] = slot_used[i] & slot_done[i] & !slot_pend[i]
                    & (slot_seg[i] == head_seg) & (slot_low[i] == look_key);
      if (look_match[i]) begin
        look_slot_next = look_slot_next | 4'(i);
      end
    end
  end

  // Per-segment events of this cycle
  logic             ev_accept [N];
  logic             ev_end [N];
  logic             ev_abort [N];
  logic             ev_open [N];
  logic             err_set [N];
  logic             err_next [N];
  logic             eos_now [N];
  logic             eos_next [N];
  logic             shrink [N];
  logic             close [N];
  logic             ev_merged [N];
  logic             release_entry [N];
  logic             regrant [N];
  logic             hdr_inc [N];
  logic             abort_inc [N];
  logic             scan_take [N];
  logic             scan_block [N];
  logic             hdr_here [N];
  logic             owed_up [N];
  logic             owed_up_two [N];
  logic             owed_down [N];
  logic             ev_heard [N];
  logic             late_hit [N];
  logic             resend [N];
  logic             late_set [N];
  logic             late_clear [N];
  logic             settled [N];

  // Grant scan, second stage
  logic             scan_head;
  logic [SEQ_W-1:0] head_room;
  logic [4:0]       scan_credits;
  logic [SEQ_W-1:0] scan_window;
  logic [4:0]       scan_need;
  logic [4:0]       pool_left;
  logic             scan_ok;
  logic [4:0]       scan_amount;
  logic [4:0]       scan_grant;
  logic             scan_skip;

  // Only the head's window can reach the last sequence: another segment's starts at 0
  assign scan_head = head_valid && (head_seg == scan_seg);
  assign head_room = LIMIT_MAX - base;
  assign scan_credits = (scan_head && (head_room < {7'd0, credits})) ? head_room[4:0] : credits;
  assign scan_window = ent_limit[scan_seg] - (scan_head ? base : '0);
  assign scan_need = scan_credits - scan_window[4:0];
  assign pool_left = (pool > scan_last) ? pool - scan_last : 5'd0;
  assign scan_ok = scan_valid
                 & ent_valid[scan_seg] & !ent_err[scan_seg] & !ent_eos[scan_seg]
                 & !ent_first[scan_seg] & !ent_passed[scan_seg]
                 & (scan_window < {7'd0, scan_credits})
                 & !hold & !flush;
  assign scan_amount = (scan_need < pool_left) ? scan_need : pool_left;

  // New limits and reservations, computed from registers only; the ingress decision of this
  // cycle merely selects among them, which keeps it off the adders.
  logic [SEQ_W-1:0] hdr_limit_one;
  logic [SEQ_W-1:0] hdr_limit_two;
  logic [SEQ_W-1:0] abort_limit_one;
  logic [SEQ_W-1:0] head_limit_one;
  logic [SEQ_W-1:0] scan_limit;
  logic [SEQ_W-1:0] end_limit;
  logic [4:0]       accept_resv;
  logic [4:0]       head_resv_one;
  logic [4:0]       scan_resv;
  logic [SEQ_W-1:0] beyond;
  logic [4:0]       shrink_resv;
  logic [4:0]       shrink_resv_accept;
  logic             hdr_room_one;
  logic             hdr_room_two;
  logic             abort_room_one;
  logic             chk_window;
  logic [4:0]       hdr_owed_one;
  logic [4:0]       hdr_owed_two;
  logic [4:0]       abort_owed_one;

  // Grants of an errored segment stop at the last sequence
  assign hdr_room_one = ent_limit[chk_seg] != LIMIT_MAX;
  assign hdr_room_two = ent_limit[chk_seg] < LIMIT_MAX - SEQ_W'(1);
  assign abort_room_one = ent_limit[abort_seg] != LIMIT_MAX;
  assign hdr_limit_one = hdr_room_one ? ent_limit[chk_seg] + SEQ_W'(1) : LIMIT_MAX;
  assign hdr_limit_two = hdr_room_two ? ent_limit[chk_seg] + SEQ_W'(2) : LIMIT_MAX;
  assign abort_limit_one = abort_room_one ? ent_limit[abort_seg] + SEQ_W'(1) : LIMIT_MAX;
  assign head_limit_one = ent_limit[head_seg] + SEQ_W'(1);
  assign scan_limit = ent_limit[scan_seg] + SEQ_W'(scan_amount);
  assign end_limit = end_seq + SEQ_W'(1);
  assign accept_resv = (ent_resv[chk_seg] != 5'd0) ? ent_resv[chk_seg] - 5'd1 : 5'd0;
  assign head_resv_one = ent_resv[head_seg] + 5'd1;
  assign scan_resv = ent_resv[scan_seg] + scan_amount;
  assign beyond = ent_limit[end_seg] - end_limit;
  assign shrink_resv = ({7'd0, ent_resv[end_seg]} > beyond) ? ent_resv[end_seg] - beyond[4:0] : 5'd0;
  assign shrink_resv_accept = (shrink_resv != 5'd0) ? shrink_resv - 5'd1 : 5'd0;
  assign chk_window = (chk_seq >= chk_base) & (chk_seq < ent_limit[chk_seg]);
  assign hdr_owed_one = ent_resv[chk_seg] + 5'd1;
  assign hdr_owed_two = ent_resv[chk_seg] + 5'd2;
  assign abort_owed_one = ent_resv[abort_seg] + 5'd1;

  always_comb begin
    for (int s = 0; s < N; s++) begin
      ev_accept[s] = hdr_accept & (chk_seg == 4'(s));
      ev_end[s] = end_valid & (end_seg == 4'(s)) & ent_valid[s] & (ent_gen[s] == end_gen);
      ev_abort[s] = abort_valid & (abort_seg == 4'(s)) & ent_valid[s] & (ent_gen[s] == abort_gen);
      ev_open[s] = take_open & (stage_hdr.seg == 4'(s));
      err_set[s] = (hdr_error & (chk_seg == 4'(s))) | ev_abort[s];
      err_next[s] = ent_err[s] | err_set[s];
      eos_now[s] = (ev_end[s] & end_eos) | (ev_abort[s] & abort_eos);
      eos_next[s] = ent_eos[s] | eos_now[s];
      shrink[s] = ev_end[s] & end_keep & end_eos & !err_next[s];

      // An errored segment grants one chunk further for every chunk it throws away
      hdr_inc[s] = (hdr_discard | hdr_error) & (chk_seg == 4'(s)) & !ent_eos[s] & !ent_first[s];
      abort_inc[s] = ev_abort[s] & !ent_eos[s] & !ent_first[s];

      // The scan yields to every other change of the segment in this cycle
      scan_block[s] = err_set[s] | eos_now[s] | ev_accept[s] | (consume & (head_seg == 4'(s)));

      // An errored entry counts the chunks still expected: each new grant adds one and each
      // arriving chunk takes one, except a repeat of a chunk held inside the window. The count
      // only holds back a next use with the same generation, as its headers may be wrong.
      hdr_here[s] = (hdr_accept | hdr_discard | hdr_error) & (chk_seg == 4'(s))
                  & !(chk_arrived & chk_window);
      owed_up_two[s] = hdr_inc[s] & abort_inc[s] & hdr_room_two & !hdr_here[s];
      owed_up[s] = (hdr_inc[s] & abort_inc[s] & hdr_room_two & hdr_here[s])
                 | (hdr_inc[s] & abort_inc[s] & hdr_room_one & !hdr_room_two & !hdr_here[s])
                 | (hdr_inc[s] & !abort_inc[s] & hdr_room_one & !hdr_here[s])
                 | (abort_inc[s] & !hdr_inc[s] & abort_room_one & !hdr_here[s]);
      owed_down[s] = hdr_here[s] & !(hdr_inc[s] & hdr_room_one);

      // The first chunk of an open segment, whatever its check, ends its grant's repeats and
      // shows that the neighbor has left the number's previous stream
      ev_heard[s] = (hdr_accept | hdr_discard | hdr_error) & (chk_seg == 4'(s));
      late_hit[s] = hdr_late & (chk_seg == 4'(s));

      // An errored entry is settled by its eos alone, once no chunk of it is under way. Every
      // chunk of the stream is granted by then, since the neighbor sent the eos under a grant.
      settled[s] = ent_first[s] | !ent_err[s]
                 | (ent_eos[s] & !(tail_busy & (tail_seg == 4'(s))) & !ev_heard[s]);
      resend[s] = reuse_tick & ent_valid[s] & ent_resend[s] & !ent_heard[s] & !ent_first[s]
                & !ent_err[s] & !ent_eos[s] & (ent_limit[s] != '0) & !flush;
    end
  end

  assign regrant_ok = !err_next[head_seg] & !eos_next[head_seg]
                    & (head_window <= {7'd0, credits})
                    & (ent_limit[head_seg] != LIMIT_MAX);

  // A segment left short sends the scan back to the head, and so does one skipped for an
  // event, a cycle later to keep the ingress decision off the scan registers
  assign scan_skip = (scan_ok & (scan_need > pool_left)) | scan_blocked;
  assign scan_grant = (scan_ok && !scan_block[scan_seg]) ? scan_amount : 5'd0;

  always_comb begin
    for (int s = 0; s < N; s++) begin
      regrant[s] = consume & (head_seg == 4'(s)) & regrant_ok;
      close[s] = (pass & (head_seg == 4'(s)) & (eos_next[s] | ent_first[s]))
               | (ent_passed[s] & eos_now[s]);
      scan_take[s] = scan_ok & (scan_seg == 4'(s)) & !scan_block[s] & (scan_amount != 5'd0);

      // The entry goes once both its neighbor side and the merge are done with it
      ev_merged[s] = merged_valid & (merged_seg == 4'(s)) & ent_valid[s];
      release_entry[s] = (close[s] | (ent_passed[s] & (ent_eos[s] | ent_first[s])))
                       & (ev_merged[s] | ent_merged[s]) & settled[s];

      // An errored stream's late chunks are the number's until its next stream is heard, or
      // until a use with the same generation opens once none is expected
      late_set[s] = release_entry[s] & ent_valid[s] & ent_err[s] & !ent_first[s];
      late_clear[s] = (ev_heard[s] & !ent_first[s] & (ent_gen[s] != late_gen[s]))
                    | (ev_open[s] & (stage_hdr.gen == late_gen[s]));
    end
  end

  // Segment table update
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      for (int s = 0; s < N; s++) begin
        ent_valid[s] <= 1'b0;
        ent_err[s] <= 1'b0;
        ent_eos[s] <= 1'b0;
        ent_passed[s] <= 1'b0;
        ent_merged[s] <= 1'b0;
        ent_resv[s] <= '0;
        reuse_wait[s] <= '0;
        late_valid[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < N; s++) begin
        if (late_set[s]) begin
          late_valid[s] <= 1'b1;
          late_owed[s] <= ent_resv[s];
        end else if (late_clear[s]) begin
          late_valid[s] <= 1'b0;
        end else if (late_hit[s] && (late_owed[s] != '0)) begin
          late_owed[s] <= late_owed[s] - 5'd1;
        end

        if (eos_now[s]) begin
          reuse_wait[s] <= 2'd3;
        end else if (reuse_tick && (reuse_wait[s] != '0)) begin
          reuse_wait[s] <= reuse_wait[s] - 2'd1;
        end

        if (ev_open[s]) begin
          ent_valid[s] <= 1'b1;
          ent_err[s] <= 1'b0;
          ent_eos[s] <= 1'b0;
          ent_passed[s] <= 1'b0;
          ent_merged[s] <= 1'b0;
          ent_resv[s] <= '0;
        end else begin
          if (release_entry[s]) begin
            ent_valid[s] <= 1'b0;
          end
          if (ev_merged[s]) begin
            ent_merged[s] <= 1'b1;
          end
          if (pass && (head_seg == 4'(s))) begin
            ent_passed[s] <= 1'b1;
          end
          ent_err[s] <= err_next[s];
          ent_eos[s] <= eos_next[s];

          // The eos of an errored stream bounds what is expected as the kept eos does a
          // reservation
          if (err_next[s]) begin
            if (eos_now[s]) begin
              ent_resv[s] <= hdr_here[s] ? shrink_resv_accept : shrink_resv;
            end else if (owed_up_two[s]) begin
              ent_resv[s] <= hdr_owed_two;
            end else if (owed_up[s]) begin
              ent_resv[s] <= (chk_seg == 4'(s)) ? hdr_owed_one : abort_owed_one;
            end else if (owed_down[s]) begin
              ent_resv[s] <= accept_resv;
            end
          end else if (close[s]) begin
            ent_resv[s] <= '0;
          end else if (shrink[s]) begin
            ent_resv[s] <= ev_accept[s] ? shrink_resv_accept : shrink_resv;
          end else if (ev_accept[s] && !regrant[s]) begin
            ent_resv[s] <= accept_resv;
          end else if (regrant[s] && !ev_accept[s]) begin
            ent_resv[s] <= head_resv_one;
          end else if (scan_take[s]) begin
            ent_resv[s] <= scan_resv;
          end
        end
      end
    end
  end

  // Entry fields, read only while the entry is open
  always_ff @(posedge clk) begin
    for (int s = 0; s < N; s++) begin
      if (ev_open[s]) begin
        ent_gen[s] <= stage_hdr.gen;
        ent_first[s] <= stage_hdr.first_hop;
        ent_resend[s] <= late_valid[s];
        ent_heard[s] <= 1'b0;
      end else if (ev_heard[s]) begin
        ent_heard[s] <= 1'b1;
      end
      if (late_set[s]) begin
        late_gen[s] <= ent_gen[s];
      end

      // At most one of these applies: errors exclude the regrant and the scan
      if (ev_open[s]) begin
        ent_limit[s] <= '0;
      end else if (shrink[s]) begin
        ent_limit[s] <= end_limit;
      end else if (hdr_inc[s] && abort_inc[s]) begin
        ent_limit[s] <= hdr_limit_two;
      end else if (hdr_inc[s]) begin
        ent_limit[s] <= hdr_limit_one;
      end else if (abort_inc[s]) begin
        ent_limit[s] <= abort_limit_one;
      end else if (regrant[s]) begin
        ent_limit[s] <= head_limit_one;
      end else if (scan_take[s]) begin
        ent_limit[s] <= scan_limit;
      end
    end
  end

  // Slot table update
  logic slot_alloc [SLOTS];
  logic slot_release [SLOTS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_alloc[i] = hdr_accept & (chk_slot == 4'(i));
      slot_release[i] = (abort_valid & (abort_slot == 4'(i)))
                      | (consume & (cur_slot == 4'(i)))
                      | (slot_used[i] & hdr_error & (chk_seg == slot_seg[i]))
                      | (slot_used[i] & ev_abort[slot_seg[i]])
                      | (slot_used[i] & close[slot_seg[i]] & pass & (head_seg == slot_seg[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_used[i] <= 1'b0;
        slot_done[i] <= 1'b0;
        slot_pend[i] <= 1'b0;
      end
      write_tag <= '0;
      retire_tag <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_alloc[i]) begin
          slot_used[i] <= 1'b1;
          slot_done[i] <= 1'b0;
        end else if (slot_release[i]) begin
          slot_used[i] <= 1'b0;
        end
        if (end_valid && end_keep && (end_slot == 4'(i))) begin
          slot_done[i] <= 1'b1;
        end

        // Retire pulses come in write order, so a slot is settled once its latest write retired
        if (wr_valid && (wr_slot == 4'(i))) begin
          slot_pend[i] <= 1'b1;
        end else if (wr_retire_valid && (slot_tag[i] == retire_tag)) begin
          slot_pend[i] <= 1'b0;
        end
      end
      write_tag <= write_tag + 3'(wr_valid);
      retire_tag <= retire_tag + 3'(wr_retire_valid);
    end
  end

  // Slot fields, read only while the slot is used
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_alloc[i]) begin
        slot_seg[i] <= chk_seg;
        slot_low[i] <= chk_seq[3:0];
      end
      if (end_valid && end_keep && (end_slot == 4'(i))) begin
        slot_last[i] <= end_index;
        slot_pairs[i] <= end_pairs;
        slot_eos[i] <= end_eos;
        slot_err[i] <= end_err;
      end
      if (wr_valid && (wr_slot == 4'(i))) begin
        slot_tag[i] <= write_tag;
      end
    end
  end

  // Reuse prescaler
  assign reuse_tick = reuse_prescale == 4'(REUSE_TICK - 1);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      reuse_prescale <= '0;
    end else if (reuse_tick) begin
      reuse_prescale <= '0;
    end else begin
      reuse_prescale <= reuse_prescale + 4'd1;
    end
  end

  // A chunk of an open segment is under way from its header to its last flit, and an errored
  // entry waits for it. It ends with end_valid or with the next header, whose chunk cuts it
  // whatever segment that one names; a bad flit inside a chunk leaves it under way.
  logic hdr_event;

  assign hdr_event = hdr_accept | hdr_discard | hdr_error;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tail_busy <= 1'b0;
    end else if (hdr_event && !end_valid) begin
      tail_busy <= 1'b1;
    end else if (end_valid || (abort_valid && (end_index == '0)) || hdr_head) begin
      tail_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_event) begin
      tail_seg <= chk_seg;
    end
  end

  // Segment order
  logic [4:0] order_rd_next;

  assign order_rd_next = order_rd + 5'(pass);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      order_rd <= '0;
      order_wr <= '0;
      head_seg <= '0;
    end else begin
      order_rd <= order_rd_next;
      if (take_open) begin
        order_wr <= order_wr + 5'd1;
      end
      // The head follows the order only while it holds a segment; an empty order's next
      // place may never have been written
      if (take_open && (order_wr[3:0] == order_rd_next[3:0])) begin
        head_seg <= stage_hdr.seg;
      end else if (order_rd_next != order_wr) begin
        head_seg <= order[order_rd_next[3:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_open) begin
      order[order_wr[3:0]] <= stage_hdr.seg;
    end
  end

  // Sequencer state
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      base <= '0;
      reading <= 1'b0;
      cur_index <= '0;
      sent_any <= 1'b0;
      merge_credits <= MERGE_CREDITS;
      look_hit <= 1'b0;
    end else begin
      merge_credits <= merge_credits + 3'(nbr_credit) - 3'(issue);
      look_hit <= |look_match;

      if (pass) begin
        base <= '0;
        sent_any <= 1'b0;
      end else begin
        if (last_rd) begin
          base <= base + SEQ_W'(1);
        end
        if (issue) begin
          sent_any <= 1'b1;
        end
      end

      if (pass || head_err) begin
        reading <= 1'b0;
      end else if (chain || start) begin
        reading <= 1'b1;
        cur_index <= '0;
      end else if (last_rd) begin
        reading <= 1'b0;
      end else if (issue_rd) begin
        cur_index <= cur_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    look_slot <= look_slot_next;
    look_seg <= head_seg;
    look_low <= look_key;
    if (chain || start) begin
      cur_slot <= look_slot;
      cur_last <= slot_last[look_slot];
      cur_pairs <= slot_pairs[look_slot];
      cur_eos <= slot_eos[look_slot];
      cur_err <= slot_err[look_slot];
    end
  end

  // Sideband follows the read data through the reorder's two-cycle latency
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      delay_valid <= 1'b0;
      nbr_valid <= 1'b0;
    end else begin
      delay_valid <= issue;
      nbr_valid <= delay_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      delay_side <= issue_side;
    end
    if (delay_valid) begin
      nbr_side <= delay_side;
    end
  end

  // Grant scan: stage one reads the segment order, stage two grants from the pool
  logic [4:0] free_count;
  logic [8:0] resv_total;
  logic       scan_active;
  logic       scan_restart;

  always_comb begin
    free_count = '0;
    resv_total = '0;
    for (int i = 0; i < SLOTS; i++) begin
      free_count = free_count + 5'(slot_free[i]);
    end
    // An errored entry holds no slot, its count is of chunks owed
    for (int s = 0; s < N; s++) begin
      resv_total = resv_total + 9'(ent_err[s] ? 5'd0 : ent_resv[s]);
    end
  end

  assign scan_active = (scan_index != order_wr) & (pool != 5'd0) & !hold;
  assign scan_restart = (pool == 5'd0) | (credits != credits_seen) | scan_skip
                      | (pass & (scan_index == order_rd));

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      scan_index <= '0;
      scan_valid <= 1'b0;
      scan_seg <= '0;
      scan_last <= '0;
      scan_blocked <= 1'b0;
      pool <= '0;
      credits_seen <= '0;
    end else begin
      credits_seen <= credits;
      scan_valid <= scan_active & !scan_restart;
      if (scan_active && !scan_restart) begin
        scan_seg <= order[scan_index[3:0]];
      end
      scan_last <= scan_grant;
      scan_blocked <= scan_ok & scan_block[scan_seg];
      pool <= ({4'd0, free_count} > resv_total) ? 5'({4'd0, free_count} - resv_total) : 5'd0;
      if (scan_restart) begin
        scan_index <= order_rd_next;
      end else if (scan_active) begin
        scan_index <= scan_index + 5'd1;
      end
    end
  end

  // Grant notices for the credit message register
  always_comb begin
    for (int s = 0; s < N; s++) begin
      grant_set[s] = (!shrink[s] & (hdr_inc[s] | abort_inc[s] | scan_take[s])) | resend[s];
      grant_clear[s] = close[s] | eos_now[s];
    end
  end

  assign grant_fast = consume & regrant_ok;
  assign grant_fast_seg = head_seg;
  assign msg_gen = ent_gen[msg_seg];
  assign msg_seq = ent_limit[msg_seg] - SEQ_W'(1);

  // Errors for the merge, which reads the bit of the segment it is merging
  always_comb begin
    for (int s = 0; s < N; s++) begin
      seg_err[s] = ent_valid[s] & ent_err[s];
    end
  end

  // Status
  logic [4:0] valid_count;
  logic [SLOTS-1:0] pend_any;

  always_comb begin
    valid_count = '0;
    for (int s = 0; s < N; s++) begin
      valid_count = valid_count + 5'(ent_valid[s]);
    end
    for (int i = 0; i < SLOTS; i++) begin
      pend_any[i] = slot_pend[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= '0;
      busy <= 1'b0;
    end else begin
      open_count <= valid_count;
      busy <= (valid_count != 5'd0) | delay_valid | nbr_valid | (|pend_any);
    end
  end

endmodule
