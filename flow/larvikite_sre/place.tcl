# Top placement: global placement in the band, scan chains, repair and legal placement
source $::env(FLOW_DIR)/larvikite_sre/setup.tcl
load_stage 2_pdn
read_constraints
set_top_layers

# The flow leaves scan_en and test_mode free, so that shift paths get hold repair too;
# reports below are in functional mode again.
unset_case_analysis [get_ports [list $scan_enable test_mode]]

# First placement, then scan chains by location
global_placement -density $place_density
dict for {clock numbers} $scan_chain_clocks {
    scan_stitch $clock [lmap chain $numbers { list "scan_in\[$chain\]" "scan_out\[$chain\]" }]
}

# Placement with the chains, timing driven
global_placement -density $place_density -timing_driven -incremental
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Setup repair in functional mode: the stage wires across the band are long enough that
# slew repair alone leaves them several hundred ps short.
set_case_analysis 0 [get_ports [list $scan_enable test_mode]]
estimate_parasitics -placement
repair_timing -setup
detailed_placement
unset_case_analysis [get_ports [list $scan_enable test_mode]]
check_placement

# Functional timing as placed
set_case_analysis 0 [get_ports [list $scan_enable test_mode]]
estimate_parasitics -placement
check_constraints
report_stage 3_place

check_macros
check_supplies $supply_nets
save_stage 3_place
