# Lane views for the top from the final database: timing model of one corner per session,
# and with the slow one the LEF abstract, netlist, parasitics and constraints
set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner]
source $::env(FLOW_DIR)/sre_lane/setup.tcl
load_stage 6_final
set views $::env(VIEWS)
file mkdir $views

# Constraints for the model
# A driver on the clock input would be counted into every arc of the model, and the
# top's own uncertainty and derates apply to the model's delay arcs again, so those lines
# are left out. The top derates no setup or hold arc of the model, though each folds the
# lane's own data and clock paths into one figure, so the check arcs come from a second
# model written with the lane's derates (below).
set channel [open $::env(SDC_FUNC)]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set derates {}
set dropped 0
foreach line $lines {
    if {[regexp {^\s*(set_driving_cell|set_timing_derate|set_clock_uncertainty)\M} $line command]} {
        if {[string match {*\\} [string trimright $line]]} { error "views: continued line in $::env(SDC_FUNC)" }
        if {[string trim $command] eq "set_timing_derate"} { lappend derates $line }
        incr dropped
        continue
    }
    lappend kept $line
}
if {[llength $derates] == 0} { error "views: no set_timing_derate in $::env(SDC_FUNC)" }
set view_sdc $views/sre_lane.views.sdc
set channel [open $view_sdc w]
puts $channel "# Written by flow/sre_lane/views.tcl from $::env(SDC_FUNC), $dropped lines left out"
puts $channel [join $kept "\n"]
close $channel

set ::clock_tree_built 1
read_sdc_strict $view_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $views/sre_lane.spef
write_spef $spef
read_spef $spef

# Delay arcs without the lane's derates, check arcs with them
set plain $views/sre_lane_$view_corner.plain.lib
set derated $views/sre_lane_$view_corner.derated.lib
write_timing_model -library_name sre_lane_$view_corner -cell_name sre_lane $plain
foreach line $derates {
    eval $line
}
write_timing_model -library_name sre_lane_$view_corner -cell_name sre_lane $derated
puts [exec python3 $::env(FLOW_DIR)/lib/view_checks.py --delays $plain --checks $derated \
    --name sre_lane_$view_corner --out $views/sre_lane_$view_corner.lib]
puts "views: sre_lane_$view_corner.lib"

if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/sre_lane.lef
    write_verilog -remove_cells {TAPCELL* FILLER*} $views/sre_lane.v
    file copy -force $::env(SDC_FUNC) $views/sre_lane.sdc

    # Signals stay below M7 and the grid ends on M6, so M1 to M6 are blocked over the lane
    set lef_text [read [set channel [open $views/sre_lane.lef]]][close $channel]
    if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $lef_text -> obstructions]} { error "views: no obstructions" }
    foreach layer {M1 M2 M3 M4 M5 M6} {
        if {![regexp "LAYER $layer ;" $obstructions]} { error "views: no obstruction on $layer" }
    }
    foreach net $supply_nets {
        if {![regexp "PIN $net\\s+DIRECTION INOUT ;\\s+USE (POWER|GROUND) ;\\s+PORT\\s+LAYER M6 ;" $lef_text]} {
            error "views: $net has no M6 pin"
        }
    }
    puts "views: sre_lane.lef, sre_lane.v, sre_lane.spef, sre_lane.sdc"
}
