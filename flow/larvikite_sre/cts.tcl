# Top clock tree, then setup and hold repair at the slow and fast corners
set corners {slow fast}
source $::env(FLOW_DIR)/larvikite_sre/setup.tcl
load_stage 3_place
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_top_layers
set block [ord::get_db_block]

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

# Tree
# clk comes in at the north edge and reaches the band through one trunk. The lanes' clock
# pins sit behind their clock gates in u_power, and the lane views give the insertion
# delay inside each lane, which the builder counts at those pins. The top's registers are
# then balanced to the lanes' registers, not to the lane pins. reg_clk gets its own tree.
build_clock_tree $clock_buffers $clock_root_buffer $clock_max_skew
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
unset_case_analysis [get_ports [list $scan_enable test_mode]]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
