# Timing of one corner: the top flat with every lane's routed netlist and parasitics (flat),
# the top on the lane's timing view (views), or the lane alone (lane), in OpenSTA
set view $::env(TIMING_VIEW)
set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)
file mkdir $out
set name $view.$corner

# Setup at the slow corner, hold at the fast one
set delay [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $delay]
set cell_libs [dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]

# The corner's libraries
foreach lib [concat $::env($cell_libs) $::env(MACRO_SLOW_LIBS)] {
    read_liberty $lib
}
if {$view eq "views"} { read_liberty $::env(LANE_VIEW_LIB) }

# Netlists
# Flat, the lanes stay modules of the hierarchy, so that each takes the lane's parasitics
# under its own instance path.
switch $view {
    flat {
        read_verilog $::env(LANE_NETLIST)
        read_verilog $::env(TOP_NETLIST)
        link_design larvikite_sre
    }
    views {
        read_verilog $::env(TOP_NETLIST)
        link_design larvikite_sre
    }
    lane {
        read_verilog $::env(LANE_NETLIST)
        link_design sre_lane
    }
    default {
        error "flat_timing: no view $view"
    }
}

# Parasitics
set lanes {}
if {$view eq "lane"} {
    read_spef $::env(LANE_SPEF)
} else {
    read_spef $::env(TOP_SPEF)

    # Lane instances: modules of the hierarchy when flat, leaf cells on the view
    foreach cell [get_cells -filter "ref_name == sre_lane" *] {
        lappend lanes [get_full_name $cell]
    }
    set lanes [lsort -dictionary $lanes]
    if {[llength $lanes] != 8} { error "flat_timing: [llength $lanes] lane instances in $::env(TOP_NETLIST), 8 expected" }
}
if {$view eq "flat"} {
    foreach lane $lanes {
        read_spef -path $lane $::env(LANE_SPEF)
    }
}

# Every net that carries a signal must have its wires. Outputs that drive nothing have none
# in the extraction, and nets held constant by a tie cell, directly or through buffers, carry
# no timing, so both are left out of the count.
proc tied {pin} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match TIE* $master]} { return 1 }
        if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
        set input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
        set pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
        if {[llength $pin] != 1} { return 0 }
    }
    return 0
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} { set pin [get_pins -quiet [string map {\\ {}} $pin_name]] }

    # An input port of the level drives its net too, and counts if the net has loads
    if {[llength $pin] == 0} {
        set port [get_ports -quiet $pin_name]
        if {[llength $port] == 0} { set port [get_ports -quiet [string map {\\ {}} $pin_name]] }
        if {[llength $port] == 0} { error "flat_timing: unannotated driver $pin_name not found" }
        set net [get_nets -quiet [get_full_name $port]]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend missing $pin_name
        }
        continue
    }
    if {[tied $pin]} continue
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
    set ports [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]]
    if {[llength $loads] + [llength $ports] == 0} continue
    lappend missing $pin_name
}
if {[llength $missing]} {
    error "flat_timing: [llength $missing] driven nets have no parasitics, such as [lrange $missing 0 4]"
}
puts "flat_timing: $name every driven net annotated"

# Function mode with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(TIMING_CASE)] && $::env(TIMING_CASE) ne ""} {
    source $::env(TIMING_CASE)
}
set_cmd_units -time ns

# Port budgets count from the mean clock arrival at the registers: flat, the lanes' registers
# are among them, on the views they are not
set means {}
foreach clock [all_clocks] {
    set mean [mean_clock_arrival [get_name $clock]]
    lappend means [format {"%s": %.4f} [get_name $clock] $mean]
    puts [format "flat_timing: %s mean arrival of %s at the registers %.4f ns" $name [get_name $clock] $mean]
}

# Worst path in full
set report $out/$name.paths.rpt
report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $report
report_checks -path_delay $delay -group_path_count 20 -format end -digits 4 >> $report

