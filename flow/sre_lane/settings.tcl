# Lane settings by stage, read by the flow and by the floorplan check

# Floorplan
set utilization 0.53
set aspect 0.5
set tap_pitch 25.0
set sram_master fakeram7_64x256
set sram_count 6
set keepout_x 4.0
set keepout_y 1.0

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
set place_density 0.60

# Scan: four chains on clk, the enable also opens inferred clock gates
set scan_enable scan_en
set scan_clock clk
set scan_chains 4
