// Lane partition: neighbor and local ingress, window tracker, reorder and staging memories,
// merge datapath, credit return, lane registers and BIST. Every output port comes straight from
// a register in the unit that drives it; inputs are registered by the top's last stage.
module sre_lane
  import sre_pkg::*;
#(
  parameter int MERGE_WIDTH = sre_pkg::LANE_MERGE_WIDTH
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              nbr_in_valid,
  input  logic [DATA_W-1:0] nbr_in_data,
  input  logic [SIDE_W-1:0] nbr_in_side,
  output logic              nbr_credit_valid,
  output logic              nbr_credit_reset,
  output logic [3:0]        nbr_credit_seg,
  output logic              nbr_credit_gen,
  output logic [SEQ_W-1:0]  nbr_credit_seq,

  input  logic              loc_in_valid,
  input  logic [DATA_W-1:0] loc_in_data,
  input  logic [SIDE_W-1:0] loc_in_side,
  output logic              loc_in_credit,

  output logic              out_valid,
  output logic [DATA_W-1:0] out_data,
  output logic [SIDE_W-1:0] out_side,
  input  logic              out_credit,

  input  logic              csr_wr_valid,
  input  logic [3:0]        csr_wr_addr,
  input  logic [31:0]       csr_wr_data,
  output logic              csr_st_valid,
  output logic [3:0]        csr_st_addr,
  output logic [31:0]       csr_st_data,

  output logic              pwr_busy,

  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [SCAN_CHAINS_LANE-1:0] scan_in,
  output logic [SCAN_CHAINS_LANE-1:0] scan_out
);

  // The merge's prefetch places per stream; the window and staging hold as many credits
  localparam int PREFETCH_DEPTH = (MERGE_WIDTH == 2) ? 2 : 3;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Lane control
  logic [4:0] credits;
  logic       flush;
  logic       bist_start;
  logic       bist_busy;
  logic       bist_done;
  logic [5:0] bist_fail;
  logic       link_error;
  logic [4:0] open_count;
  logic [1:0] nbr_drops;
  logic [1:0] loc_drops;
  logic       hold;
  logic       quiet;

  assign hold = link_error | bist_busy;

  // Neighbor ingress to window tracker
  logic             chk_open;
  logic             chk_err;
  logic             chk_granted;
  logic             chk_arrived;
  logic             chk_late;
  logic             chk_slot_valid;
  logic [3:0]       chk_slot;
  logic [3:0]       chk_seg;
  logic             chk_gen;
  logic [SEQ_W-1:0] chk_seq;
  logic             hdr_accept;
  logic             hdr_discard;
  logic             hdr_error;
  logic             hdr_late;
  logic             hdr_head;
  logic             end_valid;
  logic             end_keep;
  logic [3:0]       end_seg;
  logic             end_gen;
  logic [SEQ_W-1:0] end_seq;
  logic [3:0]       end_slot;
  logic [3:0]       end_index;
  logic [2:0]       end_pairs;
  logic             end_eos;
  logic             end_err;
  logic             abort_valid;
  logic [3:0]       abort_seg;
  logic             abort_gen;
  logic [3:0]       abort_slot;
  logic             abort_eos;

  // Neighbor writes and reads of the reorder window
  logic              nbr_wr_valid;
  logic [3:0]        nbr_wr_slot;
  logic [3:0]        nbr_wr_index;
  logic [DATA_W-1:0] nbr_wr_data;
  logic              wr_retire_valid;
  logic [3:0]        wr_retire_slot;
  logic [3:0]        wr_retire_index;
  logic              rd_valid;
  logic              rd_ready;
  logic [3:0]        rd_slot;
  logic [3:0]        rd_index;
  logic              rd_data_valid;
  logic [DATA_W-1:0] rd_data;

  // Local writes and staging
  logic              loc_wr_valid;
  logic [DATA_W-1:0] loc_wr_data;
  logic [SIDE_W-1:0] loc_wr_side;
  logic              loc_credit_return;
  logic              stage_hdr_valid;
  logic [SIDE_W-1:0] stage_hdr_side;
  logic              stage_hdr_take;

  // Streams into the merge
  logic              nbr_valid;
  logic [SIDE_W-1:0] nbr_side;
  logic              nbr_credit;
  logic              loc_valid;
  logic [DATA_W-1:0] loc_data;
  logic [SIDE_W-1:0] loc_side;
  logic              loc_credit;

  // Segment ends and late errors between the merge and the window tracker
  logic              merge_close_valid;
  logic [3:0]        merge_close_seg;
  logic [15:0]       seg_err;

  // Credit messages
  logic [15:0]       grant_set;
  logic [15:0]       grant_clear;
  logic              grant_fast;
  logic [3:0]        grant_fast_seg;
  logic [3:0]        msg_seg;
  logic              msg_gen;
  logic [SEQ_W-1:0]  msg_seq;

  // BIST bus
  logic       bist_enable;
  logic       bist_read;
  logic       bist_write;
  logic [5:0] bist_addr;
  logic       bist_data;
  logic [3:0] reorder_bist_error;
  logic [1:0] staging_bist_error;

  // Busy of every unit
  logic nbr_ingress_busy;
  logic loc_ingress_busy;
  logic window_busy;
  logic credit_busy;
  logic reorder_busy;
  logic staging_busy;
  logic datapath_busy;
  logic lane_idle;

  // A local flit in the ingress register reaches the staging memory at the edge that takes
  // the start, so it counts as work. Both links drop from that edge on, a cycle before
  // bist_busy rises, and a second start in that cycle is refused.
  logic bist_run;

  assign lane_idle = (open_count == 5'd0) & !staging_busy & !reorder_busy & !loc_wr_valid & !bist_start;
  assign bist_run = bist_start | bist_busy;

  sre_ingress #(
    .NEIGHBOR(1'b1)
  ) u_nbr_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .bist_busy     (bist_run),
    .quiet         (quiet),
    .in_valid      (nbr_in_valid),
    .in_data       (nbr_in_data),
    .in_side       (nbr_in_side),
    .wr_valid      (nbr_wr_valid),
    .wr_slot       (nbr_wr_slot),
    .wr_index      (nbr_wr_index),
    .wr_data       (nbr_wr_data),
    .wr_side       (),
    .credit_return (),
    .chk_seg       (chk_seg),
    .chk_gen       (chk_gen),
    .chk_seq       (chk_seq),
    .chk_open      (chk_open),
    .chk_err       (chk_err),
    .chk_granted   (chk_granted),
    .chk_arrived   (chk_arrived),
    .chk_late      (chk_late),
    .chk_slot_valid(chk_slot_valid),
    .chk_slot      (chk_slot),
    .hdr_accept    (hdr_accept),
    .hdr_discard   (hdr_discard),
    .hdr_error     (hdr_error),
    .hdr_late      (hdr_late),
    .hdr_head      (hdr_head),
    .end_valid     (end_valid),
    .end_keep      (end_keep),
    .end_seg       (end_seg),
    .end_gen       (end_gen),
    .end_seq       (end_seq),
    .end_slot      (end_slot),
    .end_index     (end_index),
    .end_pairs     (end_pairs),
    .end_eos       (end_eos),
    .end_err       (end_err),
    .abort_valid   (abort_valid),
    .abort_seg     (abort_seg),
    .abort_gen     (abort_gen),
    .abort_slot    (abort_slot),
    .abort_eos     (abort_eos),
    .link_error    (link_error),
    .drops         (nbr_drops),
    .busy          (nbr_ingress_busy)
  );

  sre_ingress #(
    .NEIGHBOR(1'b0)
  ) u_loc_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .bist_busy     (bist_run),
    .quiet         (1'b0),
    .in_valid      (loc_in_valid),
    .in_data       (loc_in_data),
    .in_side       (loc_in_side),
    .wr_valid      (loc_wr_valid),
    .wr_slot       (),
    .wr_index      (),
    .wr_data       (loc_wr_data),
    .wr_side       (loc_wr_side),
    .credit_return (loc_credit_return),
    .chk_seg       (),
    .chk_gen       (),
    .chk_seq       (),
    .chk_open      (1'b0),
    .chk_err       (1'b0),
    .chk_granted   (1'b0),
    .chk_arrived   (1'b0),
    .chk_late      (1'b0),
    .chk_slot_valid(1'b0),
    .chk_slot      (4'd0),
    .hdr_accept    (),
    .hdr_discard   (),
    .hdr_error     (),
    .hdr_late      (),
    .hdr_head      (),
    .end_valid     (),
    .end_keep      (),
    .end_seg       (),
    .end_gen       (),
    .end_seq       (),
    .end_slot      (),
    .end_index     (),
    .end_pairs     (),
    .end_eos       (),
    .end_err       (),
    .abort_valid   (),
    .abort_seg     (),
    .abort_gen     (),
    .abort_slot    (),
    .abort_eos     (),
    .link_error    (),
    .drops         (loc_drops),
    .busy          (loc_ingress_busy)
  );

  sre_window #(
    .PREFETCH_DEPTH(PREFETCH_DEPTH)
  ) u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .credits        (credits),
    .hold           (hold),
    .chk_seg        (chk_seg),
    .chk_gen        (chk_gen),
    .chk_seq        (chk_seq),
    .chk_open       (chk_open),
    .chk_err        (chk_err),
    .chk_granted    (chk_granted),
    .chk_arrived    (chk_arrived),
    .chk_late       (chk_late),
    .chk_slot_valid (chk_slot_valid),
    .chk_slot       (chk_slot),
    .hdr_accept     (hdr_accept),
    .hdr_discard    (hdr_discard),
    .hdr_error      (hdr_error),
    .hdr_late       (hdr_late),
    .hdr_head       (hdr_head),
    .end_valid      (end_valid),
    .end_keep       (end_keep),
    .end_seg        (end_seg),
    .end_gen        (end_gen),
    .end_seq        (end_seq),
    .end_slot       (end_slot),
    .end_index      (end_index),
    .end_pairs      (end_pairs),
    .end_eos        (end_eos),
    .end_err        (end_err),
    .abort_valid    (abort_valid),
    .abort_seg      (abort_seg),
    .abort_gen      (abort_gen),
    .abort_slot     (abort_slot),
    .abort_eos      (abort_eos),
    .wr_valid       (nbr_wr_valid),
    .wr_slot        (nbr_wr_slot),
    .wr_retire_valid(wr_retire_valid),
    .hdr_valid      (stage_hdr_valid),
    .hdr_side       (stage_hdr_side),
    .hdr_take       (stage_hdr_take),
    .rd_valid       (rd_valid),
    .rd_slot        (rd_slot),
    .rd_index       (rd_index),
    .rd_ready       (rd_ready),
    .nbr_valid      (nbr_valid),
    .nbr_side       (nbr_side),
    .nbr_credit     (nbr_credit),
    .grant_set      (grant_set),
    .grant_clear    (grant_clear),
    .grant_fast     (grant_fast),
    .grant_fast_seg (grant_fast_seg),
    .msg_seg        (msg_seg),
    .msg_gen        (msg_gen),
    .msg_seq        (msg_seq),
    .merged_valid   (merge_close_valid),
    .merged_seg     (merge_close_seg),
    .seg_err        (seg_err),
    .open_count     (open_count),
    .busy           (window_busy)
  );

  sre_credit u_credit (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .hold            (hold),
    .grant_set       (grant_set),
    .grant_clear     (grant_clear),
    .grant_fast      (grant_fast),
    .grant_fast_seg  (grant_fast_seg),
    .msg_seg         (msg_seg),
    .msg_gen         (msg_gen),
    .msg_seq         (msg_seq),
    .nbr_credit_valid(nbr_credit_valid),
    .nbr_credit_reset(nbr_credit_reset),
    .nbr_credit_seg  (nbr_credit_seg),
    .nbr_credit_gen  (nbr_credit_gen),
    .nbr_credit_seq  (nbr_credit_seq),
    .quiet           (quiet),
    .busy            (credit_busy)
  );

  sre_reorder u_reorder (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .wr_valid       (nbr_wr_valid),
    .wr_slot        (nbr_wr_slot),
    .wr_index       (nbr_wr_index),
    .wr_data        (nbr_wr_data),
    .wr_retire_valid(wr_retire_valid),
    .wr_retire_slot (wr_retire_slot),
    .wr_retire_index(wr_retire_index),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_slot        (rd_slot),
    .rd_index       (rd_index),
    .rd_data_valid  (rd_data_valid),
    .rd_data        (rd_data),
    .busy           (reorder_busy),
    .bist_enable    (bist_enable),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_error     (reorder_bist_error)
  );

  sre_staging #(
    .PREFETCH_DEPTH(PREFETCH_DEPTH)
  ) u_staging (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .wr_valid     (loc_wr_valid),
    .wr_data      (loc_wr_data),
    .wr_side      (loc_wr_side),
    .credit_return(loc_credit_return),
    .loc_in_credit(loc_in_credit),
    .hdr_valid    (stage_hdr_valid),
    .hdr_side     (stage_hdr_side),
    .hdr_take     (stage_hdr_take),
    .loc_valid    (loc_valid),
    .loc_data     (loc_data),
    .loc_side     (loc_side),
    .loc_credit   (loc_credit),
    .busy         (staging_busy),
    .bist_enable  (bist_enable),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_error   (staging_bist_error)
  );

  sre_bist u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_start),
    .busy       (bist_busy),
    .done       (bist_done),
    .fail       (bist_fail),
    .bist_enable(bist_enable),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_error ({staging_bist_error, reorder_bist_error})
  );

  // Merge datapath
  logic                      hold_pipe;
  logic                      mrg_valid;
  logic [MERGE_WIDTH-1:0]    mrg_pair_valid;
  logic [64*MERGE_WIDTH-1:0] mrg_data;
  logic                      mrg_last;
  logic                      mrg_err;
  logic [3:0]                mrg_seg;
  logic                      mrg_gen;
  logic                      merge_busy;
  logic                      sum_valid;
  logic [DATA_W-1:0]         sum_data;
  logic [2:0]                sum_pairs;
  logic                      sum_last;
  logic                      sum_err;
  logic [3:0]                sum_seg;
  logic                      sum_gen;
  logic                      add_busy;
  logic                      seg_closed;
  logic                      seg_closed_err;

  sre_merge #(
    .MERGE_WIDTH   (MERGE_WIDTH),
    .PREFETCH_DEPTH(PREFETCH_DEPTH)
  ) u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .nbr_valid     (nbr_valid),
    .nbr_data      (rd_data),
    .nbr_side      (nbr_side),
    .nbr_credit    (nbr_credit),
    .loc_valid     (loc_valid),
    .loc_data      (loc_data),
    .loc_side      (loc_side),
    .loc_credit    (loc_credit),
    .hold          (hold_pipe),
    .seg_err       (seg_err),
    .mrg_valid     (mrg_valid),
    .mrg_pair_valid(mrg_pair_valid),
    .mrg_data      (mrg_data),
    .mrg_last      (mrg_last),
    .mrg_err       (mrg_err),
    .mrg_seg       (mrg_seg),
    .mrg_gen       (mrg_gen),
    .close_valid   (merge_close_valid),
    .close_seg     (merge_close_seg),
    .busy          (merge_busy)
  );

  sre_merge_add #(
    .MERGE_WIDTH(MERGE_WIDTH)
  ) u_merge_add (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .hold          (hold_pipe),
    .mrg_valid     (mrg_valid),
    .mrg_pair_valid(mrg_pair_valid),
    .mrg_data      (mrg_data),
    .mrg_last      (mrg_last),
    .mrg_err       (mrg_err),
    .mrg_seg       (mrg_seg),
    .mrg_gen       (mrg_gen),
    .sum_valid     (sum_valid),
    .sum_data      (sum_data),
    .sum_pairs     (sum_pairs),
    .sum_last      (sum_last),
    .sum_err       (sum_err),
    .sum_seg       (sum_seg),
    .sum_gen       (sum_gen),
    .busy          (add_busy)
  );

  sre_out_pack u_out_pack (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .sum_valid     (sum_valid),
    .sum_data      (sum_data),
    .sum_pairs     (sum_pairs),
    .sum_last      (sum_last),
    .sum_err       (sum_err),
    .sum_seg       (sum_seg),
    .sum_gen       (sum_gen),
    .merge_busy    (merge_busy),
    .add_busy      (add_busy),
    .hold          (hold_pipe),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_side      (out_side),
    .out_credit    (out_credit),
    .seg_closed    (seg_closed),
    .seg_closed_err(seg_closed_err),
    .busy          (datapath_busy)
  );

  sre_lane_csr u_csr (
    .clk           (clk),
    .rst_n         (rst_n),
    .csr_wr_valid  (csr_wr_valid),
    .csr_wr_addr   (csr_wr_addr),
    .csr_wr_data   (csr_wr_data),
    .csr_st_valid  (csr_st_valid),
    .csr_st_addr   (csr_st_addr),
    .csr_st_data   (csr_st_data),
    .credits       (credits),
    .flush         (flush),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .lane_idle     (lane_idle),
    .link_error    (link_error),
    .open_count    (open_count),
    .nbr_drops     (nbr_drops),
    .loc_drops     (loc_drops),
    .seg_closed    (seg_closed),
    .seg_closed_err(seg_closed_err),
    .unit_busy     ({datapath_busy, staging_busy, reorder_busy, credit_busy, window_busy,
                     loc_ingress_busy, nbr_ingress_busy}),
    .pwr_busy      (pwr_busy)
  );

endmodule
