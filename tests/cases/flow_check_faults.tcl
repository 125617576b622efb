# Each stop check of the flow on a placed lane damaged in its own way; every one must fail
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] {
    read_liberty $lib
}
source $::env(FLOW_DIR)/lib/checks.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set caught 0

# A constraint that names nothing
set bad_sdc [file join [file dirname $::env(DB)] bad_constraint.sdc]
set channel [open $bad_sdc w]
puts $channel "create_clock -name clk -period 889 \[get_ports clk\]"
puts $channel "set_input_delay -clock clk 100 \[get_ports no_such_port*\]"
close $channel
if {[catch {read_sdc_strict $bad_sdc} message]} { incr caught; puts "caught: $message" }

# An unconstrained endpoint: the clock alone, no port delays
if {[catch {check_constraints} message]} { incr caught; puts "caught: $message" }

# An SRAM moved onto another
set srams [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
[lindex $srams 1] setPlacementStatus PLACED
[lindex $srams 1] setLocation {*}[[lindex $srams 0] getLocation]
if {[catch {check_macros} message]} { incr caught; puts "caught: $message" }

# A supply pin left open
foreach iterm [[lindex $srams 2] getITerms] {
    if {[$iterm getSigType] eq "POWER"} { $iterm disconnect; break }
}
if {[catch {check_supplies {VDD VSS}} message]} { incr caught; puts "caught: $message" }

puts "flow checks: $caught of 4 failed on their damaged input"
if {$caught != 4} { exit 1 }
