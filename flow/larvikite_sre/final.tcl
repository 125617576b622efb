# Top final database: fill, supplies, then timing and figures on extracted wires
set corners {slow fast}
source $::env(FLOW_DIR)/larvikite_sre/setup.tcl
load_stage 5_3_eco

# Fill
filler_placement $fill_cells
check_placement
global_connect
check_supplies $supply_nets
save_stage 6_final

# Timing on extracted wires
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set spef $::env(RESULTS)/6_final.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
read_sdc_strict $::env(SDC_FUNC)
check_constraints
report_corners 6_final
report_lane_clocks 6_final
report_figures 6_final
