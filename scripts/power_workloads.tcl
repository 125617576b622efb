# Power of a level at TT for the bench's workloads, from netlist activity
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
    set parasitics "SPEF $::env(POWER_SPEF)"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
    puts "power: no SPEF, wires estimated from placement, so the figures are estimates"
}
set block [ord::get_db_block]
if {[$block getName] ne $level} { error "power: $::env(POWER_DB) holds [$block getName], not $level" }

# Groups
# Cells are keyed by the timing engine's objects, whose names may be escaped otherwise than
# the database's. Clock tree cells are the drivers of nets that reach a clock pin, found while the clocks
# still exist: buffers, inverters and clock gates. A lane or an SRAM is a group of its own.
set clock_cells {}
set clock_pins [get_pins -quiet -filter "is_clock==1" */*]
foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pins] -filter "direction==output"]] {
    dict set clock_cells $cell 1
}
set registers {}
foreach cell [all_registers -cells] {
    dict set registers $cell 1
}
set members {}
set group_sizes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set name [$inst getName]
    set sta_inst [sta::find_instance $name]
    if {$sta_inst eq "NULL"} continue
    if {[$master getName] eq "sre_lane"} {
        set group lane
    } elseif {[$master isBlock]} {
        set group sram
    } elseif {[dict exists $clock_cells $sta_inst]} {
        set group clock
    } elseif {[dict exists $registers $sta_inst]} {
        set group register
    } else {
        set group combinational
    }
    lappend members $sta_inst $group $name
    dict incr group_sizes $group
}
puts "power: $level instances by group: $group_sizes"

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

# scope_power SAIF SCOPE: annotates the scope's activity and sums the power of every group
proc scope_power {saif scope {instances ""}} {
    global out scripts connected members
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

    if {$instances ne ""} {
        set listing [open $instances w]
        puts $listing "# Power per instance in watts, $scope at full load at TT, written by scripts/power_workloads.tcl"
    }
    set groups {clock 0.0 register 0.0 combinational 0.0 leakage 0.0 sram 0.0 lane 0.0}
    foreach {inst group name} $members {
        lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
        if {$group in {sram lane}} {
            dict set groups $group [expr {[dict get $groups $group] + $total}]
        } else {
            dict set groups $group [expr {[dict get $groups $group] + $internal + $switching}]
            dict set groups leakage [expr {[dict get $groups leakage] + $leakage}]
        }
        if {$instances ne "" && $group ne "lane"} {
            puts $listing "$name\t$total"
        }
    }
    if {$instances ne ""} { close $listing }

    # The groups must add up to the tool's own total
    utl::teeStringBegin
    report_power -digits 6
    set report [utl::teeStringEnd]
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> total]} {
        error "power: no total for $scope in $saif"
    }
    set sum [tcl::mathop::+ {*}[dict values $groups]]
    if {abs($sum - $total) > 1e-3 * $total} {
        error [format "power: the groups of %s add up to %.4f mW, the report says %.4f mW" $scope [expr {$sum * 1e3}] [expr {$total * 1e3}]]
    }
    dict set groups annotated_pct [expr {100.0 * $annotated / $connected}]
    return $groups
}

# run_record SAIF: test, seed, simulator and commit of the run that wrote the activity
proc run_record {saif} {
    set record [dict create saif $saif test unknown seed unknown simulator unknown commit unknown changed_files unknown]
    set log [file rootname $saif].log
    if {![file exists $log]} { error "power: no run log $log beside $saif" }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp -line {^BENCH test (\S+) seed (\S+) period (\S+) ns} $text -> test seed period]} {
        error "power: $log names no test"
    }
    dict set record test $test
    dict set record seed $seed
    dict set record period_ns $period
    if {[regexp -line {^power_window: run ended at (\S+) ns} $text -> end]} { dict set record window_end_ns $end }
    if {[regexp -line {^FIGURE window_start_ns (\S+)} $text -> start]} { dict set record window_start_ns $start }
    set meta [file rootname $saif].run
    if {[file exists $meta]} {
        set channel [open $meta]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^(\w+): (.*)$} $line -> key value]} { dict set record $key [string trim $value] }
        }
        close $channel
    }
    return $record
}

set scopes $::env(POWER_SCOPES)
set activity {}
foreach workload $workloads {
    dict set activity $workload $::env(POWER_SAIF_DIR)/$workload.saif
}
if {[info exists ::env(POWER_CASE)] && $::env(POWER_CASE) ne ""} {
    source $::env(POWER_CASE)
}

# Power per workload, scope by scope
set results {}
set figures {}
set records {}
foreach workload $workloads {
    set saif [dict get $activity $workload]
    if {![file exists $saif]} { error "power: no activity $saif" }
    dict set records $workload [run_record $saif]
    set sums {clock 0.0 register 0.0 combinational 0.0 leakage 0.0 sram 0.0 lane 0.0}
    set annotated_min 100.0
    foreach scope $scopes {
        # Per-instance power of the first scope at full load, for the IR map
        set instances [expr {$workload eq "workload" && $scope eq [lindex $scopes 0] ? "$out/instances.tsv" : ""}]
        set groups [scope_power $saif $scope $instances]
        set annotated [dict get $groups annotated_pct]
        set annotated_min [expr {min($annotated_min, $annotated)}]
        dict unset groups annotated_pct
        dict for {group watts} $groups {
            dict set sums $group [expr {[dict get $sums $group] + $watts}]
        }
        set scope_cells [expr {[dict get $groups clock] + [dict get $groups register] + [dict get $groups combinational] + [dict get $groups leakage]}]
        puts [format "power: %s %s %s cells %.3f mW, SRAMs %.3f mW, %.2f%% of %d pins annotated" \
            $level $workload $scope [expr {$scope_cells * 1e3}] [expr {[dict get $groups sram] * 1e3}] $annotated $connected]
    }
    set cells [expr {[dict get $sums clock] + [dict get $sums register] + [dict get $sums combinational] + [dict get $sums leakage]}]
    dict set figures $workload [dict create groups $sums cells $cells annotated_pct $annotated_min]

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

# Summary
# The first figures are the standard cells of the engine up to this level, which the top
# reads from the lane's file.
proc json_string {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }
proc json_object {pairs {indent "  "}} {
    set items [lmap {key value} $pairs { format "%s%s: %s" "$indent  " [json_string $key] $value }]
    return "\{\n[join $items ",\n"]\n$indent\}"
}
set lines [list "  \"generated_by\": \"scripts/power_workloads.tcl\"" "  \"level\": [json_string $level]" \
    "  \"unit\": \"W\"" "  \"database\": [json_string $::env(POWER_DB)]" "  \"parasitics\": [json_string $parasitics]" \
    "  \"status\": [json_string $status]"]
foreach workload $workloads {
    lappend lines [format "  \"%s\": %.6g" $workload [dict get $results $workload]]
}
set level_figures {}
foreach workload $workloads {
    set entry [dict get $figures $workload]
    set groups [lmap {group watts} [dict get $entry groups] { list $group [format %.6g $watts] }]
    set record [dict get $records $workload]
    set run [lmap {key value} $record { list $key [json_string $value] }]
    lappend level_figures $workload [json_object [list \
        cells [format %.6g [dict get $entry cells]] \
        annotated_pct [format %.3f [dict get $entry annotated_pct]] \
        groups [json_object [join $groups] "      "] \
        run [json_object [join $run] "      "]] "    "]
}
lappend lines "  \"figures\": [json_object $level_figures]"
set channel [open $out/power.json w]
puts $channel "\{\n[join $lines ",\n"]\n\}"
close $channel
puts "power: $level $status"
if {$status ne "PASS"} { exit 1 }
