# Every scan pin of a level keeps a hold check in each mode, against the clock of the chain
# that it feeds or ends. A scan pin constrained on the wrong clock of a crossing loses its
# hold check to the crossing's false hold path without any warning from the timer.
set level $::env(SCAN_TIMING_LEVEL)
set mode $::env(SCAN_TIMING_MODE)

# Technology, slow libraries and the netlist
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
if {$level eq "larvikite_sre"} { read_lef $::env(LANE_LEF) }
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] {
    read_liberty $lib
}
if {$level eq "larvikite_sre"} { read_liberty $::env(LANE_VIEW_LIB) }
read_verilog $::env(SCAN_TIMING_NETLIST)
link_design $level

# The mode's constraints as the sign-off reads them, clocks propagated
set ::clock_tree_built 1
read_sdc $::env(SCAN_TIMING_SDC)
set_propagated_clock [all_clocks]
set failures 0
set checked 0

# Scan inputs to their first flop, scan outputs from their last
set scan_inputs [get_ports -quiet scan_in*]
set scan_outputs [get_ports -quiet scan_out*]
if {[llength $scan_inputs] == 0 || [llength $scan_outputs] == 0} {
    puts "scan_port_timing: $level $mode: no scan ports"
    incr failures
}
# One scan pin: its fastest path must exist and start and end on one clock
proc check_scan_pin {port direction} {
    global level mode failures checked
    set name [get_full_name $port]
    incr checked
    set paths [find_timing_paths -$direction $port -path_delay min -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "scan_port_timing: $level $mode $name: no hold check"
        incr failures
        return
    }
    set path [lindex $paths 0]
    set launch [get_full_name [get_property $path startpoint_clock]]
    set capture [get_full_name [get_property $path endpoint_clock]]
    if {$launch ne $capture} {
        puts "scan_port_timing: $level $mode $name: launched on $launch, captured on $capture"
        incr failures
    }
}

foreach port $scan_inputs {
    check_scan_pin $port from
}
foreach port $scan_outputs {
    check_scan_pin $port to
}
puts "scan_port_timing: $level $mode [llength $scan_inputs] inputs and [llength $scan_outputs] outputs read"

if {$failures > 0} {
    puts "scan_port_timing: $level $mode FAIL, $failures of $checked scan pin checks"
    exit 1
}
puts "scan_port_timing: $level $mode PASS, $checked scan pin checks"
