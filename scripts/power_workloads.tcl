# Standard-cell power of a level at TT for the bench's workloads, from netlist activity
set level $::env(POWER_LEVEL)
set out $::env(POWER_OUT)
set workloads {workload two_lanes idle}
file mkdir $out

# Technology and typical libraries
set lefs $::env(LEF_FILES)
if {$level eq "larvikite_sre"} { lappend lefs $::env(LANE_LEF) }
foreach lef $lefs {
    read_lef $lef
}
foreach lib $::env(TYPICAL_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
if {$level eq "larvikite_sre"} { read_liberty $::env(LANE_TYPICAL_LIB) }
if {[file extension $::env(POWER_DB)] eq ".def"} {
    read_def $::env(POWER_DB)
} else {
    read_db $::env(POWER_DB)
}
read_sdc $::env(SDC_FUNC)
if {[info exists ::env(POWER_SPEF)] && [file exists $::env(POWER_SPEF)]} {
    read_spef $::env(POWER_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "power: no SPEF, wires estimated from placement, so the figures are estimates"
}
set block [ord::get_db_block]
if {[$block getName] ne $level} { error "power: $::env(POWER_DB) holds [$block getName], not $level" }

# Every pin of each net takes the net's activity from the run, so the clock gates and stopped
# clocks count. The SAIF holds nets, and read_saif matches pins only. The clocks are removed
# because the power of a clock network pin would follow its clock and not the run.
delete_clock [all_clocks]
set_cmd_units -time ns
set scripts [file dirname [info script]]
set connected 0
foreach net [get_nets *] {
    incr connected [llength [get_pins -quiet -of_objects $net]]
}

proc scope_power {saif scope} {
    global out scripts connected
    set nets $out/[string map {/ .} $scope].[file rootname [file tail $saif]].txt
    exec python3 $scripts/saif_nets.py $saif $scope --out $nets
    set annotated 0
    set channel [open $nets]
    while {[gets $channel line] >= 0} {
        lassign $line density duty name
        set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
        if {[llength $pins] == 0} continue
        set_power_activity -pins $pins -density $density -duty $duty
        incr annotated [llength $pins]
    }
    close $channel
    if {$annotated < 0.95 * $connected} {
        error "power: the run gives the activity of $annotated of $connected pins of $scope"
    }

    utl::teeStringBegin
    report_power -digits 6
    set report [utl::teeStringEnd]
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> total]} {
        error "power: no total for $scope in $saif"
    }
    set macro 0.0
    regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> macro
    set pad 0.0
    regexp -line {^Pad\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> pad
    return [list [expr {$total - $macro - $pad}] $macro $annotated]
}

set scopes $::env(POWER_SCOPES)
set activity {}
foreach workload $workloads {
    dict set activity $workload $::env(POWER_SAIF_DIR)/$workload.saif
}
if {[info exists ::env(POWER_CASE)] && $::env(POWER_CASE) ne ""} {
    source $::env(POWER_CASE)
}

set results {}
foreach workload $workloads {
    set saif [dict get $activity $workload]
    if {![file exists $saif]} { error "power: no activity $saif" }
    set cells 0.0
    foreach scope $scopes {
        lassign [scope_power $saif $scope] scope_cells scope_macros annotated
        puts [format "power: %s %s %s cells %.3f mW, macros %.3f mW, %d of %d pins annotated" \
            $level $workload $scope [expr {$scope_cells * 1e3}] [expr {$scope_macros * 1e3}] $annotated $connected]
        set cells [expr {$cells + $scope_cells}]

        # Per-instance power of the first scope at full load, for the IR map
        if {$workload eq "workload" && $scope eq [lindex $scopes 0]} {
            set channel [open $out/instances.tsv w]
            puts $channel "# Power per instance in watts, $scope at full load at TT, written by scripts/power_workloads.tcl"
            foreach inst [$block getInsts] {
                set sta_inst [sta::find_instance [$inst getName]]
                if {$sta_inst eq "NULL" || [[$inst getMaster] isFiller]} continue
                puts $channel "[$inst getName]\t[lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]"
            }
            close $channel
        }
    }

    # The top adds each lane's figure of the same workload
    if {$level eq "larvikite_sre"} {
        set channel [open $::env(LANE_POWER)]
        set lane_text [read $channel]
        close $channel
        if {![regexp "\"$workload\":\\s*(\[0-9.eE+-\]+)" $lane_text -> lane_watts]} {
            error "power: no $workload figure in $::env(LANE_POWER)"
        }
        set cells [expr {$cells + $lane_watts}]
    }
    dict set results $workload $cells
}

# Shares of full load
set full [dict get $results workload]
set limits {two_lanes 40.0 idle 15.0}
set status PASS
foreach workload $workloads {
    puts [format "power: %s %s standard cells %.3f mW" $level $workload [expr {[dict get $results $workload] * 1e3}]]
}
dict for {workload limit} $limits {
    set share [expr {100.0 * [dict get $results $workload] / $full}]
    set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set status FAIL }
    puts [format "power: %s %s is %.2f%% of full load (at most %.0f%%) %s" $level $workload $share $limit $verdict]
}

set channel [open $out/power.json w]
puts $channel "{\"generated_by\": \"scripts/power_workloads.tcl\", \"level\": \"$level\", \"unit\": \"W\","
puts $channel [join [lmap workload $workloads { format "  \"%s\": %.6g" $workload [dict get $results $workload] }] ",\n"]
puts $channel "}"
close $channel
puts "power: $level $status"
if {$status ne "PASS"} { exit 1 }