# One path to each endpoint, sorted, each by where its ends lie: at a port of the level,
# inside a lane, across a lane's edge, or between the top's own registers. On the views
# every path that reaches a lane ends at its edge.
proc lane_of {pin_name} {
    global view lanes
    if {$view eq "lane"} { return lane }
    foreach lane $lanes {
        if {[string match $lane/* $pin_name]} { return $lane }
    }
    return ""
}
set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1]
if {[llength $ends] == 0} { error "flat_timing: no timed path in $name" }
set worst {}
set failing 0
foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} { incr failing }
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    set from_lane [lane_of $from]
    set to_lane [lane_of $to]
    if {[string first / $from] < 0 || [string first / $to] < 0} {
        set kind port
    } elseif {$view ne "views" && $from_lane ne "" && $from_lane eq $to_lane} {
        set kind inside
    } elseif {$from_lane ne "" || $to_lane ne ""} {
        set kind edge
    } else {
        set kind top
    }
    if {![dict exists $worst $kind]} { dict set worst $kind [list $slack $from $to] }
}

# A path inside a lane can hide behind a worse one from outside to the same endpoint, so
# each lane's own paths are searched apart.
if {$view ne "views"} {
    set patterns [expr {$view eq "flat" ? [lmap lane $lanes { string cat $lane /* }] : "*"}]
    foreach pattern $patterns {
        set cells [get_cells -quiet $pattern]
        set inside [find_timing_paths -path_delay $delay -from $cells -to $cells]
        if {[llength $inside] == 0} continue
        set slack [get_property [lindex $inside 0] slack]
        if {![dict exists $worst inside] || $slack < [lindex [dict get $worst inside] 0]} {
            dict set worst inside [list $slack [get_full_name [get_property [lindex $inside 0] startpoint]] \
                [get_full_name [get_property [lindex $inside 0] endpoint]]]
        }
    }
}

# Summary
proc json_text {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
lassign [lindex [lsort -real -index 0 [dict values $worst]] 0] slack from to
puts [format "flat_timing: %s %s worst %.4f ns from %s to %s, %d of %d endpoints failing" \
    $name $check $slack $from $to $failing [llength $ends]]
set entries {}
foreach kind {inside edge top port} {
    if {![dict exists $worst $kind]} continue
    lassign [dict get $worst $kind] kind_slack kind_from kind_to
    puts [format "flat_timing: %s %s %s %.4f ns from %s to %s" $name $check $kind $kind_slack $kind_from $kind_to]
    lappend entries [format "    \"%s\": {\"slack_ns\": %.4f, \"from\": %s, \"to\": %s}" $kind $kind_slack \
        [json_text $kind_from] [json_text $kind_to]]
}
set inputs {}
set variables [dict get {flat {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF} views {TOP_NETLIST TOP_SPEF LANE_VIEW_LIB}
    lane {LANE_NETLIST LANE_SPEF}} $view]
foreach variable [concat $variables TIMING_SDC TIMING_CASE] {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend inputs "[json_text [string tolower $variable]]: [json_text $::env($variable)]"
    }
}
set channel [open $out/$name.json w]
puts $channel "{\"generated_by\": \"scripts/flat_timing.tcl\", \"view\": \"$view\", \"corner\": \"$corner\", \"check\": \"$check\","
puts $channel "  \"worst_ns\": [format %.4f $slack], \"failing_endpoints\": $failing, \"endpoints\": [llength $ends],"
puts $channel "  \"worst_from\": [json_text $from], \"worst_to\": [json_text $to],"
puts $channel "  \"mean_arrival_ns\": {[join $means {, }]},"
puts $channel "  \"inputs\": {[join $inputs {, }]},"
puts $channel "  \"paths\": \"[file tail $report]\","
puts $channel "  \"kinds\": {\n[join $entries ",\n"]\n  }\n}"
close $channel
