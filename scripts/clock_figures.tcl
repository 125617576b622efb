# Utilization, clock insertion delay and skew of a level's database at the slow corner
set level $::env(FIGURES_LEVEL)

set lefs $::env(LEF_FILES)
set libs [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)]
if {$level eq "larvikite_sre"} {
    lappend lefs $::env(LANE_LEF)
    lappend libs $::env(LANE_SLOW_LIB)
}
foreach lef $lefs {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(FIGURES_DB)
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
if {[$block getName] ne $level} { error "clock_figures: $::env(FIGURES_DB) holds [$block getName], not $level" }

# Utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "clock_figures: %s utilization %.2f%%" $level [expr {100.0 * $used / $core_area}]]

# Clock figures need a built tree
set trees [llength [get_nets -quiet clknet_*]]
if {$trees == 0} {
    error "clock_figures: $::env(FIGURES_DB) has no clock tree, so insertion delay and skew are not defined"
}
if {[file exists $::env(FIGURES_SPEF)]} {
    read_spef $::env(FIGURES_SPEF)
} else {
    estimate_parasitics -placement
    puts "clock_figures: no SPEF, wires estimated from placement"
}
set_propagated_clock [all_clocks]
set_cmd_units -time ns

# Latency to every register and, through each hardened block's timing view, to the registers inside it
utl::teeStringBegin
report_clock_latency -clock clk -include_internal_latency -digits 4
report_clock_skew -setup -clock clk -include_internal_latency -digits 4
set report [utl::teeStringEnd]
if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $report -> earliest latest]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+skew$} $report -> spread]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+setup skew$} $report -> setup_skew]} {
    error "clock_figures: no latency or skew in the timing report"
}
puts [format "clock_figures: %s insertion delay %.4f to %.4f ns, spread %.4f ns, setup skew %.4f ns" \
    $level $earliest $latest $spread $setup_skew]
