// Egress crossbar: per lane an output FIFO fed under credit flow control, per switch port a
// chunk-atomic round-robin arbiter and an output register.
// The arbiters and port registers sit at the east edge and see only registers there: a
// lane's flit is written straight into its FIFO entry, and the arbiter learns of it from
// the FIFO's own arrival flag a cycle later. Power and next-hop inputs from the middle are
// copied into east-edge registers before any logic uses them.
// Each port picks its next flit one cycle ahead, once for each outcome of the cycle (port
// register loads or holds), and keeps both picks as one-hot registers. egr_grant is only
// registered to choose between them, and drives the load enables and FIFO pops, so the lane
// mux is an AND-OR whose select comes from registers through one 2:1 mux.
// A lane emits at most one flit every PAIRS_PER_FLIT / MERGE_WIDTH cycles, so its FIFO
// covers the credit loop at that rate rather than at one flit per cycle.
module sre_egress
  import sre_pkg::*;
#(
  parameter int MERGE_WIDTH = LANE_MERGE_WIDTH,
  // A credit's loop in clock edges for a lane near the east edge: the lane sends a flit, the
  // FIFO entry and its arrival flag take it, the arbiter picks it, the port register pops it
  // and sets the credit register, the lane's input register takes the credit, its packer
  // counts it and lifts its hold, and it sends at the next edge. Lanes 0, 1, 4 and 5 add a
  // repeater stage each way.
  parameter int NEAR_LOOP = 7,
  parameter int FAR_LOOP = 9,
  parameter int NEAR_DEPTH = (NEAR_LOOP * MERGE_WIDTH + PAIRS_PER_FLIT - 1) / PAIRS_PER_FLIT,
  parameter int FAR_DEPTH = (FAR_LOOP * MERGE_WIDTH + PAIRS_PER_FLIT - 1) / PAIRS_PER_FLIT,
  parameter logic [LANES-1:0] FAR_LANES = 8'b0011_0011
) (
  input  logic                     clk,
  // synchronized core reset; every lane stage and port takes it through its own register
  input  logic                     rst_n,
  input  logic [LANES-1:0]         accept,

  input  logic [LANES-1:0]         lane_valid,
  input  logic [LANES*DATA_W-1:0]  lane_data,
  input  logic [LANES*SIDE_W-1:0]  lane_side,
  output logic [LANES-1:0]         lane_credit,
  // registered flags for the power controller
  output logic [LANES-1:0]         credits_home,
  output logic [LANES-1:0]         repeater_busy,

  // hop_value is the next-hop register itself, held between writes
  input  logic                     hop_load,
  input  logic [3*LANES-1:0]       hop_value,

  output logic [PORTS-1:0]         egr_valid,
  output logic [PORTS*DATA_W-1:0]  egr_data,
  output logic [PORTS*SIDE_W-1:0]  egr_side,
  output logic [3*PORTS-1:0]       egr_lane,
  input  logic [PORTS-1:0]         egr_grant
);

  localparam int FLIT_W = DATA_W + SIDE_W;
  localparam int FLIT_SLICES = 8;
  localparam int SLICE_W = (FLIT_W + FLIT_SLICES - 1) / FLIT_SLICES;
  localparam logic [3*LANES-1:0] HOP_RESET = 24'hFAC688;

  logic [LANES*PORTS-1:0]    route;
  logic [LANES-1:0]          arrived;
  logic [LANES-1:0]          nonempty;
  logic [LANES-1:0]          several;
  logic [LANES-1:0]          pop;
  logic [LANES*FLIT_W-1:0]   head;

  logic [PORTS-1:0]          port_take;
  logic [PORTS*LANES-1:0]    port_select;
  logic [PORTS*LANES-1:0]    port_holds;

  // Round-robin pick among the requests, starting above the lane served last. A port inside a
  // chunk waits for that lane alone, whatever its route says now.
  function automatic logic [LANES-1:0] arbitrate(
    input logic [LANES-1:0] available,
    input logic [LANES-1:0] routed,
    input logic [LANES-1:0] after,
    input logic             locked,
    input logic [2:0]       lane
  );
    logic [LANES-1:0] request;
    logic [LANES-1:0] upper;
    request = available & routed;
    upper = request & after;
    if (locked) begin
      return available & (LANES'(1) << lane);
    end else if (upper != '0) begin
      return upper & (~upper + 1'b1);
    end else begin
      return request & (~request + 1'b1);
    end
  endfunction

  // Lane FIFOs, credit returns and routes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam bit FAR = FAR_LANES[l];
    localparam int DEPTH = FAR ? FAR_DEPTH : NEAR_DEPTH;
    localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
    localparam int COUNT_W = $clog2(DEPTH + 1);

    logic               rst_n_q;
    logic               incoming;
    logic [FLIT_W-1:0]  incoming_flit;
    logic [FLIT_W-1:0]  entry_q [DEPTH];
    logic [PTR_W-1:0]   write_ptr_q;
    logic [PTR_W-1:0]   read_ptr_q;
    logic               arrived_q;
    logic [COUNT_W-1:0] count_q;
    logic               nonempty_q;
    logic [COUNT_W-1:0] owed_q;
    logic               accept_q;
    logic               send;
    logic               credit_q;
    logic               credit_out;
    logic               home_q;
    logic [PORTS-1:0]   route_q;
    logic               moving_q;
    logic [2:0]         hop_q;
    logic               hop_load_q;
    logic               held;

    // East-edge reset copy
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rst_n_q <= 1'b0;
      end else begin
        rst_n_q <= 1'b1;
      end
    end

    // Repeater stage from the lane, at the lane's result pins, with its own reset copy
    if (FAR) begin : g_far
      logic              rep_rst_n_q;
      logic              rep_valid_q;
      logic              rep_credit_q;
      logic [FLIT_W-1:0] rep_flit_q;
      logic              busy_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          rep_rst_n_q <= 1'b0;
        end else begin
          rep_rst_n_q <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (!rep_rst_n_q) begin
          rep_valid_q <= 1'b0;
          rep_credit_q <= 1'b0;
          busy_q <= 1'b0;
        end else begin
          rep_valid_q <= lane_valid[l];
          rep_credit_q <= credit_q;
          busy_q <= rep_valid_q || rep_credit_q;
        end
      end

      always_ff @(posedge clk) begin
        if (lane_valid[l]) begin
          rep_flit_q <= {lane_side[SIDE_W*l +: SIDE_W], lane_data[DATA_W*l +: DATA_W]};
        end
      end

      assign incoming = rep_valid_q;
      assign incoming_flit = rep_flit_q;
      assign credit_out = rep_credit_q;
      assign repeater_busy[l] = busy_q;
    end else begin : g_near
      assign incoming = lane_valid[l];
      assign incoming_flit = {lane_side[SIDE_W*l +: SIDE_W], lane_data[DATA_W*l +: DATA_W]};
      assign credit_out = credit_q;
      assign repeater_busy[l] = 1'b0;
    end

    // Entries
    // The incoming flit goes straight into its entry. Only the write pointer and the
    // arrival flag see the incoming valid; the count follows the flag a cycle later, so
    // the arbiter works from east-edge registers alone.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic load;

      assign load = incoming && write_ptr_q == PTR_W'(i);

      always_ff @(posedge clk) begin
        if (load) begin
          entry_q[i] <= incoming_flit;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        write_ptr_q <= '0;
      end else if (incoming) begin
        write_ptr_q <= (write_ptr_q == PTR_W'(DEPTH - 1)) ? '0 : write_ptr_q + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        arrived_q <= 1'b0;
      end else begin
        arrived_q <= incoming;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        read_ptr_q <= '0;
      end else if (pop[l]) begin
        read_ptr_q <= (read_ptr_q == PTR_W'(DEPTH - 1)) ? '0 : read_ptr_q + 1'b1;
      end
    end

    // count_q holds the entries written before the one that arrived_q flags
    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        count_q <= '0;
        nonempty_q <= 1'b0;
      end else if (arrived_q != pop[l]) begin
        count_q <= arrived_q ? count_q + 1'b1 : count_q - 1'b1;
        nonempty_q <= arrived_q || count_q != COUNT_W'(1);
      end
    end

    assign arrived[l] = arrived_q;
    assign nonempty[l] = nonempty_q;
    assign several[l] = count_q > COUNT_W'(1);

    always_comb begin
      head[FLIT_W*l +: FLIT_W] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (read_ptr_q == PTR_W'(i)) begin
          head[FLIT_W*l +: FLIT_W] = head[FLIT_W*l +: FLIT_W] | entry_q[i];
        end
      end
    end

    // Credits owed to the lane: the FIFO depth after reset, then one per pop. A pop sends
    // its credit in the same cycle, to keep the loop as short as counted above.
    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        accept_q <= 1'b0;
      end else begin
        accept_q <= accept[l];
      end
    end

    assign send = accept_q && (owed_q != '0 || pop[l]);

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        owed_q <= COUNT_W'(DEPTH);
      end else if (pop[l] != send) begin
        owed_q <= pop[l] ? owed_q + 1'b1 : owed_q - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        credit_q <= 1'b0;
      end else begin
        credit_q <= send;
      end
    end

    // Every credit with the lane and the FIFO empty; the far repeater reports on its own.
    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        home_q <= 1'b0;
      end else begin
        home_q <= owed_q == '0 && !credit_q && count_q == '0 && !arrived_q;
      end
    end

    assign lane_credit[l] = credit_out;
    assign credits_home[l] = home_q;

    // Route: one-hot port. A next-hop write withdraws the route, so that no port starts a
    // new chunk of the lane; the new route is set once no port is in the middle of one of
    // the lane's chunks, holds one of its flits or has picked one. A chunk is then never
    // split, and the lane's next chunk cannot overtake the last flit of the one before.
    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        hop_q <= HOP_RESET[3*l +: 3];
        hop_load_q <= 1'b0;
      end else begin
        hop_q <= hop_value[3*l +: 3];
        hop_load_q <= hop_load;
      end
    end

    always_comb begin
      held = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        held = held || port_holds[LANES*p + l];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        route_q <= PORTS'(1) << HOP_RESET[3*l +: 3];
        moving_q <= 1'b0;
      end else if (hop_load_q) begin
        route_q <= '0;
        moving_q <= 1'b1;
      end else if (moving_q && !held) begin
        route_q <= PORTS'(1) << hop_q;
        moving_q <= 1'b0;
      end
    end

    assign route[PORTS*l +: PORTS] = route_q;
  end

  // Switch ports
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic              rst_n_q;
    logic [LANES-1:0]  routed;
    logic              took_q;
    logic [LANES-1:0]  take_pick_q;
    logic [LANES-1:0]  keep_pick_q;
    logic              take_any_q;
    logic              keep_any_q;
    logic [LANES-1:0]  select_q;
    logic              selected;
    logic [2:0]        select_lane;
    logic [FLIT_W-1:0] select_flit;
    logic [LANES-1:0]  keep_available;
    logic [LANES-1:0]  take_available;
    logic [LANES-1:0]  keep_pick;
    logic [LANES-1:0]  take_pick;
    logic              load;
    logic              take;
    logic              valid_q;
    logic [FLIT_W-1:0] flit_q;
    logic              locked_q;
    logic [2:0]        lane_q;
    logic [LANES-1:0]  after_q;
    logic [LANES-1:0]  lane_hold;

    // East-edge reset copy
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rst_n_q <= 1'b0;
      end else begin
        rst_n_q <= 1'b1;
      end
    end

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        routed[l] = route[PORTS*l + p];
      end
    end

    // Lane mux on the registered picks
    // Whether a pick is made is kept beside each pick, to keep an OR of the picks off the
    // load enables.
    assign select_q = took_q ? take_pick_q : keep_pick_q;
    assign selected = took_q ? take_any_q : keep_any_q;

    always_comb begin
      select_lane = '0;
      for (int l = 0; l < LANES; l++) begin
        if (select_q[l]) begin
          select_lane = select_lane | 3'(l);
        end
      end
    end

    // Each slice of the flit mux takes its select from its own copy of the pick registers.
    // One copy would drive 281 gates spread over the port's pins, which misses the clock.
    for (genvar s = 0; s < FLIT_SLICES; s++) begin : g_slice
      localparam int LOW = s * SLICE_W;
      localparam int WIDTH = (LOW + SLICE_W > FLIT_W) ? FLIT_W - LOW : SLICE_W;

      logic             took_q;
      logic [LANES-1:0] take_pick_q;
      logic [LANES-1:0] keep_pick_q;
      logic [LANES-1:0] select;
      logic [WIDTH-1:0] flit;

      always_ff @(posedge clk) begin
        if (!rst_n_q) begin
          took_q <= 1'b0;
          take_pick_q <= '0;
          keep_pick_q <= '0;
        end else begin
          took_q <= take;
          take_pick_q <= take_pick;
          keep_pick_q <= keep_pick;
        end
      end

      assign select = took_q ? take_pick_q : keep_pick_q;

      always_comb begin
        flit = '0;
        for (int l = 0; l < LANES; l++) begin
          if (select[l]) begin
            flit = flit | head[FLIT_W*l + LOW +: WIDTH];
          end
        end
      end

      assign select_flit[LOW +: WIDTH] = flit;
    end

    // Next pick, for both outcomes of this cycle. If the port register takes the picked flit,
    // that lane needs a second flit, and the lock, the lane and the round-robin point move on
    // with the flit taken. If it holds, the pick is made again from the present state.
    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        keep_available[l] = nonempty[l] || arrived[l];
        take_available[l] = (select_q[l] ? several[l] : nonempty[l]) || arrived[l];
      end
    end

    assign keep_pick = arbitrate(keep_available, routed, after_q, locked_q, lane_q);
    assign take_pick = arbitrate(take_available, routed, ~((select_q << 1) - 1'b1),
                                 !select_flit[DATA_W + SIDE_EOP], select_lane);

    // Grant timing: egr_grant reaches only this enable, the pick choice and the FIFO pops.
    assign load = egr_grant[p] || !valid_q;
    assign take = load && selected;

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        took_q <= 1'b0;
        take_pick_q <= '0;
        keep_pick_q <= '0;
        take_any_q <= 1'b0;
        keep_any_q <= 1'b0;
      end else begin
        took_q <= take;
        take_pick_q <= take_pick;
        keep_pick_q <= keep_pick;
        take_any_q <= take_pick != '0;
        keep_any_q <= keep_pick != '0;
      end
    end

    // Output register
    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        valid_q <= 1'b0;
      end else if (load) begin
        valid_q <= selected;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        locked_q <= 1'b0;
        after_q <= {{(LANES-1){1'b1}}, 1'b0};
      end else if (take) begin
        locked_q <= !select_flit[DATA_W + SIDE_EOP];
        after_q <= ~((select_q << 1) - 1'b1);
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        flit_q <= select_flit;
        lane_q <= select_lane;
      end
    end

    // Lanes that this port keeps from moving to another route
    always_comb begin
      lane_hold = select_q;
      if (locked_q || valid_q) begin
        lane_hold[lane_q] = 1'b1;
      end
    end

    assign port_take[p] = take;
    assign port_select[LANES*p +: LANES] = select_q;
    assign port_holds[LANES*p +: LANES] = lane_hold;

    assign egr_valid[p] = valid_q;
    assign egr_data[DATA_W*p +: DATA_W] = flit_q[DATA_W-1:0];
    assign egr_side[SIDE_W*p +: SIDE_W] = flit_q[FLIT_W-1:DATA_W];
    assign egr_lane[3*p +: 3] = lane_q;
  end

  // FIFO pops
  always_comb begin
    pop = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (port_take[p]) begin
        pop = pop | port_select[LANES*p +: LANES];
      end
    end
  end

endmodule
