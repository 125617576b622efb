# Top detailed route up to M7, then timing on extracted wires and repair where it misses
set corners {slow fast}
source $::env(FLOW_DIR)/larvikite_sre/setup.tcl
load_stage 5_1_grt
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_top_layers

# Route
set violations $::env(RESULTS)/5_2_route.drc.rpt
detailed_route -output_drc $violations -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1

# Timing on extracted wires
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
set spef $::env(RESULTS)/5_2_route.spef
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
read_sdc_strict $::env(SDC_FUNC)
report_corners 5_2_route_extracted

# Repair and route again where setup or hold has less than its margin left. The setup
# margin stands for the sign-off's extraction, which reads long nets slower than this one
# (R8: scan_in[6] into lane 3 at +8.4 ps here and -1.2 ps there, every cell on it SLVT, so
# the ECO's threshold swaps could not mend it).
set routed_setup_margin 12
set setup_limit [expr {$routed_setup_margin * 1e-12}]
set hold_limit [expr {$hold_margin * 1e-12}]
set missed 0
foreach scene [sta::scenes] {
    if {[sta::worst_slack_scene $scene max] < $setup_limit || [sta::worst_slack_scene $scene min] < $hold_limit} { set missed 1 }
}
# Setup and hold are repaired in function first. With the scan enable free, its tree across
# the die misses setup by 690 ps, and the repair then leaves setup alone; the second call
# repairs hold on the shift paths.
if {$missed} {
    repair_routed $rules $routed_setup_margin $hold_margin 3
    unset_case_analysis [get_ports [list $scan_enable test_mode]]
    repair_routed $rules 0 $hold_margin 3
    set_case_analysis 0 [get_ports [list $scan_enable test_mode]]
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

report_corners 5_2_route
save_stage 5_2_route
