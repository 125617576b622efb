# Top power grid: rails and M5/M6 straps in the band, M7 straps over everything down to the
# lanes' M6 pins, an M8/M9 mesh, and M9 straps under the bumps
source $::env(FLOW_DIR)/larvikite_sre/setup.tcl
source $::env(FLOW_DIR)/larvikite_sre/bumps.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [microns [$core xMin]]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Band: rails and straps as in the lane
define_pdn_grid -name core -voltage_domains Core -starts_with POWER -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2

# M7 over the band and the lanes
# Every M7 strap crosses every M6 pin strap of a lane it passes over.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# M8 and M9 mesh
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0

# M9 under the bumps
# A rail's bump columns are 50 um apart and the other rail's lie halfway, so each strap
# set pairs a VDD column with the VSS column 25 um east of it. Several straps run under
# each 16 um pad, since one thin strap a bump leaves most of the pad's width unused.
set strap_spacing [expr {$bump_offset - $bump_strap_width}]
foreach shift $bump_strap_offsets {
    set offset [expr {[bump_first_column] + $shift - $core_x}]
    add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -spacing $strap_spacing -pitch $bump_pitch \
        -offset $offset -starts_with POWER
}

# Vias
# The default cut arrays between M6 and M7 and between M8 and M9 stand closer than the
# layout rules allow, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Lanes: their M6 pin straps meet the M7 straps that cross them
define_pdn_grid -name lane -voltage_domains Core -macro -cells $lane_master
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078

pdngen

# Every feed point on an M9 strap of its own net, and every lane joined from M7
proc shapes_on {net_name layer_name} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}
set dbu [$block getDbUnitsPerMicron]
foreach net $supply_nets {
    set straps [shapes_on $net $grid_pin_layer]
    set points [bump_feed_points $net]
    foreach point $points {
        lassign $point x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set found 0
        foreach strap $straps {
            lassign $strap xl yl xh yh
            if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} { set found 1; break }
        }
        if {!$found} { error "pdn: feed point [microns $x] [microns $y] of $net is on no M9 strap of its net" }
    }
    puts "pdn: [llength $points] feed points of $net on its M9 straps"
}
foreach lane [lane_instances] {
    set box [$lane getBBox]
    set vias 0
    foreach net $supply_nets {
        foreach swire [[$block findNet $net] getSWires] {
            foreach via [$swire getWires] {
                if {![$via isVia]} continue
                set cut [expr {[$via getTechVia] ne "NULL" ? [$via getTechVia] : [$via getBlockVia]}]
                if {[[$cut getBottomLayer] getName] ne "M6"} continue
                if {[$via xMin] >= [$box xMin] && [$via xMax] <= [$box xMax] && [$via yMin] >= [$box yMin] && [$via yMax] <= [$box yMax]} {
                    incr vias
                }
            }
        }
    }
    if {$vias == 0} { error "pdn: [$lane getName] has no M6 to M7 via" }
    dict set lane_vias [$lane getName] $vias
}
puts "pdn: M6 to M7 vias over each lane: [dict values $lane_vias]"

check_supplies $supply_nets
save_stage 2_pdn
