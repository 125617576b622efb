# Lane clock tree, then setup and hold repair at the slow and fast corners
set corners {slow fast}
source $::env(FLOW_DIR)/sre_lane/setup.tcl
load_stage 3_place
read_sdc_strict $::env(SDC_FUNC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Scan enable
# It reaches every scan flop and clock gate, so placement must have given it a tree.
set scan_enable_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports $scan_enable]] -filter "direction == input"]]
set scan_enable_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports $scan_enable]] -filter "direction == input"]]
set scan_enable_fanout [llength [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $scan_enable_driver -filter "direction == output"]] -filter "direction == input"]]
if {$scan_enable_loads != 1 || $scan_enable_fanout > 64} {
    error "scan enable: port drives $scan_enable_loads pins, its buffer $scan_enable_fanout"
}

# SRAM clock pins off the clock
# The tree builder would put the SRAMs on a macro tree of their own and clock them well
# before the registers that write them. They come back on the register tree below.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm $sram_clock_pin]
    lappend srams [list $inst [$pin getNet]]
    $pin disconnect
}

# Tree
build_clock_tree $clock_buffers $clock_root_buffer $clock_max_skew

# SRAMs on the register tree
# Each SRAM gets a tree buffer of its own beside its clock pin, fed from the input of the
# nearest leaf buffer of the ungated tree. It then sees its edge with the clock gates,
# one gate delay (about 40 ps at the slow corner) ahead of the gated registers, which
# leaves room for the 50 ps of hold at its pins.
set dbu [$block getDbUnitsPerMicron]
set ungated {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            lappend ungated $inst
            lappend next [[$inst findITerm Y] getNet]
        }
    }
    set nets $next
}
set leaves {}
foreach inst $ungated {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend leaves $inst
            break
        }
    }
}
if {![llength $leaves]} { error "clock tree: no ungated buffer drives registers or clock gates" }
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach entry $srams {
    lassign $entry sram old_net
    set pin [$sram findITerm $sram_clock_pin]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set sram_box [$sram getBBox]
    set gap [expr {round(($keepout_x + 0.5) * $dbu)}]
    if {$pin_x < ([$sram_box xMin] + [$sram_box xMax]) / 2} {
        set x [expr {[$sram_box xMin] - $gap - [$buffer_master getWidth]}]
    } else {
        set x [expr {[$sram_box xMax] + $gap}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %s on %s, from %s at %.1f um" [$sram getName] [$net getName] [$nearest getName] [expr {$best / double($dbu)}]]
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} { odb::dbNet_destroy $old_net }
    incr index
}
global_connect
detailed_placement

# Budgets from the tree
# With the tree built the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners 4_cts_tree

# Repair at both corners
# The scan enable is left free so that shift paths get hold repair too.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Functional timing after the tree
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
check_constraints
report_corners 4_cts
report_figures 4_cts

check_supplies $supply_nets
save_stage 4_cts
