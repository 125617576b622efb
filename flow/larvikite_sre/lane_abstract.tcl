# Lane views for the top: LEF abstract and slow timing model, from the lane's latest database
set platform $::env(PLATFORM_DIR)
set views $::env(LANE_VIEWS)
file mkdir $views

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] {
    read_liberty $lib
}
read_db $::env(LANE_DB)
set block [ord::get_db_block]
if {[$block getName] ne "sre_lane"} { error "lane views: $::env(LANE_DB) holds [$block getName]" }

# Constraints for the model
# The top's own constraints add uncertainty and derates to every arc, and a driver on the
# lane's clock input would be counted into each arc of the model. Those lines are left out.
set channel [open $::env(LANE_SDC)]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^\s*(set_driving_cell|set_timing_derate|set_clock_uncertainty)\M} $line]} {
        if {[string match {*\\} [string trimright $line]]} { error "lane views: continued line in $::env(LANE_SDC)" }
        incr dropped
        continue
    }
    lappend kept $line
}
set view_sdc $views/sre_lane.views.sdc
set channel [open $view_sdc w]
puts $channel "# Written by flow/larvikite_sre/lane_abstract.tcl from $::env(LANE_SDC), $dropped lines left out"
puts $channel [join $kept "\n"]
close $channel
read_sdc $view_sdc
source $platform/setRC.tcl

# Parasitics and clocks as far as the lane has come
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
set clock_loads [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]
set tree_built [llength $clock_loads]
foreach pin $clock_loads {
    if {![regexp {^(BUF|CLKBUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} { set tree_built 0 }
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# Signals stay below M7 and the grid ends on M6, so M1 to M6 are blocked over the whole lane
write_abstract_lef -bloat_occupied_layers $views/sre_lane.lef
write_timing_model -library_name sre_lane_slow -cell_name sre_lane $views/sre_lane_slow.lib

# What the top relies on
set lef_text [read [set channel [open $views/sre_lane.lef]]][close $channel]
if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $lef_text -> obstructions]} { error "lane views: no obstructions" }
foreach layer {M1 M2 M3 M4 M5 M6} {
    if {![regexp "LAYER $layer ;" $obstructions]} { error "lane views: no obstruction on $layer" }
}
foreach net {VDD VSS} {
    if {![regexp "PIN $net\\s+DIRECTION INOUT ;\\s+USE (POWER|GROUND) ;\\s+PORT\\s+LAYER M6 ;" $lef_text]} {
        error "lane views: $net has no M6 pin"
    }
}
puts "lane views: [file tail $views/sre_lane.lef] and [file tail $views/sre_lane_slow.lib] from [file tail $::env(LANE_DB)]"
