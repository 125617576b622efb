# Lane floorplan: outline, SRAM stacks, keep-outs and taps
source $::env(FLOW_DIR)/sre_lane/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc_strict $::env(SDC_FUNC)

scan_swap_flops $scan_enable

# Outline
# A 2:1 rectangle with cells, taps and SRAMs at 53% of the die. The core is the die less
# one row at the north and the south edge: a row's rail is centred on the row's edge, so
# with rows on the die edge the cells' M1 rails and the grid's via stacks on them reached
# past the outline (by up to 23 nm on M5), where the top's router could not see them.
# The SRAM stacks sit flush with the core's edges, and every row keeps its taps.
set site_width 0.054
set row_height 0.270
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        if {[$master getName] eq $sram_master} { lappend srams $inst }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $srams] != $sram_count} { error "floorplan: [llength $srams] SRAMs, $sram_count expected" }

set core_area [expr {($cell_area + $sram_area) / $utilization}]
for {set pass 0} {$pass < 2} {incr pass} {
    set width [expr {sqrt($core_area / $aspect)}]
    set height [expr {$aspect * $width}]
    set tap_area [expr {($height / $row_height) * ($width / $tap_pitch + 2) * 0.108 * $row_height}]
    set core_area [expr {($cell_area + $sram_area + $tap_area) / $utilization}]
}
set rows [expr {int(ceil($height / $row_height / 2.0)) * 2}]
set sites [expr {int(ceil($width / $site_width))}]
puts [format "floorplan: %.3f x %.3f um at %.0f%% for cells %.0f um2, SRAMs %.0f um2" \
    [expr {$sites * $site_width}] [expr {$rows * $row_height}] [expr {100 * $utilization}] $cell_area $sram_area]

# The outline stays frozen, so later RTL changes move the utilization instead. LANE_SIZE
# on the command line may name another outline for a trial.
lassign $lane_outline width height
if {[info exists ::env(LANE_SIZE)]} {
    lassign $::env(LANE_SIZE) width height
}
set rows [expr {int(round($height / $row_height))}]
set sites [expr {int(round($width / $site_width))}]
set height [expr {$rows * $row_height}]
set width [expr {$sites * $site_width}]
puts [format "floorplan: outline %.3f x %.3f um, cells, taps and SRAMs at %.1f%% of it" $width $height \
    [expr {100 * ($cell_area + $sram_area + $tap_area) / ($width * $height)}]]
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 0 $row_height $width [expr {$height - $row_height}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# SRAM stacks
# Three stacks of two on the south edge of the core, at the west edge, in the middle and at the
# east edge, with a small gap inside each stack for the router. Pins are on each SRAM's
# west side: the west stack is mirrored so that they face east, into the strip between it
# and the middle stack.
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
set middle_x [expr {round(($width - $sram_width) / 2.0 / $site_width) * $site_width}]
set stacks [list [list 0.0 MY] [list $middle_x R0] [list [expr {$width - $sram_width}] R0]]

# The stacks start on the first M4 track at or above the core's south edge, so that the
# SRAMs' M4 pins stay on the router's tracks
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_step
set m4_pitch [expr {$m4_step / double($dbu)}]
set sram_base [expr {ceil($row_height / $m4_pitch - 1e-9) * $m4_pitch}]
set ordered [lsort -dictionary [lmap inst $srams { $inst getName }]]
foreach name $ordered index {0 1 2 3 4 5} {
    lassign [lindex $stacks [expr {$index / 2}]] x orientation
    set y [expr {$sram_base + ($index % 2) * ($sram_height + $sram_stack_gap)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# Keep-outs and taps
# Rows stop 6 um short of each SRAM side and 1 um short of its top. With 4 um the
# global route overflowed beside the pin fields, where some 530 pins of each SRAM leave
# on M4. Stacks against the die edge lose no row on that side.
tapcell -distance $tap_pitch -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $keepout_x -halo_width_y $keepout_y

save_stage 1_floorplan
