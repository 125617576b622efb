# Hand-off views of the top from its final database: a timing model of one corner per
# session, and with the slow one the LEF abstract, netlist, parasitics and constraints
set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner]
source $::env(FLOW_DIR)/larvikite_sre/setup.tcl
load_stage 6_final
set views $::env(VIEWS)
file mkdir $views

# Constraints for the model
# A driver on the clock input would be counted into every arc of the model, and the
# chip's own uncertainty and derates would apply to the model's delay arcs again, so those
# lines are left out. No derate applies to a setup or hold arc of the model, though each
# folds the top's own data and clock paths into one figure, so the check arcs come from a
# second model written with the top's derates (below).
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
set view_sdc $views/larvikite_sre.views.sdc
set channel [open $view_sdc w]
puts $channel "# Written by flow/larvikite_sre/views.tcl from $::env(SDC_FUNC), $dropped lines left out"
puts $channel [join $kept "\n"]
close $channel

# Top wires from extraction; each lane is timed by its own view of the corner
set ::clock_tree_built 1
read_sdc_strict $view_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $views/larvikite_sre.spef
write_spef $spef
read_spef $spef

# Delay arcs without the top's derates, check arcs with them
set plain $views/larvikite_sre_$view_corner.plain.lib
set derated $views/larvikite_sre_$view_corner.derated.lib
write_timing_model -library_name larvikite_sre_$view_corner -cell_name larvikite_sre $plain
foreach line $derates {
    eval $line
}
write_timing_model -library_name larvikite_sre_$view_corner -cell_name larvikite_sre $derated
puts [exec python3 $::env(FLOW_DIR)/lib/view_checks.py --delays $plain --checks $derated \
    --name larvikite_sre_$view_corner --out $views/larvikite_sre_$view_corner.lib]
puts "views: larvikite_sre_$view_corner.lib"

if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/larvikite_sre.lef
    write_verilog -remove_cells {TAPCELL* FILLER*} $views/larvikite_sre.v
    file copy -force $::env(SDC_FUNC) $views/larvikite_sre.sdc
    puts "views: larvikite_sre.lef, larvikite_sre.v, larvikite_sre.spef, larvikite_sre.sdc"
}
