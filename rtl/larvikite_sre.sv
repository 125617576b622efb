// Larvikite-SRE top level: eight lanes in two rows, with the neighbor and local ingress
// stages, the egress crossbar, the register port and block, the lane power controller and
// the reset distribution between them.
module larvikite_sre
  import sre_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    reg_clk,
  input  logic                    reg_rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [23:0]             scan_in,
  output logic [23:0]             scan_out,

  input  logic [LANES-1:0]        nbr_in_valid,
  input  logic [LANES*DATA_W-1:0] nbr_in_data,
  input  logic [LANES*SIDE_W-1:0] nbr_in_side,
  output logic [LANES-1:0]        nbr_in_ready,
  output logic [LANES-1:0]        nbr_credit_valid,
  output logic [LANES-1:0]        nbr_credit_reset,
  output logic [LANES*4-1:0]      nbr_credit_seg,
  output logic [LANES-1:0]        nbr_credit_gen,
  output logic [LANES*SEQ_W-1:0]  nbr_credit_seq,

  input  logic [LANES-1:0]        loc_in_valid,
  input  logic [LANES*DATA_W-1:0] loc_in_data,
  input  logic [LANES*SIDE_W-1:0] loc_in_side,
  output logic [LANES-1:0]        loc_in_ready,

  output logic [PORTS-1:0]        egr_valid,
  output logic [PORTS*DATA_W-1:0] egr_data,
  output logic [PORTS*SIDE_W-1:0] egr_side,
  output logic [PORTS*3-1:0]      egr_lane,
  input  logic [PORTS-1:0]        egr_grant,

  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [11:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata
);

  // Lanes 2, 3, 6 and 7 lie more than about 450 um from the west edge.
  localparam logic [LANES-1:0] NBR_REPEATER = 8'b1100_1100;

  logic                    core_rst_n;
  logic                    reg_side_rst_n;
  logic [LANES-1:0]        lane_rst_n_q;
  logic                    middle_rst_n_q;

  logic [LANES-1:0]        lane_clk;
  logic [LANES-1:0]        running;
  logic [LANES-1:0]        accept;
  logic [LANES-1:0]        power_enable;
  logic [LANES-1:0]        pwr_busy;
  logic [LANES-1:0]        nbr_busy;
  logic [LANES-1:0]        nbr_repeater_busy;
  logic [LANES-1:0]        loc_busy;
  logic [LANES-1:0]        nbr_pending;
  logic [LANES-1:0]        loc_pending;
  logic [LANES-1:0]        credits_home;
  logic [LANES-1:0]        egress_busy;
  logic [LANES-1:0]        write_busy;

  logic [LANES-1:0]        nbr_ready_q;
  logic [LANES-1:0]        nbr_credit_valid_q;
  logic [LANES-1:0]        loc_ready_q;
  logic [PORTS-1:0]        egr_valid_q;
  logic                    reg_ack_q;

  logic [LANES-1:0]        lane_nbr_valid;
  logic [LANES*DATA_W-1:0] lane_nbr_data;
  logic [LANES*SIDE_W-1:0] lane_nbr_side;
  logic [LANES-1:0]        lane_nbr_credit_valid;
  logic [LANES-1:0]        lane_nbr_credit_reset;
  logic [LANES*4-1:0]      lane_nbr_credit_seg;
  logic [LANES-1:0]        lane_nbr_credit_gen;
  logic [LANES*SEQ_W-1:0]  lane_nbr_credit_seq;
  logic [LANES-1:0]        lane_loc_valid;
  logic [LANES*DATA_W-1:0] lane_loc_data;
  logic [LANES*SIDE_W-1:0] lane_loc_side;
  logic [LANES-1:0]        lane_loc_credit;
  logic [LANES-1:0]        lane_out_valid;
  logic [LANES*DATA_W-1:0] lane_out_data;
  logic [LANES*SIDE_W-1:0] lane_out_side;
  logic [LANES-1:0]        lane_out_credit;
  logic [LANES-1:0]        lane_wr_valid;
  logic [LANES*4-1:0]      lane_wr_addr;
  logic [LANES*32-1:0]     lane_wr_data;
  logic [LANES-1:0]        lane_st_valid;
  logic [LANES*4-1:0]      lane_st_addr;
  logic [LANES*32-1:0]     lane_st_data;
  logic [LANES*4-1:0]      lane_scan_out;

  logic                    next_hop_load;
  logic [3*LANES-1:0]      next_hop;
  logic                    access_valid;
  logic                    access_write;
  logic [11:0]             access_addr;
  logic [31:0]             access_wdata;
  logic                    access_done;
  logic [31:0]             access_rdata;

  // Reset synchronizers
  sre_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  sre_reset_sync u_reg_reset_sync (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(reg_side_rst_n)
  );

  // Registered reset copies toward each lane and the middle of the band
  // The stages at the west edge, along the band and at the east edge keep their own copies,
  // one register after the synchronizer like these, so that every region leaves reset at
  // the same edge.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lane_rst_n_q <= '0;
      middle_rst_n_q <= 1'b0;
    end else begin
      lane_rst_n_q <= '1;
      middle_rst_n_q <= 1'b1;
    end
  end

  // Handshake outputs drop with the raw reset, not at the next edge, so that no transfer is
  // taken or offered in the cycle in which a reset is asserted.
  assign nbr_in_ready = nbr_ready_q & {LANES{rst_n}};
  assign loc_in_ready = loc_ready_q & {LANES{rst_n}};
  assign nbr_credit_valid = nbr_credit_valid_q & {LANES{rst_n}};
  assign egr_valid = egr_valid_q & {PORTS{rst_n}};
  assign reg_ack = reg_ack_q & reg_rst_n;

  // Neighbor and local ingress stages
  for (genvar l = 0; l < LANES; l++) begin : g_ingress
    sre_nbr_stage #(
      .REPEATER(NBR_REPEATER[l])
    ) u_nbr (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .accept           (accept[l]),
      .pin_valid        (nbr_in_valid[l]),
      .pin_data         (nbr_in_data[DATA_W*l +: DATA_W]),
      .pin_side         (nbr_in_side[SIDE_W*l +: SIDE_W]),
      .pin_ready        (nbr_ready_q[l]),
      .pin_pending      (nbr_pending[l]),
      .pin_credit_valid (nbr_credit_valid_q[l]),
      .pin_credit_reset (nbr_credit_reset[l]),
      .pin_credit_seg   (nbr_credit_seg[4*l +: 4]),
      .pin_credit_gen   (nbr_credit_gen[l]),
      .pin_credit_seq   (nbr_credit_seq[SEQ_W*l +: SEQ_W]),
      .lane_valid       (lane_nbr_valid[l]),
      .lane_data        (lane_nbr_data[DATA_W*l +: DATA_W]),
      .lane_side        (lane_nbr_side[SIDE_W*l +: SIDE_W]),
      .lane_credit_valid(lane_nbr_credit_valid[l]),
      .lane_credit_reset(lane_nbr_credit_reset[l]),
      .lane_credit_seg  (lane_nbr_credit_seg[4*l +: 4]),
      .lane_credit_gen  (lane_nbr_credit_gen[l]),
      .lane_credit_seq  (lane_nbr_credit_seq[SEQ_W*l +: SEQ_W]),
      .busy             (nbr_busy[l]),
      .repeater_busy    (nbr_repeater_busy[l])
    );

    sre_loc_stage u_loc (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .accept     (accept[l]),
      .pin_valid  (loc_in_valid[l]),
      .pin_data   (loc_in_data[DATA_W*l +: DATA_W]),
      .pin_side   (loc_in_side[SIDE_W*l +: SIDE_W]),
      .pin_ready  (loc_ready_q[l]),
      .pin_pending(loc_pending[l]),
      .lane_valid (lane_loc_valid[l]),
      .lane_data  (lane_loc_data[DATA_W*l +: DATA_W]),
      .lane_side  (lane_loc_side[SIDE_W*l +: SIDE_W]),
      .lane_credit(lane_loc_credit[l]),
      .busy       (loc_busy[l])
    );
  end

  // Egress crossbar
  sre_egress u_egress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .accept       (accept),
    .lane_valid   (lane_out_valid),
    .lane_data    (lane_out_data),
    .lane_side    (lane_out_side),
    .lane_credit  (lane_out_credit),
    .credits_home (credits_home),
    .repeater_busy(egress_busy),
    .hop_load     (next_hop_load),
    .hop_value    (next_hop),
    .egr_valid    (egr_valid_q),
    .egr_data     (egr_data),
    .egr_side     (egr_side),
    .egr_lane     (egr_lane),
    .egr_grant    (egr_grant)
  );

  // Register port and register block
  sre_regport u_regport (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_side_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack_q),
    .reg_rdata   (reg_rdata),
    .clk         (clk),
    .rst_n       (middle_rst_n_q),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_done (access_done),
    .access_rdata(access_rdata)
  );

  sre_csr u_csr (
    .clk          (clk),
    .rst_n        (middle_rst_n_q),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .running      (running),
    .accept       (accept),
    .power_enable (power_enable),
    .next_hop     (next_hop),
    .hop_load     (next_hop_load),
    .write_busy   (write_busy),
    .lane_wr_valid(lane_wr_valid),
    .lane_wr_addr (lane_wr_addr),
    .lane_wr_data (lane_wr_data),
    .lane_st_valid(lane_st_valid),
    .lane_st_addr (lane_st_addr),
    .lane_st_data (lane_st_data)
  );

  // Lane power controller
  sre_power_ctrl u_power (
    .clk              (clk),
    .rst_n            (middle_rst_n_q),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .power_enable     (power_enable),
    .lane_busy        (pwr_busy),
    .nbr_busy         (nbr_busy),
    .nbr_repeater_busy(nbr_repeater_busy),
    .nbr_pending      (nbr_pending),
    .loc_busy         (loc_busy),
    .loc_pending      (loc_pending),
    .credits_home     (credits_home),
    .egress_busy      (egress_busy),
    .write_busy       (write_busy),
    .lane_clk         (lane_clk),
    .running          (running),
    .accept           (accept)
  );

  // Scan: two chains per lane pass through it, joined by wires; the top's own chains
  // are stitched after placement.
  for (genvar l = 0; l < LANES; l++) begin : g_scan
    assign scan_out[2*l] = lane_scan_out[4*l + 1];
    assign scan_out[2*l+1] = lane_scan_out[4*l + 3];
  end
  assign scan_out[23:16] = '0;

  // Lane 0, south row
  sre_lane u_lane0 (
    .clk             (lane_clk[0]),
    .rst_n           (lane_rst_n_q[0]),
    .nbr_in_valid    (lane_nbr_valid[0]),
    .nbr_in_data     (lane_nbr_data[DATA_W*0 +: DATA_W]),
    .nbr_in_side     (lane_nbr_side[SIDE_W*0 +: SIDE_W]),
    .nbr_credit_valid(lane_nbr_credit_valid[0]),
    .nbr_credit_reset(lane_nbr_credit_reset[0]),
    .nbr_credit_seg  (lane_nbr_credit_seg[4*0 +: 4]),
    .nbr_credit_gen  (lane_nbr_credit_gen[0]),
    .nbr_credit_seq  (lane_nbr_credit_seq[SEQ_W*0 +: SEQ_W]),
    .loc_in_valid    (lane_loc_valid[0]),
    .loc_in_data     (lane_loc_data[DATA_W*0 +: DATA_W]),
    .loc_in_side     (lane_loc_side[SIDE_W*0 +: SIDE_W]),
    .loc_in_credit   (lane_loc_credit[0]),
    .out_valid       (lane_out_valid[0]),
    .out_data        (lane_out_data[DATA_W*0 +: DATA_W]),
    .out_side        (lane_out_side[SIDE_W*0 +: SIDE_W]),
    .out_credit      (lane_out_credit[0]),
    .csr_wr_valid    (lane_wr_valid[0]),
    .csr_wr_addr     (lane_wr_addr[4*0 +: 4]),
    .csr_wr_data     (lane_wr_data[32*0 +: 32]),
    .csr_st_valid    (lane_st_valid[0]),
    .csr_st_addr     (lane_st_addr[4*0 +: 4]),
    .csr_st_data     (lane_st_data[32*0 +: 32]),
    .pwr_busy        (pwr_busy[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({lane_scan_out[4*0 + 2], scan_in[2*0 + 1], lane_scan_out[4*0], scan_in[2*0]}),
    .scan_out        (lane_scan_out[4*0 +: 4])
  );

  // Lane 1, south row
  sre_lane u_lane1 (
    .clk             (lane_clk[1]),
    .rst_n           (lane_rst_n_q[1]),
    .nbr_in_valid    (lane_nbr_valid[1]),
    .nbr_in_data     (lane_nbr_data[DATA_W*1 +: DATA_W]),
    .nbr_in_side     (lane_nbr_side[SIDE_W*1 +: SIDE_W]),
    .nbr_credit_valid(lane_nbr_credit_valid[1]),
    .nbr_credit_reset(lane_nbr_credit_reset[1]),
    .nbr_credit_seg  (lane_nbr_credit_seg[4*1 +: 4]),
    .nbr_credit_gen  (lane_nbr_credit_gen[1]),
    .nbr_credit_seq  (lane_nbr_credit_seq[SEQ_W*1 +: SEQ_W]),
    .loc_in_valid    (lane_loc_valid[1]),
    .loc_in_data     (lane_loc_data[DATA_W*1 +: DATA_W]),
    .loc_in_side     (lane_loc_side[SIDE_W*1 +: SIDE_W]),
    .loc_in_credit   (lane_loc_credit[1]),
    .out_valid       (lane_out_valid[1]),
    .out_data        (lane_out_data[DATA_W*1 +: DATA_W]),
    .out_side        (lane_out_side[SIDE_W*1 +: SIDE_W]),
    .out_credit      (lane_out_credit[1]),
    .csr_wr_valid    (lane_wr_valid[1]),
    .csr_wr_addr     (lane_wr_addr[4*1 +: 4]),
    .csr_wr_data     (lane_wr_data[32*1 +: 32]),
    .csr_st_valid    (lane_st_valid[1]),
    .csr_st_addr     (lane_st_addr[4*1 +: 4]),
    .csr_st_data     (lane_st_data[32*1 +: 32]),
    .pwr_busy        (pwr_busy[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({lane_scan_out[4*1 + 2], scan_in[2*1 + 1], lane_scan_out[4*1], scan_in[2*1]}),
    .scan_out        (lane_scan_out[4*1 +: 4])
  );

  // Lane 2, south row
  sre_lane u_lane2 (
    .clk             (lane_clk[2]),
    .rst_n           (lane_rst_n_q[2]),
    .nbr_in_valid    (lane_nbr_valid[2]),
    .nbr_in_data     (lane_nbr_data[DATA_W*2 +: DATA_W]),
    .nbr_in_side     (lane_nbr_side[SIDE_W*2 +: SIDE_W]),
    .nbr_credit_valid(lane_nbr_credit_valid[2]),
    .nbr_credit_reset(lane_nbr_credit_reset[2]),
    .nbr_credit_seg  (lane_nbr_credit_seg[4*2 +: 4]),
    .nbr_credit_gen  (lane_nbr_credit_gen[2]),
    .nbr_credit_seq  (lane_nbr_credit_seq[SEQ_W*2 +: SEQ_W]),
    .loc_in_valid    (lane_loc_valid[2]),
    .loc_in_data     (lane_loc_data[DATA_W*2 +: DATA_W]),
    .loc_in_side     (lane_loc_side[SIDE_W*2 +: SIDE_W]),
    .loc_in_credit   (lane_loc_credit[2]),
    .out_valid       (lane_out_valid[2]),
    .out_data        (lane_out_data[DATA_W*2 +: DATA_W]),
    .out_side        (lane_out_side[SIDE_W*2 +: SIDE_W]),
    .out_credit      (lane_out_credit[2]),
    .csr_wr_valid    (lane_wr_valid[2]),
    .csr_wr_addr     (lane_wr_addr[4*2 +: 4]),
    .csr_wr_data     (lane_wr_data[32*2 +: 32]),
    .csr_st_valid    (lane_st_valid[2]),
    .csr_st_addr     (lane_st_addr[4*2 +: 4]),
    .csr_st_data     (lane_st_data[32*2 +: 32]),
    .pwr_busy        (pwr_busy[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({lane_scan_out[4*2 + 2], scan_in[2*2 + 1], lane_scan_out[4*2], scan_in[2*2]}),
    .scan_out        (lane_scan_out[4*2 +: 4])
  );

  // Lane 3, south row
  sre_lane u_lane3 (
    .clk             (lane_clk[3]),
    .rst_n           (lane_rst_n_q[3]),
    .nbr_in_valid    (lane_nbr_valid[3]),
    .nbr_in_data     (lane_nbr_data[DATA_W*3 +: DATA_W]),
    .nbr_in_side     (lane_nbr_side[SIDE_W*3 +: SIDE_W]),
    .nbr_credit_valid(lane_nbr_credit_valid[3]),
    .nbr_credit_reset(lane_nbr_credit_reset[3]),
    .nbr_credit_seg  (lane_nbr_credit_seg[4*3 +: 4]),
    .nbr_credit_gen  (lane_nbr_credit_gen[3]),
    .nbr_credit_seq  (lane_nbr_credit_seq[SEQ_W*3 +: SEQ_W]),
    .loc_in_valid    (lane_loc_valid[3]),
    .loc_in_data     (lane_loc_data[DATA_W*3 +: DATA_W]),
    .loc_in_side     (lane_loc_side[SIDE_W*3 +: SIDE_W]),
    .loc_in_credit   (lane_loc_credit[3]),
    .out_valid       (lane_out_valid[3]),
    .out_data        (lane_out_data[DATA_W*3 +: DATA_W]),
    .out_side        (lane_out_side[SIDE_W*3 +: SIDE_W]),
    .out_credit      (lane_out_credit[3]),
    .csr_wr_valid    (lane_wr_valid[3]),
    .csr_wr_addr     (lane_wr_addr[4*3 +: 4]),
    .csr_wr_data     (lane_wr_data[32*3 +: 32]),
    .csr_st_valid    (lane_st_valid[3]),
    .csr_st_addr     (lane_st_addr[4*3 +: 4]),
    .csr_st_data     (lane_st_data[32*3 +: 32]),
    .pwr_busy        (pwr_busy[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({lane_scan_out[4*3 + 2], scan_in[2*3 + 1], lane_scan_out[4*3], scan_in[2*3]}),
    .scan_out        (lane_scan_out[4*3 +: 4])
  );

  // Lane 4, north row
  sre_lane u_lane4 (
    .clk             (lane_clk[4]),
    .rst_n           (lane_rst_n_q[4]),
    .nbr_in_valid    (lane_nbr_valid[4]),
    .nbr_in_data     (lane_nbr_data[DATA_W*4 +: DATA_W]),
    .nbr_in_side     (lane_nbr_side[SIDE_W*4 +: SIDE_W]),
    .nbr_credit_valid(lane_nbr_credit_valid[4]),
    .nbr_credit_reset(lane_nbr_credit_reset[4]),
    .nbr_credit_seg  (lane_nbr_credit_seg[4*4 +: 4]),
    .nbr_credit_gen  (lane_nbr_credit_gen[4]),
    .nbr_credit_seq  (lane_nbr_credit_seq[SEQ_W*4 +: SEQ_W]),
    .loc_in_valid    (lane_loc_valid[4]),
    .loc_in_data     (lane_loc_data[DATA_W*4 +: DATA_W]),
    .loc_in_side     (lane_loc_side[SIDE_W*4 +: SIDE_W]),
    .loc_in_credit   (lane_loc_credit[4]),
    .out_valid       (lane_out_valid[4]),
    .out_data        (lane_out_data[DATA_W*4 +: DATA_W]),
    .out_side        (lane_out_side[SIDE_W*4 +: SIDE_W]),
    .out_credit      (lane_out_credit[4]),
    .csr_wr_valid    (lane_wr_valid[4]),
    .csr_wr_addr     (lane_wr_addr[4*4 +: 4]),
    .csr_wr_data     (lane_wr_data[32*4 +: 32]),
    .csr_st_valid    (lane_st_valid[4]),
    .csr_st_addr     (lane_st_addr[4*4 +: 4]),
    .csr_st_data     (lane_st_data[32*4 +: 32]),
    .pwr_busy        (pwr_busy[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({lane_scan_out[4*4 + 2], scan_in[2*4 + 1], lane_scan_out[4*4], scan_in[2*4]}),
    .scan_out        (lane_scan_out[4*4 +: 4])
  );

  // Lane 5, north row
  sre_lane u_lane5 (
    .clk             (lane_clk[5]),
    .rst_n           (lane_rst_n_q[5]),
    .nbr_in_valid    (lane_nbr_valid[5]),
    .nbr_in_data     (lane_nbr_data[DATA_W*5 +: DATA_W]),
    .nbr_in_side     (lane_nbr_side[SIDE_W*5 +: SIDE_W]),
    .nbr_credit_valid(lane_nbr_credit_valid[5]),
    .nbr_credit_reset(lane_nbr_credit_reset[5]),
    .nbr_credit_seg  (lane_nbr_credit_seg[4*5 +: 4]),
    .nbr_credit_gen  (lane_nbr_credit_gen[5]),
    .nbr_credit_seq  (lane_nbr_credit_seq[SEQ_W*5 +: SEQ_W]),
    .loc_in_valid    (lane_loc_valid[5]),
    .loc_in_data     (lane_loc_data[DATA_W*5 +: DATA_W]),
    .loc_in_side     (lane_loc_side[SIDE_W*5 +: SIDE_W]),
    .loc_in_credit   (lane_loc_credit[5]),
    .out_valid       (lane_out_valid[5]),
    .out_data        (lane_out_data[DATA_W*5 +: DATA_W]),
    .out_side        (lane_out_side[SIDE_W*5 +: SIDE_W]),
    .out_credit      (lane_out_credit[5]),
    .csr_wr_valid    (lane_wr_valid[5]),
    .csr_wr_addr     (lane_wr_addr[4*5 +: 4]),
    .csr_wr_data     (lane_wr_data[32*5 +: 32]),
    .csr_st_valid    (lane_st_valid[5]),
    .csr_st_addr     (lane_st_addr[4*5 +: 4]),
    .csr_st_data     (lane_st_data[32*5 +: 32]),
    .pwr_busy        (pwr_busy[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({lane_scan_out[4*5 + 2], scan_in[2*5 + 1], lane_scan_out[4*5], scan_in[2*5]}),
    .scan_out        (lane_scan_out[4*5 +: 4])
  );

  // Lane 6, north row
  sre_lane u_lane6 (
    .clk             (lane_clk[6]),
    .rst_n           (lane_rst_n_q[6]),
    .nbr_in_valid    (lane_nbr_valid[6]),
    .nbr_in_data     (lane_nbr_data[DATA_W*6 +: DATA_W]),
    .nbr_in_side     (lane_nbr_side[SIDE_W*6 +: SIDE_W]),
    .nbr_credit_valid(lane_nbr_credit_valid[6]),
    .nbr_credit_reset(lane_nbr_credit_reset[6]),
    .nbr_credit_seg  (lane_nbr_credit_seg[4*6 +: 4]),
    .nbr_credit_gen  (lane_nbr_credit_gen[6]),
    .nbr_credit_seq  (lane_nbr_credit_seq[SEQ_W*6 +: SEQ_W]),
    .loc_in_valid    (lane_loc_valid[6]),
    .loc_in_data     (lane_loc_data[DATA_W*6 +: DATA_W]),
    .loc_in_side     (lane_loc_side[SIDE_W*6 +: SIDE_W]),
    .loc_in_credit   (lane_loc_credit[6]),
    .out_valid       (lane_out_valid[6]),
    .out_data        (lane_out_data[DATA_W*6 +: DATA_W]),
    .out_side        (lane_out_side[SIDE_W*6 +: SIDE_W]),
    .out_credit      (lane_out_credit[6]),
    .csr_wr_valid    (lane_wr_valid[6]),
    .csr_wr_addr     (lane_wr_addr[4*6 +: 4]),
    .csr_wr_data     (lane_wr_data[32*6 +: 32]),
    .csr_st_valid    (lane_st_valid[6]),
    .csr_st_addr     (lane_st_addr[4*6 +: 4]),
    .csr_st_data     (lane_st_data[32*6 +: 32]),
    .pwr_busy        (pwr_busy[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({lane_scan_out[4*6 + 2], scan_in[2*6 + 1], lane_scan_out[4*6], scan_in[2*6]}),
    .scan_out        (lane_scan_out[4*6 +: 4])
  );

  // Lane 7, north row
  sre_lane u_lane7 (
    .clk             (lane_clk[7]),
    .rst_n           (lane_rst_n_q[7]),
    .nbr_in_valid    (lane_nbr_valid[7]),
    .nbr_in_data     (lane_nbr_data[DATA_W*7 +: DATA_W]),
    .nbr_in_side     (lane_nbr_side[SIDE_W*7 +: SIDE_W]),
    .nbr_credit_valid(lane_nbr_credit_valid[7]),
    .nbr_credit_reset(lane_nbr_credit_reset[7]),
    .nbr_credit_seg  (lane_nbr_credit_seg[4*7 +: 4]),
    .nbr_credit_gen  (lane_nbr_credit_gen[7]),
    .nbr_credit_seq  (lane_nbr_credit_seq[SEQ_W*7 +: SEQ_W]),
    .loc_in_valid    (lane_loc_valid[7]),
    .loc_in_data     (lane_loc_data[DATA_W*7 +: DATA_W]),
    .loc_in_side     (lane_loc_side[SIDE_W*7 +: SIDE_W]),
    .loc_in_credit   (lane_loc_credit[7]),
    .out_valid       (lane_out_valid[7]),
    .out_data        (lane_out_data[DATA_W*7 +: DATA_W]),
    .out_side        (lane_out_side[SIDE_W*7 +: SIDE_W]),
    .out_credit      (lane_out_credit[7]),
    .csr_wr_valid    (lane_wr_valid[7]),
    .csr_wr_addr     (lane_wr_addr[4*7 +: 4]),
    .csr_wr_data     (lane_wr_data[32*7 +: 32]),
    .csr_st_valid    (lane_st_valid[7]),
    .csr_st_addr     (lane_st_addr[4*7 +: 4]),
    .csr_st_data     (lane_st_data[32*7 +: 32]),
    .pwr_busy        (pwr_busy[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({lane_scan_out[4*7 + 2], scan_in[2*7 + 1], lane_scan_out[4*7], scan_in[2*7]}),
    .scan_out        (lane_scan_out[4*7 +: 4])
  );

endmodule
