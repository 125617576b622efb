# Top floorplan: outline from the lane abstract, lane rows, pins, stage regions and taps
source $::env(FLOW_DIR)/larvikite_sre/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
read_constraints

scan_swap_flops $scan_enable

# Outline
# Two rows of four lanes with channels between them, and a margin between the rows and the
# die edge, where the top's pins stand. The die is a 2:1 rectangle as wide as the rows; the
# height that the rows leave is the band. One track period of the lanes' pin layers is
# added to the width, so the lanes can be shifted onto the tracks.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set lane_cell [[lindex [lane_instances] 0] getMaster]
set lane_width [$lane_cell getWidth]
set lane_height [$lane_cell getHeight]
set max_channel [expr {round($max_channel * $dbu)}]
set edge_margin [expr {round($edge_margin * $dbu)}]
set core_margin [expr {round($core_margin * $dbu)}]

set pin_layers {}
foreach mterm [$lane_cell getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend pin_layers [[$box getTechLayer] getName] }
    }
}
set pin_layers [lsort -unique $pin_layers]
set track_period 1
foreach layer $pin_layers {
    set pitch [[$tech findLayer $layer] getPitch]
    set a $track_period
    set b $pitch
    while {$b} { lassign [list $b [expr {$a % $b}]] a b }
    set track_period [expr {$track_period / $a * $pitch}]
}

set columns [llength $south_row]
set die_width [expr {2 * $edge_margin + $columns * $lane_width + ($columns - 1) * $max_channel + $track_period}]
set die_width [expr {$die_width + $die_width % round(1.0 / $aspect)}]
set die_height [expr {round($die_width * $aspect)}]
set band [expr {$die_height - 2 * ($lane_height + $edge_margin)}]
if {$band < $lane_height} { error "floorplan: band of [microns $band] um is lower than a lane" }
puts [format "floorplan: die %.3f x %.3f um, lanes %.3f x %.3f um on %s, band about %.1f um" \
    [microns $die_width] [microns $die_height] [microns $lane_width] [microns $lane_height] \
    [join $pin_layers /] [microns $band]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
    -core_area [list [microns $core_margin] [microns $core_margin] \
        [microns [expr {$die_width - $core_margin}]] [microns [expr {$die_height - $core_margin}]]]
source $platform/openRoad/make_tracks.tcl

source $::env(FLOW_DIR)/larvikite_sre/macros.tcl
source $::env(FLOW_DIR)/larvikite_sre/pins.tcl
source $::env(FLOW_DIR)/larvikite_sre/regions.tcl

# Rows and taps
# Rows stop one edge margin short of every lane: that empties the channels and the strips
# beside the rows, and keeps a strip along each lane's pin edge free for its pins.
set halo_x [microns [expr {max($max_channel / 2, $edge_margin)}]]
set halo_y [microns $edge_margin]
tapcell -distance $tap_pitch -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14

check_macros
save_stage 1_floorplan
