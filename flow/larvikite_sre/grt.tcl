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
# The router goes on past overflow, so the stage counts it (route_overflow, in the hooks)
# and stops before saving; the report shows where.
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
set overflow [route_overflow -congestion_report_file $::env(RESULTS)/5_1_grt.congestion.rpt -verbose]
puts "global route: overflow $overflow tracks"
estimate_parasitics -global_routing
read_sdc_strict $::env(SDC_FUNC)
report_corners 5_1_grt_routed

# Repair on routed estimates, setup in function, hold also with the scan enable free,
# as after the tree
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports [list $scan_enable test_mode]]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports [list $scan_enable test_mode]]
adopt_region_cells
detailed_placement
set overflow [route_overflow -end_incremental]
puts "global route after repair: overflow $overflow tracks"
check_placement

estimate_parasitics -global_routing
check_constraints
report_corners 5_1_grt
report_lane_clocks 5_1_grt
report_figures 5_1_grt
if {$overflow} { error "global route: $overflow tracks of overflow; see 5_1_grt.congestion.rpt" }
save_stage 5_1_grt
