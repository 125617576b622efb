# Lane placement: pins, global placement, scan chains, repair and legal placement
source $::env(FLOW_DIR)/sre_lane/setup.tcl
load_stage 2_pdn
read_sdc_strict $::env(SDC_FUNC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Pins
# All signal pins on the north edge, interfaces in data-flow order from west to east.
# Each interface gets a stretch of the edge in proportion to its pin count; inside it the
# pin placer orders them, since a group held in order must fit between two M5 straps.
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return [lsort -dictionary -unique $names]
}
set groups [lmap patterns $pin_groups { ports_matching $patterns }]
set total 0
foreach group $groups { incr total [llength $group] }
set signals [lsearch -all -inline -not -regexp [lmap bterm [[ord::get_db_block] getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : [$bterm getName]}
}] {^supply$}]
if {$total != [llength $signals]} { error "pins: [expr {[llength $signals] - $total}] ports in no pin group" }
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set span [expr {$width - 2 * $pin_edge_margin}]
set start $pin_edge_margin
foreach group $groups {
    set end [expr {$start + $span * [llength $group] / double($total)}]
    set_io_pin_constraint -pin_names $group -region [format "%s:%.3f-%.3f" $pin_edge $start $end]
    set start $end
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

# The flow leaves scan_en and test_mode free, so that shift paths get hold repair too;
# reports below are in functional mode again.
unset_case_analysis [get_ports {scan_en test_mode}]

# First placement, then scan chains by location
global_placement -density $place_density -skip_io
set chains {}
foreach scan_in [lsort -dictionary [lmap port [get_ports scan_in*] { get_full_name $port }]] {
    lappend chains [list $scan_in [string map {scan_in scan_out} $scan_in]]
}
if {[llength $chains] != $scan_chains} { error "scan: [llength $chains] scan ports, $scan_chains chains planned" }
scan_stitch $scan_clock $chains

# Placement with the chains, timing driven
global_placement -density $place_density -timing_driven -incremental
estimate_parasitics -placement
buffer_ports

# Later repairs would move gates onto a port's own net to save a stage (clock gate
# enables on loc_in_valid did), and sign-off wants a buffer at every port, so the port
# nets are left alone from here on.
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
repair_design
detailed_placement

# Timing repair as placed
repair_timing -setup
detailed_placement
check_placement

# Functional timing as placed
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
check_constraints
report_stage 3_place
report_figures 3_place

check_macros
check_supplies $supply_nets
save_stage 3_place
save_functional_netlist 3_place {scan_out*}
