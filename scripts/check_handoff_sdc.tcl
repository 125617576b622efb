# One hand-off SDC timed in a fresh session of the timer on the hand-off netlist, Liberty and SPEF of its
# corner, with the checks that sign-off enables; prints the worst setup and hold slack

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

proc fail {message} {
    puts "check_handoff: FAIL $::level $::mode $::corner: $message"
    exit 1
}

foreach name {CHECK_LIBS CHECK_NETLIST CHECK_SPEF CHECK_SDC} {
    foreach file $::env($name) {
        if {![file readable $file]} { fail "cannot read $file" }
    }
}

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

if {[catch {
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(CHECK_NETLIST)
    link_design $level
    read_spef $::env(CHECK_SPEF)
    read_sdc $::env(CHECK_SDC)
    # A load set after the SPEF is read reaches the timer only once the SPEF is read again
    read_spef $::env(CHECK_SPEF)
} message]} {
    fail $message
}

# Every driver of a loaded net is annotated. An adder's unused output or an unread input
# drives no load and has nothing to annotate.
set report $::env(CHECK_LOG_DIR)/$level.$mode.$corner.annotation
report_parasitic_annotation -report_unannotated > $report
set channel [open $report]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $annotation -> count names partial]} {
    fail "no annotation report"
}
set missing {}
foreach name [split [string trim $names] "\n"] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        set net [$pin net]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
        set net [get_nets -quiet $name]
    } else {
        fail "annotation report names $name, which is no pin or port"
    }
    if {$net eq "NULL" || $net eq ""} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend missing $name
    }
}
if {[llength $missing] || $partial > 0} {
    fail "[llength $missing] drivers without parasitics ([lrange $missing 0 4]), $partial partly annotated"
}

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e20 || abs($hold) > 1e20} {
    fail "no path is timed"
}
puts [format "check_handoff: %s %s %s setup %.2f ps hold %.2f ps" $level $mode $corner \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
