# Top ECO on the routed database: the lanes' outline is checked against their GDS, then
# cells on the slowest paths change threshold voltage in place, which needs no new wiring
set corners {slow fast}
source $::env(FLOW_DIR)/larvikite_sre/setup.tcl
load_stage 5_2_route

set block [ord::get_db_block]

# Lane outline
# The top routes against the lane's abstract, which ends at the lane's outline, so no
# shape of the lane's GDS may lie past it. Routed layout R4 had to keep its wires clear of
# the lane's edge via stacks here; the lane's core now ends a row inside its outline.
set spill_file [open $::env(LANE_SPILL)]
set spill {}
while {[gets $spill_file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} { continue }
    lappend spill $line
}
close $spill_file
if {[llength $spill] > 0} {
    error "eco: [llength $spill] shapes of the lane's GDS lie past its outline, see $::env(LANE_SPILL)"
}
utl::report "eco: no shape of the lane's GDS lies past its outline"

# Timing on extracted wires
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set rules $platform/rcx_patterns.rules
set spef $::env(RESULTS)/5_2_route.spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
read_sdc_strict $::env(SDC_FUNC)

# Threshold swaps on the slowest paths
# Each data cell of a listed path takes its SLVT twin of the same footprint and pins. Clock
# cells keep theirs, so the tree is unchanged.
proc swap_path_cells {ends swaps} {
    set block [ord::get_db_block]
    foreach path_end $ends {
        foreach point [get_property $path_end points] {
            set name [get_full_name [get_property [get_property $point pin] instance]]
            if {$name eq "" || [dict exists $swaps $name]} { continue }
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { continue }
            set master [$inst getMaster]
            if {[string match ICG* [$master getName]] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base vt]} { continue }
            set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
            if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} { continue }
            dict set swaps $name [list [$master getName] [$twin getName]]
        }
    }
    return $swaps
}

# Timing across the hierarchy reads port paths up to 7 ps worse than the top alone does,
# since the lanes' registers move the mean clock arrival that the port budgets count from
# (R4: -0.3 ps flat on egr_grant[1] where the top alone read +9.5). Paths with less than
# eco_setup_margin of setup slack at SS are therefore listed.
set eco_setup_margin 12
set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $eco_setup_margin]
set swaps [swap_path_cells $ends [dict create]]
utl::report "eco: [dict size $swaps] cells on [llength $ends] paths under $eco_setup_margin ps of setup slack"

# The test outputs' paths run from the lanes' last chain flops to the north edge, the
# longest nets of the top. On R5 the sign-off's extraction read them up to 17 ps slower
# than the flow's (scan_out[0] +15.6 ps here, -1.1 ps on the sign-off's parasitics), and
# timing across the hierarchy missed on scan_out[6] by 1.3 ps, so every one is listed.
set test_ends [find_timing_paths -path_delay max -to [get_ports scan_out*] -group_path_count 24 -endpoint_path_count 1]
set before [dict size $swaps]
set swaps [swap_path_cells $test_ends $swaps]
utl::report "eco: [expr {[dict size $swaps] - $before}] more cells on [llength $test_ends] paths into the test outputs"

dict for {name cells} $swaps {
    lassign $cells old new
    set inst [$block findInst $name]
    if {![$inst swapMaster [[ord::get_db] findMaster $new]]} { error "eco: $name could not take $new" }
    utl::report "eco: $name $old -> $new"
}
utl::report "eco: [dict size $swaps] cells to SLVT"

# Slew on the scan enable's tree
# Under case analysis the timer gives the constant scan enable's nets no slew, so no stage
# repairs them, where the sign-off checks every pin (R13: 327.7 ps at load_slew68272/A, a
# 156 um net on M6 from a BUFx2, against the library's 320). With the case analysis off,
# the driver of each pin within eco_slew_margin of the limit at SS takes its SLVT twin.
set eco_slew_margin 30
unset_case_analysis [get_ports [list $scan_enable test_mode]]
set_max_transition [expr {320 - $eco_slew_margin}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -corner slow
set slew_report [sta::redirect_string_end]
set drivers [dict create]
foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} { continue }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} { continue }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [get_property $driver instance]] $pin_name
    }
}
set slew_swaps 0
dict for {name pin_name} $drivers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base vt]} { continue }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} { continue }
    if {![$inst swapMaster $twin]} { error "eco: $name could not take [$twin getName]" }
    utl::report "eco: $name [$master getName] -> [$twin getName] for the slew at $pin_name"
    incr slew_swaps
}
utl::report "eco: [dict size $drivers] drivers of pins within $eco_slew_margin ps of the slew limit, $slew_swaps to SLVT"
set_max_transition 320 [current_design]
set_case_analysis 0 [get_ports [list $scan_enable test_mode]]

# Timing again on the same wires
extract_parasitics -ext_model_file $rules
set spef $::env(RESULTS)/5_3_eco.spef
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
read_sdc_strict $::env(SDC_FUNC)
report_corners 5_3_eco
save_stage 5_3_eco
