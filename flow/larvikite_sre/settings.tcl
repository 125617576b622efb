# Top settings by stage, read by the flow and by its checks

# Floorplan: a 2:1 rectangle, lanes 0 to 3 in the south row (R0) and 4 to 7 in the north
# row (MX), every lane's pin edge facing the band between the rows
set aspect 0.5
set lane_master sre_lane
set lane_count 8
set south_row {0 1 2 3}
set north_row {4 5 6 7}
set max_channel 10.0
set edge_margin 5.0
set core_margin 2.0
set tap_pitch 25.0

# Pins by interface and edge
set pin_sides {
    left   {nbr_*}
    bottom {loc_*}
    right  {egr_*}
    top    {clk rst_n reg_* scan_* test_mode}
}
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M7}
set vertical_pin_tracks 3
# East pins stay within the egress region, two strip depths inside the band
set east_pin_inset 16.0

# Placement regions of the pipeline stages
set stage_density 0.35
# The egress region holds the crossbar's gates, and on the lane of L17 they packed against
# the port column's west face at 0.30, where one gcell edge stayed one vertical track over
# after nine rounds (R14's first run).
set east_density 0.27
# The local strips get room for the hold cells of their inputs, which crowded their ends.
# The egress repeater strips stand where the next lane's result wires come down.
set local_density 0.22
set repeater_density 0.13
set repeater_setback 16.0
set least_region_depth 8.0
set middle_region_side 40.0
# Port boxes at the east edge share this part of the span of all egress pins. At 0.8 the
# outer ports' boxes stood 20 um beside their pins, and their buses filled the port column's
# vertical tracks on the way to them (R13's first run, 1 track over after nine rounds).
set port_box_share 0.9

# A neighbor repeater stands this far west of its lane's pins: the lane port's 300 ps
# covers that much band wire, and the hop from the west edge, a whole cycle, gets shorter.
set repeater_lead 200.0

# Grid: M7 straps onto the lanes' M6 pins, M8 and M9 the main mesh, fed from bumps on a
# 50 um pitch, the other rail offset by 25 um in both directions; the M9 straps under the
# bumps are the supply pins
set supply_nets {VDD VSS}
set grid_pin_layer M9
set bump_pitch 50.0
set bump_offset 25.0
set bump_pad 16.0
set bump_strap_width 1.6
set bump_strap_offsets {-5.0 0.0 5.0}
set bump_point_offsets {-6.0 0.0 6.0}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set congestion_adjustment 0.25
# Global routing keeps 12% of each layer for detailed routing, where the lane keeps 15%. At
# 15% the strip ends and the port column stayed a few tracks over after repair.
set route_adjustment 0.12
set route_rounds 9
# M6 keeps less: the router counts the band's M6 supply straps as blockage already, and
# the last track of overflow sat on M6 at the port column's west face
set route_adjustment_m6 0.08
set route_bottom_layer M2
set route_top_layer M7

# Placement
set place_density 0.60

# Density cap at the egress region's north-east and south-east corners during global
# placement, in percent, over this width and depth inside the region
set egress_corner_width 45.0
set egress_corner_depth 30.0
set egress_corner_density 35

# Scan: the top's own chains, 16 to 22 on clk and 23 on reg_clk
set scan_enable scan_en
set scan_chain_clocks {clk {16 17 18 19 20 21 22} reg_clk {23}}
set scan_row_pitch 10.0

# Clock tree
# Clock nets are estimated as M5 wires, where they are routed; the platform's default
# clock wire is almost three times as resistive. Skew is bounded so that every port
# register stays within 30 ps of the mean arrival that the port budgets count from.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# Synthesis bars the clock gates above ICGx1 and the kit's hold cells, and the tree and
# repair stages lift that bar for these lists. A gate of the smallest size drove up to
# 80 um of clock wire alone, 200 ps of slew at its registers, so the tree sizes the gates.
set clock_gate_sizes {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx2_ASAP7_75t_L
    ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL}
set clock_max_skew 30
set lane_clock_pin clk
set scan_enable_fanout 64

# Timing repair after the tree, in ps. The inputs' minimum delay is 0 from the mean clock
# arrival, so thousands of input registers need delay for hold. The kit's hold cells do
# that in a third of the cells that buffers take, and with buffers alone hold repair ran
# out of room in the rows with 87 ps still missing.
set setup_margin 10
set hold_margin 10
# Estimates before extraction overstate the hold that the wires need: a west input got four
# hold cells, 71 ps more than its extracted wires needed at FF, and missed setup at SS by
# 12 ps. Repair at global route pads no end that meets hold, and the routed stage repairs
# hold with its margin on extracted wires.
set route_hold_margin -1
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
    HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Fill: decap cells first, then plain fillers, of each threshold. The band is mostly empty,
# and with one-site fillers alone the final database held 7.2 million instances, which
# took sign-off's timing runs to 20 GB and ten minutes a corner; decaps cut that to about
# 0.9 million.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
