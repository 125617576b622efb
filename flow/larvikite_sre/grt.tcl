# Top global route: congestion, timing on routed estimates and repair before detailed routing
set corners {slow fast}
source $::env(FLOW_DIR)/larvikite_sre/setup.tcl
load_stage 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_top_layers

# Route
# Without -allow_congestion either route stops the stage on any overflow, so detailed
# routing starts only from a route without it; the report shows where.
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
global_route -congestion_report_file $::env(RESULTS)/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 5_1_grt_routed

# Repair on routed estimates, scan enable free as after the tree
global_route -start_incremental
unset_case_analysis [get_ports [list $scan_enable test_mode]]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement

set_case_analysis 0 [get_ports [list $scan_enable test_mode]]
estimate_parasitics -global_routing
check_constraints
report_corners 5_1_grt
report_lane_clocks 5_1_grt
report_figures 5_1_grt
save_stage 5_1_grt
