# Plain SDC of one level, mode and corner from the final layout, with every figure that the
# project's constraints compute in a timing session written out as a number

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source_sdc $::env(HANDOFF_SOURCE_SDC)
set spef $::env(HANDOFF_SPEF)
set output $::env(HANDOFF_OUT)

# The final layout as the level's DEF, which the database writes beside itself
suppress_message STA 1212
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_def $::env(HANDOFF_DEF)

# Parasitics
# The first session of a corner extracts and writes the SPEF, the others read it. The
# extraction rules and the technology LEF hold no via resistance, and set_layer_rc does not
# reach the extractor, so each cut layer takes the kit's figure from its setRC.tcl.
if {$::env(HANDOFF_EXTRACT)} {
    set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
    set rc_text [read $channel]
    close $channel
    set vias [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc_text]
    if {![llength $vias]} { error "handoff_sdc: no via resistance in setRC.tcl" }
    foreach {line layer resistance} $vias {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * [sta::unit_scale resistance]}]
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

namespace eval handoff {
    variable entries {}
    variable emitted {}
    variable files {}
    variable clocks_done 0
}

# Number with its trailing zeros dropped
proc handoff::number {value} {
    set text [format %.4f $value]
    set text [string trimright [string trimright $text 0] .]
    if {$text eq "-0" || $text eq ""} { set text 0 }
    return $text
}

# Type of an object list from the timer, or "" for anything else
proc handoff::object_type {value} {
    if {[llength $value] == 0} { return "" }
    set type ""
    foreach item $value {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} { return "" }
        if {$type eq ""} { set type $kind } elseif {$type ne $kind} { return mixed }
    }
    return $type
}

# Port names with each whole bus as one pattern
proc handoff::port_patterns {ports} {
    set names [lmap port $ports { get_full_name $port }]
    set buses {}
    foreach name $names {
        if {[regexp {^(.*)\[[0-9]+\]$} $name -> base]} { dict incr buses $base }
    }
    set widths {}
    foreach port [get_ports *] {
        if {[regexp {^(.*)\[[0-9]+\]$} [get_full_name $port] -> base]} { dict incr widths $base }
    }
    set patterns {}
    set seen {}
    foreach name $names {
        if {[regexp {^(.*)\[[0-9]+\]$} $name -> base]
            && [dict get $buses $base] == [dict get $widths $base]} {
            if {![dict exists $seen $base]} {
                lappend patterns "$base\[*\]"
                dict set seen $base 1
            }
            continue
        }
        lappend patterns $name
    }
    return $patterns
}

proc handoff::same_set {objects others} {
    expr {[lsort [lmap item $objects { get_full_name $item }]] eq [lsort [lmap item $others { get_full_name $item }]]}
}

