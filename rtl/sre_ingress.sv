// Lane ingress: input register, chunk framing and header checks for one link.
// The neighbor variant checks each header against the window tracker in the cycle after the
// input register, takes a slot for a good chunk and streams its flits into the reorder window;
// a bad chunk is dropped whole and, if its segment is open, errors that segment. The local
// variant checks each chunk against the current local stream and writes the staging memory; a
// bad chunk of the current stream is replaced by an err end flit so that the stream still ends.
module sre_ingress
  import sre_pkg::*;
#(
  parameter bit NEIGHBOR = 1'b1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic              bist_busy,
  input  logic              quiet,

  input  logic              in_valid,
  input  logic [DATA_W-1:0] in_data,
  input  logic [SIDE_W-1:0] in_side,

  output logic              wr_valid,
  output logic [3:0]        wr_slot,
  output logic [3:0]        wr_index,
  output logic [DATA_W-1:0] wr_data,
  output logic [SIDE_W-1:0] wr_side,
  output logic              credit_return,

  output logic [3:0]        chk_seg,
  output logic              chk_gen,
  output logic [SEQ_W-1:0]  chk_seq,
  input  logic              chk_open,
  input  logic              chk_err,
  input  logic              chk_granted,
  input  logic              chk_arrived,
  input  logic              chk_late,
  input  logic              chk_slot_valid,
  input  logic [3:0]        chk_slot,
  output logic              hdr_accept,
  output logic              hdr_discard,
  output logic              hdr_error,
  output logic              hdr_late,
  output logic              hdr_head,

  output logic              end_valid,
  output logic              end_keep,
  output logic [3:0]        end_seg,
  output logic              end_gen,
  output logic [SEQ_W-1:0]  end_seq,
  output logic [3:0]        end_slot,
  output logic [3:0]        end_index,
  output logic [2:0]        end_pairs,
  output logic              end_eos,
  output logic              end_err,

  output logic              abort_valid,
  output logic [3:0]        abort_seg,
  output logic              abort_gen,
  output logic [3:0]        abort_slot,
  output logic              abort_eos,

  output logic              link_error,
  output logic [1:0]        drops,
  output logic              busy
);

  // Input register, no logic in front of it
  logic              s1_valid;
  logic [DATA_W-1:0] s1_data;
  side_t             side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      side <= side_t'(in_side);
      s1_data <= in_data;
    end
  end

  assign wr_data = s1_data;

  // Framing shared by both links
  logic       in_chunk;
  logic [4:0] count;
  logic [3:0] index;
  logic       too_long;

  assign index = side.sop ? 4'd0 : count[3:0];
  assign too_long = !side.sop & !side.eop & (count == 5'd15);

  assign chk_seg = side.seg;
  assign chk_gen = side.gen;
  assign chk_seq = side.seq;

  if (NEIGHBOR) begin : g_neighbor

    logic             keep;
    logic             tracked;
    logic [3:0]       cur_seg;
    logic             cur_gen;
    logic [SEQ_W-1:0] cur_seq;
    logic [3:0]       cur_slot;

    logic live;
    logic head;
    logic body;
    logic stray;
    logic flit_bad;
    logic bad_here;
    logic open_match;
    logic abort_prev;
    logic err_eff;
    logic hdr_ok;
    logic hdr_counted;
    logic [1:0] drop_count;

    // A short flit is only legal as the stream's last, and eos always closes the chunk
    assign flit_bad = (side.pairs > 3'd4)
                    | ((side.pairs != 3'd4) & !side.eos)
                    | (side.eos & !side.eop);

    // Flits from the end of a reset or flush to the end of the quiet time belong to chunks cut
    // by it, so they are dropped without a count or an error. After that every flit counts, and
    // one without sop outside a chunk is a link error.
    assign live = s1_valid & !quiet & !flush & !link_error;
    assign head = live & side.sop;
    assign body = live & !side.sop & in_chunk;
    assign stray = live & !side.sop & !in_chunk;
    assign bad_here = flit_bad | too_long;

    // Header check
    assign open_match = chk_open & !bist_busy;
    assign abort_prev = head & in_chunk & keep;
    assign err_eff = chk_err | (abort_prev & (cur_seg == side.seg) & (cur_gen == side.gen));
    assign hdr_ok = open_match & !err_eff & chk_granted & !chk_arrived & !flit_bad & chk_slot_valid;
    assign hdr_accept = head & hdr_ok;
    assign hdr_discard = head & open_match & err_eff;
    assign hdr_error = head & open_match & !err_eff & !hdr_ok;
    // A late chunk of an errored stream whose entry has gone is not counted
    assign hdr_late = head & chk_late;
    assign hdr_head = head;
    assign hdr_counted = head & !hdr_accept & !(hdr_discard & chk_granted) & !chk_late;

    // Chunk end of an open segment's chunk: a one-flit chunk ends with its header
    always_comb begin
      end_valid = 1'b0;
      end_keep = 1'b0;
      end_seg = cur_seg;
      end_gen = cur_gen;
      end_seq = cur_seq;
      end_slot = cur_slot;
      if (head) begin
        end_valid = side.eop & open_match;
        end_keep = hdr_ok;
        end_seg = side.seg;
        end_gen = side.gen;
        end_seq = side.seq;
        end_slot = chk_slot;
      end else if (body) begin
        end_valid = side.eop & tracked;
        end_keep = keep & !bad_here;
      end
    end

    assign end_index = index;
    assign end_pairs = side.pairs;
    assign end_eos = side.eos;
    assign end_err = side.err;

    // A kept chunk that goes bad, or is cut by the next sop, gives its slot back
    assign abort_valid = abort_prev | (body & keep & bad_here);
    assign abort_seg = cur_seg;
    assign abort_gen = cur_gen;
    assign abort_slot = cur_slot;
    assign abort_eos = !side.sop & side.eos & side.eop;

    // Reorder write; a header goes to the offered slot before its check is known, which is
    // harmless because an unused slot stays free and its write retires like any other.
    assign wr_valid = !flush & ((head & chk_slot_valid & open_match) | (body & keep));
    assign wr_slot = side.sop ? chk_slot : cur_slot;
    assign wr_index = index;
    assign wr_side = side;
    assign credit_return = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_chunk <= 1'b0;
        count <= '0;
        keep <= 1'b0;
        tracked <= 1'b0;
        link_error <= 1'b0;
      end else if (flush || quiet) begin
        in_chunk <= 1'b0;
        count <= '0;
        keep <= 1'b0;
        tracked <= 1'b0;
        if (flush) begin
          link_error <= 1'b0;
        end
      end else begin
        if (head) begin
          in_chunk <= !side.eop;
          count <= 5'd1;
          keep <= hdr_ok & !side.eop;
          tracked <= open_match;
        end else if (body) begin
          in_chunk <= !side.eop;
          if (count != 5'd16) begin
            count <= count + 5'd1;
          end
          if (bad_here || side.eop) begin
            keep <= 1'b0;
          end
        end
        if (stray) begin
          link_error <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (head) begin
        cur_seg <= side.seg;
        cur_gen <= side.gen;
        cur_seq <= side.seq;
        cur_slot <= chk_slot;
      end
    end

    assign drop_count = {1'b0, hdr_counted}
                      + {1'b0, abort_valid}
                      + {1'b0, stray}
                      + {1'b0, s1_valid & !quiet & !flush & link_error & side.sop};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drops <= '0;
      end else begin
        drops <= drop_count;
      end
    end

  end else begin : g_local

    logic             store;
    logic             cur_open;
    logic [3:0]       cur_seg;
    logic             cur_gen;
    logic [SEQ_W-1:0] cur_next;

    logic  head;
    logic  body;
    logic  stray;
    logic  flit_bad;
    logic  cut_prev;
    logic  hdr_good;
    logic  take;
    logic  replace;
    logic  body_bad;
    side_t err_end;
    side_t err_chunk;
    logic [1:0] drop_count;
    logic  return_place;

    assign flit_bad = (side.pairs > 3'd4) | (side.eos & !side.eop);
    assign head = s1_valid & side.sop;
    assign body = s1_valid & !side.sop & in_chunk;
    assign stray = s1_valid & !side.sop & !in_chunk;

    // While a stream is open every chunk must be its next one
    assign hdr_good = cur_open ? ((side.seg == cur_seg) & (side.gen == cur_gen) & (side.seq == cur_next))
                               : (side.seq == '0);
    assign cut_prev = head & in_chunk & store;
    assign take = head & !cut_prev & !bist_busy & hdr_good & !flit_bad;
    assign replace = head & !cut_prev & !bist_busy & !take & (hdr_good | cur_open);
    assign body_bad = body & store & (flit_bad | too_long);

    // Err end flits: one ends the chunk under way, the other stands in for a whole chunk
    always_comb begin
      err_end = '0;
      err_end.eop = 1'b1;
      err_end.eos = 1'b1;
      err_end.err = 1'b1;
      err_chunk = err_end;
      err_chunk.sop = 1'b1;
      if (cur_open) begin
        err_chunk.seg = cur_seg;
        err_chunk.gen = cur_gen;
        err_chunk.seq = cur_next;
      end else begin
        err_chunk.seg = side.seg;
        err_chunk.gen = side.gen;
        err_chunk.first_hop = side.first_hop;
      end
    end

    assign wr_valid = take | replace | cut_prev | (body & store);
    assign wr_side = (cut_prev | body_bad) ? err_end : (replace ? err_chunk : side);
    assign wr_slot = '0;
    assign wr_index = index;

    assign return_place = head & (cut_prev | !(take | replace));
    assign drop_count = {1'b0, replace}
                      + {1'b0, body_bad}
                      + {1'b0, stray}
                      + {cut_prev, 1'b0}
                      + {1'b0, return_place & !cut_prev};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_return <= 1'b0;
        drops <= '0;
      end else begin
        credit_return <= return_place;
        drops <= flush ? 2'd0 : drop_count;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_chunk <= 1'b0;
        count <= '0;
        store <= 1'b0;
        cur_open <= 1'b0;
      end else begin
        if (head) begin
          in_chunk <= !side.eop;
          count <= 5'd1;
        end else if (body) begin
          in_chunk <= !side.eop;
          if (count != 5'd16) begin
            count <= count + 5'd1;
          end
        end

        if (flush) begin
          store <= 1'b0;
          cur_open <= 1'b0;
        end else if (take) begin
          store <= !side.eop;
          cur_open <= !(side.eop & side.eos);
        end else if (head) begin
          store <= 1'b0;
          if (replace || cut_prev) begin
            cur_open <= 1'b0;
          end
        end else if (body && store) begin
          if (body_bad || side.eop) begin
            store <= 1'b0;
          end
          if (body_bad || side.eos) begin
            cur_open <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take && !flush) begin
        cur_seg <= side.seg;
        cur_gen <= side.gen;
        cur_next <= side.seq + SEQ_W'(1);
      end
    end

    assign hdr_accept = 1'b0;
    assign hdr_discard = 1'b0;
    assign hdr_error = 1'b0;
    assign hdr_late = 1'b0;
    assign hdr_head = 1'b0;
    assign end_valid = 1'b0;
    assign end_keep = 1'b0;
    assign end_seg = '0;
    assign end_gen = 1'b0;
    assign end_seq = '0;
    assign end_slot = '0;
    assign end_index = '0;
    assign end_pairs = '0;
    assign end_eos = 1'b0;
    assign end_err = 1'b0;
    assign abort_valid = 1'b0;
    assign abort_seg = '0;
    assign abort_gen = 1'b0;
    assign abort_slot = '0;
    assign abort_eos = 1'b0;
    assign link_error = 1'b0;

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= s1_valid | in_chunk | (drops != 2'd0) | credit_return;
    end
  end

endmodule
