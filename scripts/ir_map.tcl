# Static IR map of one level at 1.25 times full load, both rails.
# Full load is the full-load workload's cell power with every SRAM accessed each cycle at
# 2.0 mW, so cells are loaded at 1.25 times their power and each SRAM at 2.5 mW. At the top
# each lane carries the load of the lane's own map (LANE_IR).
set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out

set scale 1.25
set sram_full_load 2.0e-3
set supply 0.70
set both_limit 3.0

# Each level's share of the drop, from its sign-off limits
set channel [open [file join [file dirname [info script]] .. signoff $level.limits.toml]]
set limits_text [read $channel]
close $channel
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits_text -> share]} {
    error "ir_map: no ir_drop_pct in signoff/$level.limits.toml"
}
# The limit holds at full load, and drop scales with the load
set share [expr {$share * $scale}]

# Technology, with the typical libraries, since power is judged at TT
set lefs $::env(LEF_FILES)
if {$level eq "larvikite_sre"} { lappend lefs $::env(LANE_LEF) }
foreach lef $lefs {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty [string map {_SS_ _TT_} $lib]
}
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
if {$level eq "larvikite_sre"} { read_liberty $::env(LANE_SLOW_LIB) }
if {[file extension $::env(IR_DB)] eq ".def"} {
    read_def $::env(IR_DB)
} else {
    read_db $::env(IR_DB)
}
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
if {[$block getName] ne $level} { error "ir_map: $::env(IR_DB) holds [$block getName], not $level" }

# M8 and M9 have no resistance in the platform; these are the extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Power per instance
# Without the workload's figures the cells' power comes from a default activity, and the
# map is marked as an estimate.
set workload {}
set estimate 1
if {[info exists ::env(INSTANCE_POWER)] && $::env(INSTANCE_POWER) ne ""} {
    set channel [open $::env(INSTANCE_POWER)]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} continue
        lassign [split $line "\t"] name watts
        if {[string is double -strict $watts]} { dict set workload $name $watts }
    }
    close $channel
    if {[dict size $workload] == 0} { error "ir_map: no power read from $::env(INSTANCE_POWER)" }
    set estimate 0
}
set default_activity 0.2
if {[info exists ::env(IR_CASE)] && $::env(IR_CASE) ne ""} {
    source $::env(IR_CASE)
}
if {$estimate} {
    set_power_activity -global -activity $default_activity
}

set lane_load 0.0
if {$level eq "larvikite_sre"} {
    set channel [open $::env(LANE_IR)]
    set lane_text [read $channel]
    close $channel
    if {![regexp {"load_w":\s*([0-9.eE+-]+)} $lane_text -> lane_load]} { error "ir_map: no load in $::env(LANE_IR)" }
    if {[regexp {"estimate":\s*true} $lane_text]} { set estimate 1 }
}

set load 0.0
set counts {cells 0 srams 0 lanes 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    switch -glob -- [$master getName] {
        fakeram7_64x256 {
            set watts [expr {$scale * $sram_full_load}]
            dict incr counts srams
        }
        sre_lane {
            set watts $lane_load
            dict incr counts lanes
        }
        TAPCELL* - FILLER* - DECAP* {
            continue
        }
        default {
            if {[dict exists $workload $name]} {
                set watts [expr {$scale * [dict get $workload $name]}]
            } elseif {$estimate} {
                set watts [expr {$scale * [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 3]}]
            } else {
                error "ir_map: the workload gives no power for $name"
            }
            dict incr counts cells
        }
    }
    set_pdnsim_inst_power -inst $name -power $watts
    set load [expr {$load + $watts}]
}
puts [format "ir_map: %s load %.2f mW over %d cells, %d SRAMs, %d lanes%s" $level [expr {$load * 1e3}] \
    [dict get $counts cells] [dict get $counts srams] [dict get $counts lanes] [expr {$estimate ? " (estimate)" : ""}]]

