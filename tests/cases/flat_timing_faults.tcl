# Clock of u_lane5 arrives 150 ps late at the lane's first buffers, as if the top's tree
# had been balanced to a lane view with less insertion delay than the routed lane
set driver [get_pins -of_objects [get_nets -of_objects [get_pins u_lane5/clk]] -filter "direction == output"]
set loads [get_pins -of_objects [get_nets u_lane5/clk] -filter "direction == input"]
if {[llength $driver] != 1 || [llength $loads] == 0} { error "flat_timing_faults: no clock net into u_lane5" }
foreach load $loads {
    set_assigned_delay -net -from $driver -to $load 150
}
