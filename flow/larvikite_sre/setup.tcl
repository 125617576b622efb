# Top: technology, libraries, the lane's views and settings shared by every stage
set platform $::env(PLATFORM_DIR)
set design larvikite_sre
source $::env(FLOW_DIR)/larvikite_sre/settings.tcl

foreach lef [concat $::env(LEF_FILES) $::env(LANE_LEF)] {
    read_lef $lef
}

# Libraries of the stage's corners, slow alone unless the stage names others; each corner
# takes the lane's view of that corner
if {![info exists corners]} { set corners {slow} }
proc corner_libraries {corner} {
    set cells [dict get {slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS} $corner]
    set lane [dict get {slow LANE_SLOW_LIB fast LANE_FAST_LIB typical LANE_TYPICAL_LIB} $corner]
    return [concat $::env($cells) $::env(MACRO_SLOW_LIBS) $::env($lane)]
}
if {[llength $corners] == 1} {
    foreach lib [corner_libraries [lindex $corners 0]] {
        read_liberty $lib
    }
} else {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libraries $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
foreach hooks {PNR_HOOKS TOP_PNR_HOOKS} {
    if {[info exists ::env($hooks)]} {
        source $::env($hooks)
    }
}

proc read_constraints {} {
    read_sdc_strict $::env(SDC_FUNC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# Signals route up to M7. The lanes block M1 to M6, so over a lane only M7 is free.
proc set_top_layers {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Sizes in microns from the database
proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The lanes, u_lane0 to u_lane7, in index order
proc lane_instances {} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::lane_master} { lappend names [$inst getName] }
    }
    if {[llength $names] != $::lane_count} { error "setup: [llength $names] lanes, $::lane_count planned" }
    return [lmap name [lsort -dictionary $names] { $block findInst $name }]
}

# Track pattern {origin step} in database units of a layer, across its preferred direction
proc track_pattern {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { error "setup: no tracks on $layer_name" }
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    return [list $origin $step]
}

# Lane clock pins against the top's registers: arrival at each lane's clk pin (latest
# over the loaded corners), and each corner's latency range with and without the lanes'
# own tree delay from their views
proc report_lane_clocks {name} {
    set file $::env(RESULTS)/$name.lanes.rpt
    set channel [open $file w]
    foreach scene [sta::scenes] {
        puts $channel [format "%s: mean arrival at the top's clk registers %.1f ps" [$scene name] [mean_clock_arrival clk [$scene name]]]
    }
    foreach lane [lane_instances] {
        set pin [get_pins [$lane getName]/$::lane_clock_pin]
        puts $channel [format "%s/%s arrival %.1f ps" [$lane getName] $::lane_clock_pin [get_property $pin arrival_max_rise]]
    }
    close $channel
    foreach scene [sta::scenes] {
        report_clock_latency -clocks clk -scenes [$scene name] >> $file
        report_clock_latency -clocks clk -scenes [$scene name] -include_internal_latency >> $file
    }
    puts "$name: lane clocks in $file"
}

# Cells that repair or the tree put inside a region join it. A region keeps every other
# cell out, so legalizing would push them to its edge, where buffers of the region's own
# nets piled up along the egress region's west face and overflowed global routing.
proc adopt_region_cells {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        foreach entry $boxes {
            lassign $entry region xl yl xh yh
            if {$x >= $xl && $x < $xh && $y >= $yl && $y < $yh} {
                $region addInst $inst
                incr adopted
                break
            }
        }
    }
    puts "regions: $adopted cells joined the region they stand in"
}
