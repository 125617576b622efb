# Lane settings by stage, read by the flow and by the floorplan check

# Floorplan
set utilization 0.53
set aspect 0.5
# Outline frozen at RTL freeze (the plan, section RTL freeze); the top's die follows from it
set lane_outline {234.576 117.720}
set tap_pitch 25.0
set sram_master fakeram7_64x256
set sram_count 6
set keepout_x 6.0
set keepout_y 1.0
# The two SRAMs of a stack stand apart by this much, since the router found no legal
# way into the pins at the top corner of the lower one when they abutted. The gap is a
# multiple of the M4 pitch (0.048 um), so the upper SRAM keeps its pins on tracks.
set sram_stack_gap 0.96

# Pins: every signal pin on the north edge, interfaces from west to east
set pin_edge top
set pin_groups {
    {nbr_in_* nbr_credit_*}
    {loc_in_*}
    {clk rst_n csr_* pwr_busy scan_* test_mode}
    {out_*}
}
set pin_edge_margin 2.0
set pin_layers {M4 M5}

# Grid: the M6 straps are the supply pins
set grid_pin_layer M6
set supply_nets {VDD VSS}

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Placement
# Cells fill about a third of the free rows. At a target density of 0.60 they packed
# against the SRAM pin fields and M2 overflowed there once the denser M5 straps took
# their via stacks; 0.50 spreads them further.
set place_density 0.50

# Scan: four chains on clk, the enable also opens inferred clock gates
set scan_enable scan_en
set scan_clock clk
set scan_chains 4

# Clock tree
# Clock nets are estimated as M5 wires, where they are routed; the platform's default
# clock wire is almost three times as resistive. Skew is bounded so that every port
# register stays within 30 ps of the mean arrival that the port budgets count from.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set sram_clock_pin clk
set sram_clock_buffer BUFx12f_ASAP7_75t_L

# Timing repair after the tree, in ps. The hold margin covers the difference between
# estimated and extracted wires and the few ps that flat timing at the top loses.
set setup_margin 10
set hold_margin 10

# Global and detailed routing
set route_adjustment 0.15
set route_bottom_layer M2
set route_top_layer M6

# Fill: plain fillers of each threshold in every gap of the rows. Decap cells carry M1
# shapes that could meet the router's wires once placed after routing.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