# SDC text that finds the same objects
proc handoff::getter {type objects} {
    switch $type {
        Port {
            if {[same_set $objects [all_inputs]]} { return {[all_inputs]} }
            if {[same_set $objects [all_inputs -no_clocks]]} { return {[all_inputs -no_clocks]} }
            if {[same_set $objects [all_outputs]]} { return {[all_outputs]} }
            set names [port_patterns $objects]
            set command get_ports
        }
        Pin { set names [lmap item $objects { get_full_name $item }]; set command get_pins }
        Instance { set names [lmap item $objects { get_full_name $item }]; set command get_cells }
        Net { set names [lmap item $objects { get_full_name $item }]; set command get_nets }
        Clock { set names [lmap item $objects { get_name $item }]; set command get_clocks }
        LibertyCell { set names [lsort -unique [lmap item $objects { string cat */ [get_name $item] }]]; set command get_lib_cells }
        default { error "handoff_sdc: no SDC form for a $type object" }
    }
    if {[llength $names] == 1 && [regexp {^[\w./*]+$} [lindex $names 0]]} { return "\[$command [lindex $names 0]\]" }
    return "\[$command \{[join $names]\}\]"
}

# One argument as SDC text, or a list of alternatives where a list mixes object types
proc handoff::words {value} {
    if {[string match -* $value] && ![string is double -strict $value]} { return [list $value] }
    if {[string is double -strict $value]} { return [list [number $value]] }
    set type [object_type $value]
    if {$type eq "mixed"} {
        set groups {}
        foreach item $value { dict lappend groups [object_type [list $item]] $item }
        return [lmap {kind items} $groups { getter $kind $items }]
    }
    if {$type ne ""} { return [list [getter $type $value]] }
    if {[llength $value] > 1 && [string is list $value]} {
        return [list "\{[join [lmap item $value { expr {[string is double -strict $item] ? [number $item] : $item} }]]\}"]
    }
    return [list $value]
}

# Comments of the source file that belong with the command on a line: those that open its
# paragraph and those right above it, each written once
proc handoff::comments {file line} {
    variable files
    variable emitted
    if {![dict exists $files $file]} {
        set channel [open $file]
        dict set files $file [split [read $channel] "\n"]
        close $channel
    }
    set lines [dict get $files $file]
    set index [expr {$line - 1}]
    set start $index
    while {$start > 0 && [string trim [lindex $lines [expr {$start - 1}]]] ne ""} { incr start -1 }
    set above $index
    while {$above > $start && [string match #* [string trim [lindex $lines [expr {$above - 1}]]]]} { incr above -1 }
    set blocks {}
    set first $start
    while {$first < $index && [string match #* [string trim [lindex $lines $first]]]} { incr first }
    if {$first > $start} { lappend blocks [list $file $start $first] }
    if {$above < $index && $above != $start} { lappend blocks [list $file $above $index] }
    set text {}
    foreach block $blocks {
        if {[dict exists $emitted $block]} continue
        dict set emitted $block 1
        lassign $block file from to
        lappend text {*}[lrange $lines $from [expr {$to - 1}]]
    }
    return $text
}

# Each SDC command of the source records its arguments as given, then runs
proc handoff::record {command arguments} {
    variable entries
    variable clocks_done
    set frame [info frame -2]
    set notes {}
    if {[dict exists $frame file] && [dict exists $frame line] && [file normalize [dict get $frame file]] eq [file normalize $::source_sdc]} {
        set notes [comments [dict get $frame file] [dict get $frame line]]
    }
    if {$command ni {create_clock create_generated_clock} && !$clocks_done && [llength [all_clocks]]} {
        set clocks_done 1
        lappend entries [list {{# The clock tree is built}} verbatim {set_propagated_clock [all_clocks]}]
    }
    lappend entries [list $notes $command $arguments]
}

set handoff_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_clock_groups set_clock_sense set_sense set_case_analysis set_timing_derate
    set_driving_cell set_input_transition set_load set_fanout_load set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
    set_max_transition set_max_capacitance set_max_fanout set_ideal_network set_ideal_latency
    set_data_check set_max_time_borrow set_min_pulse_width set_operating_conditions set_wire_load_model
    set_units set_logic_zero set_logic_one set_logic_dc set_max_area}
foreach command $handoff_commands {
    if {[info commands ::$command] eq ""} continue
    rename ::$command ::handoff::real_$command
    # The timer reads the calling frames' commands as lists, so the body holds no {*}
    proc ::$command {args} [format {
        handoff::record %1$s $args
        uplevel 1 [linsert $args 0 ::handoff::real_%1$s]
    } $command]
}
# Constraints as sign-off reads them, from the project's root
set ::clock_tree_built 1
uplevel #0 [list source $source_sdc]
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
handoff::real_set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

# Resolved delays
# An input delay against a reference pin takes that pin's clock arrival at this corner,
# late for -max and early for -min, as the timer adds it. At an output that arrival is the
# capture clock's, and the timer may credit each path with clock reconvergence pessimism,
# so each output port takes the arrival and credit of its own worst path from the timer's
# report. A bound with -ignore_clock_latency leaves out the pin's arrival at an output but
# not at an input, so such a bound onto an output moves by the arrival that its delay took in.
proc handoff::side_of {arguments} {
    expr {"-min" in $arguments ? "min" : "max"}
}

proc handoff::value_after {arguments flag} {
    set index [lsearch -exact $arguments $flag]
    expr {$index < 0 ? "" : [lindex $arguments [expr {$index + 1}]]}
}

proc handoff::clock_name {clock} {
    expr {[object_type $clock] eq "Clock" ? [get_name $clock] : $clock}
}

# {port arrival} at outputs: the capture clock's arrival that the worst output delay check
# of each port takes, with its reconvergence credit, from the timer's own report
proc handoff::output_arrivals {ports clock side} {
    set count [expr {4 * [llength $ports] + 8}]
    set file $::output.paths
    report_checks -to $ports -path_delay $side -format full -digits 6 \
        -group_path_count $count -endpoint_path_count 1 > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    file delete $file
    set found {}
    foreach block [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
        if {![regexp {Endpoint: (\S+)\s+\(output port clocked by (\S+)\)} $block -> port end_clock]} continue
        if {$end_clock ne $clock || [regexp {Path Group: path delay} $block]} continue
        set required [string range $block [string first "data arrival time" $block] end]
        if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $required -> latency]} {
            error "handoff_sdc: no capture clock latency at $port"
        }
        set credit 0.0
        regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $required -> credit
        dict set found $port [expr {$latency + $credit}]
    }
    return $found
}

# Entries with -max and -min apart
set resolved {}
foreach entry $handoff::entries {
    lassign $entry notes command arguments
    if {$command in {set_input_delay set_output_delay} && "-reference_pin" in $arguments
        && "-max" ni $arguments && "-min" ni $arguments} {
        lappend resolved [list $notes $command [linsert $arguments 0 -max]] [list {} $command [linsert $arguments 0 -min]]
    } else {
        lappend resolved $entry
    }
}

# Delay of each port, and at outputs the shift of their bounds
set arrivals {}
set shifts {}
set index 0
foreach entry $resolved {
    lassign $entry notes command arguments
    set reference [handoff::value_after $arguments -reference_pin]
    if {$reference eq ""} { incr index; continue }
    set side [handoff::side_of $arguments]
    set clock [handoff::clock_name [handoff::value_after $arguments -clock]]
    set delay [lsearch -regexp -inline [lrange $arguments 0 end-1] {^-?[0-9.]+(e-?[0-9]+)?$}]
    if {$delay eq "" || [handoff::object_type [lindex $arguments end]] ne "Port"} {
        error "handoff_sdc: $command $arguments has no delay or no ports last"
    }
    set reference_name [get_full_name $reference]
    dict set arrivals $reference_name clock $clock
    dict set arrivals $reference_name max [get_property $reference arrival_max_rise]
    dict set arrivals $reference_name min [get_property $reference arrival_min_rise]
    set delays {}
    set ports [lindex $arguments end]
    if {$command eq "set_output_delay"} {
        # A port that no timed path reaches takes the arrival that most of the others took
        set found [handoff::output_arrivals $ports $clock $side]
        set common [dict get $arrivals $reference_name $side]
        set counts {}
        dict for {name arrival} $found { dict incr counts [handoff::number $arrival] }
        if {[dict size $counts]} {
            set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
        }
    }
    foreach port $ports {
        set name [get_full_name $port]
        if {$command eq "set_input_delay"} {
            set value [expr {$delay + [dict get $arrivals $reference_name $side]}]
        } else {
            set arrival [expr {[dict exists $found $name] ? [dict get $found $name] : $common}]
            set value [expr {$delay - $arrival}]
            dict set shifts $name $side [expr {$value - $delay}]
        }
        dict lappend delays [handoff::number $value] $port
    }
    lset resolved $index 3 $delays
    incr index
}

# Text of one command, one line for each choice where an argument mixes object types
proc handoff::render {command arguments} {
    set words {}
    set skip 0
    foreach argument $arguments {
        if {$skip} { set skip 0; continue }
        if {$argument eq "-reference_pin"} { set skip 1; continue }
        lappend words [words $argument]
    }
    set texts [list $command]
    foreach choices $words {
        set texts [concat {*}[lmap text $texts { lmap choice $choices { string cat $text " " $choice } }]]
    }
    return $texts
}

set lines {}
foreach entry $resolved {
    lassign $entry notes command arguments delays
    lappend lines {*}$notes
    if {$command eq "verbatim"} {
        lappend lines $arguments
        continue
    }
    if {$delays ne ""} {
        # Ports grouped by their delay, the delay in place of the given one
        set position [lsearch -regexp [lrange $arguments 0 end-1] {^-?[0-9.]+(e-?[0-9]+)?$}]
        foreach value [lsort -real [dict keys $delays]] {
            set changed [lreplace $arguments $position $position $value]
            lappend lines {*}[handoff::render $command [lreplace $changed end end [dict get $delays $value]]]
        }
        continue
    }
    set targets [handoff::value_after $arguments -to]
    if {$command in {set_max_delay set_min_delay} && "-ignore_clock_latency" in $arguments
        && [lsearch -exact $arguments -to] >= 0} {
        set side [expr {$command eq "set_max_delay" ? "max" : "min"}]
        set position [lsearch -exact $arguments -to]
        set bound [lindex $arguments end]
        set groups {}
        foreach target $targets {
            set shift 0.0
            if {[handoff::object_type [list $target]] eq "Port" && [dict exists $shifts [get_full_name $target] $side]} {
                set shift [dict get $shifts [get_full_name $target] $side]
            }
            dict lappend groups [handoff::number [expr {$bound + $shift}]] $target
        }
        if {[dict size $groups] > 1 || [lindex [dict keys $groups] 0] ne [handoff::number $bound]} {
            foreach value [lsort -real [dict keys $groups]] {
                set changed [lreplace $arguments [expr {$position + 1}] [expr {$position + 1}] [dict get $groups $value]]
                lappend lines {*}[handoff::render $command [lreplace $changed end end $value]]
            }
            continue
        }
    }
    lappend lines {*}[handoff::render $command $arguments]
}
if {![llength $handoff::entries]} { error "handoff_sdc: $source_sdc set no constraint" }

# Header
set header [list \
    "# $level, $mode mode, $corner corner (times in ps, loads in fF)" \
    "# Written by scripts/handoff_sdc.tcl from $source_sdc and the level's final layout." \
    "# One file for each mode and corner: the port delays count from the ideal clock edge and take in the clock's" \
    "# arrival at the register nearest the mean of the level's registers at this corner, so time this file at the" \
    "# $corner corner only, with the clocks propagated. That arrival is:"]
dict for {pin sides} $arrivals {
    lappend header [format "#   %s at %s: %s ps early, %s ps late" [dict get $sides clock] $pin \
        [handoff::number [dict get $sides min]] [handoff::number [dict get $sides max]]]
}
lappend header "" "set_units -time ps -capacitance fF" "set_operating_conditions -analysis_type on_chip_variation"
set channel [open $output w]
puts $channel [join $header "\n"]
puts $channel ""
puts $channel [join $lines "\n"]
close $channel
puts "handoff_sdc: $output, [llength $lines] lines, [dict size $arrivals] reference pins"
