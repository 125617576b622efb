# Utilization, clock insertion delay and skew of a level's database at one corner
set level $::env(FIGURES_LEVEL)
set corner [expr {[info exists ::env(FIGURES_CORNER)] && $::env(FIGURES_CORNER) ne "" ? $::env(FIGURES_CORNER) : "slow"}]
set corner_libs [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]
set lane_lib [dict get {slow LANE_SLOW_LIB typical LANE_TYPICAL_LIB fast LANE_FAST_LIB} $corner]

set lefs $::env(LEF_FILES)
set libs [concat $::env($corner_libs) $::env(MACRO_SLOW_LIBS)]
if {$level eq "larvikite_sre"} {
    lappend lefs $::env(LANE_LEF)
    lappend libs $::env($lane_lib)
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
set parasitics "estimated from placement"
if {[file exists $::env(FIGURES_SPEF)]} {
    read_spef $::env(FIGURES_SPEF)
    set parasitics $::env(FIGURES_SPEF)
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
puts [format "clock_figures: %s %s insertion delay %.4f to %.4f ns, spread %.4f ns, setup skew %.4f ns" \
    $level $corner $earliest $latest $spread $setup_skew]

# Arrival at each register, midway between its early and late arrival as the port budgets
# take it. Macros and clock gates are no registers of the tree.
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
proc summary {values} {
    if {[llength $values] == 0} { return {count 0} }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list count [llength $values] min [lindex $sorted 0] mean $mean max [lindex $sorted end] \
        skew [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}
set clock_drivers {}
foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet -filter "is_clock==1" */*]] -filter "direction==output"]] {
    dict set clock_drivers $cell 1
}

# Port registers: the first register behind a data input and the last before a data output
set inputs {}
set outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[string match {scan_*} $name] || $name in {clk reg_clk test_mode rst_n reg_rst_n}} continue
    if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to $outputs -flat -startpoints_only]] {
    if {[catch {get_cells -quiet -of_objects $pin} cell] || $cell eq ""} continue
    dict set port_registers $cell 1
}

set figures {}
foreach clock {clk reg_clk} {
    if {[llength [get_clocks -quiet $clock]] == 0} continue
    set all {}
    set ports {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [dict exists $clock_drivers $cell]} continue
        set time [arrival $pin]
        lappend all $time
        if {[dict exists $port_registers $cell]} { lappend ports $time }
    }
    if {[llength $all] == 0} { error "clock_figures: no register on $clock" }
    set registers [summary $all]
    set port_summary [summary $ports]
    if {[llength $ports]} {
        set mean [dict get $registers mean]
        dict set port_summary offset [tcl::mathfunc::max {*}[lmap time $ports { expr {abs($time - $mean)} }]]
    }
    dict set figures $clock [dict create registers $registers ports $port_summary]
    puts [format "clock_figures: %s %s %s registers %d, %.4f / %.4f / %.4f ns, skew %.4f ns; port registers %d, at most %.4f ns from the mean" \
        $level $corner $clock [dict get $registers count] [dict get $registers min] [dict get $registers mean] \
        [dict get $registers max] [dict get $registers skew] [dict get $port_summary count] \
        [expr {[dict exists $port_summary offset] ? [dict get $port_summary offset] : 0.0}]]
}

# Lanes: arrival at each lane's clock pin, then the lane's own registers from the lane's
# figures at the same corner
set lanes {}
if {$level eq "larvikite_sre" && [info exists ::env(LANE_CLOCK)] && $::env(LANE_CLOCK) ne ""} {
    set channel [open $::env(LANE_CLOCK)]
    set lane_text [read $channel]
    close $channel
    if {![regexp {"corner": "(\w+)"} $lane_text -> lane_corner] || $lane_corner ne $corner} {
        error "clock_figures: $::env(LANE_CLOCK) is not of the $corner corner"
    }
    if {![regexp {"clk": \{"registers": \{"count": (\d+), "min": ([0-9.eE+-]+), "mean": ([0-9.eE+-]+), "max": ([0-9.eE+-]+)} \
            $lane_text -> lane_count lane_min lane_mean lane_max]} {
        error "clock_figures: no register figures of clk in $::env(LANE_CLOCK)"
    }
    set engine [dict get $figures clk registers]
    set engine_min [dict get $engine min]
    set engine_max [dict get $engine max]
    set engine_sum [expr {[dict get $engine mean] * [dict get $engine count]}]
    set engine_count [dict get $engine count]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sre_lane"} continue
        set pin [get_pins [$inst getName]/clk]
        set at [arrival $pin]
        dict set lanes [$inst getName] $at
        set engine_min [expr {min($engine_min, $at + $lane_min)}]
        set engine_max [expr {max($engine_max, $at + $lane_max)}]
        set engine_sum [expr {$engine_sum + $lane_count * ($at + $lane_mean)}]
        incr engine_count $lane_count
        puts [format "clock_figures: %s %s lane %s clock pin %.4f ns, its registers %.4f to %.4f ns" \
            $level $corner [$inst getName] $at [expr {$at + $lane_min}] [expr {$at + $lane_max}]]
    }
    dict set figures clk engine [list count $engine_count min $engine_min mean [expr {$engine_sum / $engine_count}] \
        max $engine_max skew [expr {$engine_max - $engine_min}]]
}

# Summary
if {[info exists ::env(FIGURES_OUT)] && $::env(FIGURES_OUT) ne ""} {
    proc pairs {values} {
        join [lmap {key value} $values { format {"%s": %s} $key [expr {[string is integer $value] ? $value : [format %.6f $value]}] }] ", "
    }
    set entries {}
    dict for {clock groups} $figures {
        set parts [lmap {group values} $groups { format {"%s": {%s}} $group [pairs $values] }]
        lappend entries [format {    "%s": {%s}} $clock [join $parts ", "]]
    }
    set lane_entries [lmap {name at} $lanes { format {"%s": %.6f} [string map {\\ {}} $name] $at }]
    set channel [open $::env(FIGURES_OUT) w]
    puts $channel "\{\n  \"generated_by\": \"scripts/clock_figures.tcl\",\n  \"level\": \"$level\",\n  \"corner\": \"$corner\","
    puts $channel "  \"database\": \"$::env(FIGURES_DB)\",\n  \"parasitics\": \"$parasitics\",\n  \"unit\": \"ns\","
    puts $channel "  \"commit\": \"[exec git rev-parse --short HEAD]\","
    puts $channel "  \"changed_files\": [llength [split [string trim [exec git status --porcelain --untracked-files=no]] "\n"]],"
    puts $channel [format {  "utilization_pct": %.3f,} [expr {100.0 * $used / $core_area}]]
    puts $channel "  \"lane_clock_pins\": \{[join $lane_entries ", "]\},"
    puts $channel "  \"clocks\": \{\n[join $entries ",\n"]\n  \}\n\}"
    close $channel
}
