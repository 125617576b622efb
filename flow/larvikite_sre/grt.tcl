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

# Cells at the gcells that the last congestion report lists get two free sites on each
# side and are legalized again within their regions. Registers of a stage strip pile up at
# the strip's face toward their drivers, and their pins alone can fill a gcell's tracks.
proc spread_congested_cells {report pad} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round(1.0 * $dbu)}]
    set boxes {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [lmap v [list $x1 $y1 $x2 $y2] { expr {round($v * $dbu)} }]
        }
    }
    close $file
    set spread {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || [string match TAPCELL* [$master getName]]} continue
        set box [$inst getBBox]
        foreach hot $boxes {
            lassign $hot x1 y1 x2 y2
            if {[$box xMax] > $x1 - $reach && [$box xMin] < $x2 + $reach && [$box yMax] > $y1 - $reach && [$box yMin] < $y2 + $reach} {
                lappend spread [sta::find_instance [$inst getName]]
                break
            }
        }
    }
    if {[llength $spread] > 0} {
        set_placement_padding -instances $spread -left $pad -right $pad
        detailed_placement
    }
    puts "spread: [llength $spread] cells at [llength $boxes] congested gcell edges"
    return [llength $spread]
}

# Route
# The router goes on past overflow, so the stage counts it (route_overflow, in the hooks)
# and stops before saving; the report shows where. Nets are routed without regard to
# slack: timing-driven routes held the crossbar's nets on their straight paths, and the
# overflow after repair then grew from 8 to 90 tracks.
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
set_global_routing_layer_adjustment M6 $route_adjustment_m6
set congestion $::env(RESULTS)/5_1_grt.congestion.rpt
set overflow [route_overflow -critical_nets_percentage 0 -congestion_report_file $congestion -verbose]
puts "global route: overflow $overflow tracks"
if {$overflow} {
    global_route -start_incremental
    spread_congested_cells $congestion 2
    set overflow [route_overflow -end_incremental -congestion_iterations 100]
    puts "global route after spreading: overflow $overflow tracks"
}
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

# Each incremental round without edits reroutes the nets around what still overflows.
# Where a round gains nothing, the same gcell edges stay full, since their own cells' pins
# fill them (R6: 3, 3 then 1, 1 tracks; R7's first run 4, 4 at the east port registers), so
# the next round spreads those cells first, one site wider at each spread.
set previous [expr {$overflow + 1}]
set pad 2
for {set round 1} {$overflow && $round <= $route_rounds} {incr round} {
    global_route -start_incremental
    if {$round == $route_rounds || $overflow >= $previous} {
        spread_congested_cells $congestion $pad
        set pad [expr {min($pad + 1, 4)}]
    }
    set previous $overflow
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