# Sources
# The top is fed at its bumps, on the M9 straps under each; a lane is fed from above at
# every one of its M6 pin straps.
if {$level eq "larvikite_sre"} {
    source $::env(FLOW_DIR)/larvikite_sre/settings.tcl
    source $::env(FLOW_DIR)/larvikite_sre/bumps.tcl
}
set results {}
set status PASS
foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set_pdnsim_net_voltage -net $net -voltage $volts
    if {$level eq "larvikite_sre"} {
        set source_file $out/$net.sources
        set channel [open $source_file w]
        foreach point [bump_feed_points $net] {
            lassign $point x y
            puts $channel [format "%.3f, %.3f, %.3f, %.2f" $x $y $bump_strap_width $volts]
        }
        close $channel
        set feed [list -vsrc $source_file]
    } else {
        set feed [list -source_type FULL]
    }
    utl::teeStringBegin
    analyze_power_grid -net $net {*}$feed -voltage_file $out/$net.voltage.csv
    set report [utl::teeStringEnd]
    if {![regexp {Worstcase IR drop:\s*([0-9.eE+-]+)\s*V} $report -> worst]} {
        error "ir_map: no worst drop in the report of $net"
    }
    set percent [expr {100.0 * $worst / $supply}]
    dict set results $net [list $worst $percent]
    set verdict [expr {$percent <= $share ? "PASS" : "FAIL"}]
    puts [format "ir_map: %s %s worst drop %.2f mV, %.3f%% of %.2f V (level's share %.1f%%) %s" \
        $level $net [expr {$worst * 1e3}] $percent $supply $share $verdict]
    if {$verdict eq "FAIL"} { set status FAIL }

    # Drops of the two levels add
    if {$level eq "larvikite_sre"} {
        if {![regexp "\"$net\": .\"worst_mv\": \[0-9.\]+, \"worst_pct\": (\[0-9.eE+-\]+)" $lane_text -> lane_percent]} {
            error "ir_map: no $net drop in $::env(LANE_IR)"
        }
        set both [expr {$percent + $lane_percent}]
        set verdict [expr {$both <= $both_limit ? "PASS" : "FAIL"}]
        puts [format "ir_map: %s both levels %.3f%% (at most %.0f%%) %s" $net $both $both_limit $verdict]
        if {$verdict eq "FAIL"} { set status FAIL }
    }
}

# Feed points for the sign-off configuration's [power] table
if {$level eq "larvikite_sre"} {
    set channel [open $out/power_sources.toml w]
    puts $channel "# Bump feed points on the M9 straps, written by scripts/ir_map.tcl from flow/larvikite_sre/bumps.tcl"
    foreach net {VDD VSS} {
        set points [lmap point [bump_feed_points $net] { format {["M9", %.3f, %.3f]} {*}$point }]
        puts $channel "sources.$net = \[\n  [join $points ",\n  "]\n\]"
    }
    close $channel
}

# Outlines of the die and of every block, for the pictures
set dbu [$block getDbUnitsPerMicron]
proc microns {box} {
    global dbu
    format {[%.3f, %.3f, %.3f, %.3f]} {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}
set outlines {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend outlines [format {    {"name": "%s", "master": "%s", "orient": "%s", "box": %s}} \
        [string map {\\ \\\\ \" \\\"} [$inst getName]] [[$inst getMaster] getName] [$inst getOrient] [microns [$inst getBBox]]]
}
set commit [exec git rev-parse --short HEAD]
set changed [llength [split [string trim [exec git status --porcelain --untracked-files=no]] "\n"]]

# Summary
set channel [open $out/ir_map.json w]
puts $channel "{"
puts $channel "  \"generated_by\": \"scripts/ir_map.tcl\","
puts $channel "  \"level\": \"$level\","
puts $channel "  \"database\": \"$::env(IR_DB)\","
puts $channel "  \"commit\": \"$commit\","
puts $channel "  \"changed_files\": $changed,"
puts $channel "  \"date\": \"[clock format [clock seconds] -format {%Y-%m-%d %H:%M UTC} -gmt 1]\","
puts $channel "  \"die\": [microns [$block getDieArea]],"
puts $channel "  \"blocks\": \[\n[join $outlines ",\n"]\n  \],"
puts $channel "  \"estimate\": [expr {$estimate ? "true" : "false"}],"
puts $channel "  \"activity\": [expr {$estimate ? $default_activity : "null"}],"
puts $channel "  \"scale\": $scale,"
puts $channel "  \"load_w\": [format %.6g $load],"
puts $channel "  \"supply_v\": $supply,"
puts $channel "  \"share_pct\": $share,"
puts $channel "  \"nets\": {"
set entries {}
dict for {net figures} $results {
    lassign $figures worst percent
    lappend entries [format "    \"%s\": {\"worst_mv\": %.3f, \"worst_pct\": %.4f, \"map\": \"%s.voltage.csv\"}" \
        $net [expr {$worst * 1e3}] $percent $net]
}
puts $channel [join $entries ",\n"]
puts $channel "  }"
puts $channel "}"
close $channel
puts "ir_map: $level $status[expr {$estimate ? " (estimate)" : ""}]"
if {$status ne "PASS"} { exit 1 }
