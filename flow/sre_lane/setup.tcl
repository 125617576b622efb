# Lane: technology, libraries and settings shared by every stage
set platform $::env(PLATFORM_DIR)
set design sre_lane
source $::env(FLOW_DIR)/sre_lane/settings.tcl

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

# Libraries of the stage's corners, slow alone unless the stage names others. The SRAM
# has only its typical view, so every corner reads that one.
if {![info exists corners]} { set corners {slow} }
proc corner_libraries {corner} {
    set cells [dict get {slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS} $corner]
    return [concat $::env($cells) $::env(MACRO_SLOW_LIBS)]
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
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
