# Top: technology, libraries, the lane's views and settings shared by every stage
set platform $::env(PLATFORM_DIR)
set design larvikite_sre
source $::env(FLOW_DIR)/larvikite_sre/settings.tcl

foreach lef [concat $::env(LEF_FILES) $::env(LANE_LEF)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS) $::env(LANE_SLOW_LIB)] {
    read_liberty $lib
}

source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/checks.tcl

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
