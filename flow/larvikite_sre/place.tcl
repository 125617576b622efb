# Top placement: global placement in the band, scan chains, repair and legal placement
source $::env(FLOW_DIR)/larvikite_sre/setup.tcl
load_stage 2_pdn
read_constraints
set_top_layers
set ::block [ord::get_db_block]

# The flow leaves scan_en and test_mode free, so that shift paths get hold repair too;
# reports below are in functional mode again.
unset_case_analysis [get_ports [list $scan_enable test_mode]]

# Egress corners
# Lane 3's and lane 7's result wires enter the egress region at its south-east and
# north-east corners, beside the outermost port registers and pins; a density cap there
# leaves room for their routes.
set east_box [lindex [[$::block findRegion east] getBoundaries] 0]
set east_top [microns [$east_box yMax]]
set east_bottom [microns [$east_box yMin]]
set east_right [microns [$east_box xMax]]
lappend corner_blockages [create_blockage -region [list [expr {$east_right - $egress_corner_width}] [expr {$east_top - $egress_corner_depth}] [expr {$east_right - 1.0}] [expr {$east_top + 8}]] -max_density $egress_corner_density]
lappend corner_blockages [create_blockage -region [list [expr {$east_right - $egress_corner_width}] [expr {$east_bottom - 8}] [expr {$east_right - 1.0}] [expr {$east_bottom + $egress_corner_depth}]] -max_density $egress_corner_density]

# First placement
global_placement -density $place_density

# Top chain pins over their flops
# Chains are stitched by location: a clock's flops are cut into equal bands from west to
# east, one a chain. scan_in and scan_out are timed in function too, with 40% of the cycle
# outside, so each chain's pins move along the north edge to the nearest free tracks over
# the middle of its band.
set block [ord::get_db_block]
set die [$block getDieArea]
lassign [track_pattern [lindex $vertical_pin_layers 0]] origin pitch
set spacing [expr {$vertical_pin_tracks * $pitch}]
set moving [concat {*}[lmap chain [concat {*}[dict values $scan_chain_clocks]] { list "scan_in\[$chain\]" "scan_out\[$chain\]" }]]
set taken {}
foreach bterm [$block getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] == [$die yMax] && [$bterm getName] ni $moving} { lappend taken [expr {([$box xMin] + [$box xMax]) / 2}] }
}
proc track_is_free {x taken spacing} {
    foreach other $taken {
        if {abs($other - $x) < $spacing} { return 0 }
    }
    return 1
}
dict for {clock numbers} $scan_chain_clocks {
    set xs {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [scan_clock_root $inst] eq $clock} {
            lappend xs [lindex [$inst getLocation] 0]
        }
    }
    set xs [lsort -integer $xs]
    set per_chain [expr {int(ceil([llength $xs] / double([llength $numbers])))}]
    set index 0
    foreach chain $numbers {
        set middle [lindex $xs [expr {min([llength $xs] - 1, $index * $per_chain + $per_chain / 2)}]]
        set center [expr {$origin + round(($middle - $origin) / double($spacing)) * $spacing}]
        for {set step 0} {1} {incr step} {
            set x [expr {$center + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $spacing}]
            if {[track_is_free $x $taken $spacing] && [track_is_free [expr {$x + $spacing}] $taken $spacing]} break
        }
        foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] offset [list 0 $spacing] {
            place_pin -pin_name $name -layer [lindex $vertical_pin_layers 0] \
                -location [list [microns [expr {$x + $offset}]] [microns [$die yMax]]] -force_to_die_boundary
            lappend taken [expr {$x + $offset}]
        }
        puts [format "place: chain %d pins at x %.1f um" $chain [microns $x]]
        incr index
    }
}

# Scan chains by location
# A negative row pitch walks each band's rows from the south up, so every chain ends in its
# band's northmost row, the one nearest its pins, since scan_out has less time than scan_in
# after the flop's clock-to-output.
dict for {clock numbers} $scan_chain_clocks {
    scan_stitch $clock [lmap chain $numbers { list "scan_in\[$chain\]" "scan_out\[$chain\]" }] -$scan_row_pitch
}

# Placement with the chains, timing driven
global_placement -density $place_density -timing_driven -incremental

# The caps would keep the taps under them from counting as legally placed
foreach blockage $corner_blockages { odb::dbBlockage_destroy $blockage }
estimate_parasitics -placement
buffer_ports
repair_design
adopt_region_cells
detailed_placement

# Setup repair in functional mode: the stage wires across the band are long enough that
# slew repair alone leaves them several hundred ps short.
set_case_analysis 0 [get_ports [list $scan_enable test_mode]]
estimate_parasitics -placement
repair_timing -setup
adopt_region_cells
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
