# Lane: technology, libraries and settings shared by every stage
set platform $::env(PLATFORM_DIR)
set design sre_lane
source $::env(FLOW_DIR)/sre_lane/settings.tcl

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] {
    read_liberty $lib
}

source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
