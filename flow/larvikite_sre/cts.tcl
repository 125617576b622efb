# Top clock tree, then setup and hold repair at the slow and fast corners
set corners {slow fast}
source $::env(FLOW_DIR)/larvikite_sre/setup.tcl
load_stage 3_place
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_top_layers
set block [ord::get_db_block]

# Regions end with placement
# The tree's buffers join no region, and legalizing kept them out of every region: leaf
# buffers of the egress registers stood up to 90 um from their sinks, with 150 ps of
# slew at the registers. Placed cells stay where they are; new ones go where they serve.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Scan enable
# It reaches every scan flop and clock gate of the top. Where placement left a buffer of
# the port with more loads than the bound, repair gets that bound as a fanout limit.
proc scan_enable_fanout {port} {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]]
    set port_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]]
    set loads [llength [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]] -filter "direction == input"]]
    return [list $port_loads $loads]
}
lassign [scan_enable_fanout $scan_enable] port_loads buffer_loads
puts "scan enable: port drives $port_loads pins, its buffer $buffer_loads"
if {$port_loads != 1 || $buffer_loads > $scan_enable_fanout} {
    set_max_fanout $scan_enable_fanout [current_design]
    repair_design
    lassign [scan_enable_fanout $scan_enable] port_loads buffer_loads
    puts "scan enable after repair: port drives $port_loads pins, its buffer $buffer_loads"
    if {$port_loads != 1 || $buffer_loads > $scan_enable_fanout} {
        error "scan enable: port drives $port_loads pins, its buffer $buffer_loads"
    }
}

# Clock gates beside their registers
# Placement leaves each gate near the logic of its enable, up to 80 um from the registers
# it drives, and the one-input clock gate then drives that wire alone (200 ps of slew at
# the registers). Each gate moves to the middle of its loads, and the tree may size it.
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
    }
    if {!$loads} continue
    $inst setLocation [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}]
    incr moved
}
puts "clock gates: $moved moved to their loads"
detailed_placement
unset_dont_use $clock_gate_sizes

# Tree
# clk comes in at the north edge and reaches the band through one trunk. The lanes' clock
# pins sit behind their clock gates in u_power, and the lane views give the insertion
# delay inside each lane, which the builder counts at those pins. The top's registers are
# then balanced to the lanes' registers, not to the lane pins. reg_clk gets its own tree.
build_clock_tree $clock_buffers $clock_root_buffer $clock_max_skew
global_connect
detailed_placement

# Budgets from the tree
# With the tree built the port delays count from the registers' mean clock arrival. The
# reset bounds take that mean as a number, so the constraints are read once the clock
# wires have parasitics.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc_strict $::env(SDC_FUNC)
report_corners 4_cts_tree

# Repair at both corners
# Setup is repaired in function. A free scan enable would time its 977 um tree in one
# core cycle, which misses by 600 ps and keeps hold repair from running. Hold is then
# repaired in function and once more with the scan enable free, for the shift paths.
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports [list $scan_enable test_mode]]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports [list $scan_enable test_mode]]
detailed_placement
check_placement

# Functional timing after the tree
set_case_analysis 0 [get_ports [list $scan_enable test_mode]]
estimate_parasitics -placement
check_constraints
report_corners 4_cts
report_lane_clocks 4_cts
report_figures 4_cts

check_supplies $supply_nets
save_stage 4_cts
