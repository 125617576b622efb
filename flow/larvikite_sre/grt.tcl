# Top global route: congestion, timing on routed estimates and repair before detailed routing
set corners {slow fast}
source $::env(FLOW_DIR)/larvikite_sre/setup.tcl
load_stage 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_top_layers

# Room for routes
# The tree stage leaves the cells legal but packed where the regions held them. Annealing
# for wire length and room for routes first took the overflow of the first route from 6
# tracks to 2.
improve_placement
check_placement

# Route
# The router goes on past overflow, so the stage counts it (route_overflow, in the hooks)
# and stops before saving; the report shows where. Nets are routed without regard to
# slack: timing-driven routes held the crossbar's nets on their straight paths, and the
# overflow after repair then grew from 8 to 90 tracks.
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
set_global_routing_layer_adjustment M6 $route_adjustment_m6
set overflow [route_overflow -critical_nets_percentage 0 -congestion_report_file $::env(RESULTS)/5_1_grt.congestion.rpt -verbose]
puts "global route: overflow $overflow tracks"
estimate_parasitics -global_routing
read_sdc_strict $::env(SDC_FUNC)
report_corners 5_1_grt_routed

# Repair on routed estimates, setup in function, hold also with the scan enable free,
# as after the tree. Repair buffers only for the limits and for timing: with the router's
# own cures for switching neighbours, which no limit asks for, it put 59,000 buffers on
# nets into and over the lanes and overflowed.
repair_without_noise_cures
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin
unset_case_analysis [get_ports [list $scan_enable test_mode]]
repair_timing -hold -hold_margin $route_hold_margin
set_case_analysis 0 [get_ports [list $scan_enable test_mode]]

# A hold cell put at the driver end of a long net takes over its load, beyond the limits
repair_design
detailed_placement
set overflow [route_overflow -end_incremental]
puts "global route after repair: overflow $overflow tracks"

# Each incremental round without edits reroutes the nets around what still overflows
for {set round 1} {$overflow && $round <= $route_rounds} {incr round} {
    global_route -start_incremental
    set overflow [route_overflow -end_incremental -congestion_iterations 100]
    puts "global route, round $round: overflow $overflow tracks"
}
check_placement

estimate_parasitics -global_routing
check_constraints
report_corners 5_1_grt
report_lane_clocks 5_1_grt
report_figures 5_1_grt
if {$overflow} { error "global route: $overflow tracks of overflow; see 5_1_grt.congestion.rpt" }
save_stage 5_1_grt
