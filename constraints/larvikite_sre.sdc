# larvikite_sre, functional mode (times in ps, loads in fF)

# Clocks
set period 889
set reg_period 4000
create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup [expr {ceil(0.03 * $period)}] [get_clocks clk]
set_clock_uncertainty -setup [expr {ceil(0.03 * $reg_period)}] [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# Scan shift off, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM view is typical only, so its arcs take a 10% derate in place of 5%, and its
# setup and hold times grow by 10% on both sides.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x256]

# Drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clock_at [at_mean_arrival clk]
set reg_clock_at [at_mean_arrival reg_clk]

# Neighbor ingress and credit return, west edge
set nbr_inputs [get_ports {nbr_in_valid* nbr_in_data* nbr_in_side*}]
set nbr_outputs [get_ports {nbr_in_ready* nbr_credit_*}]
set_input_delay {*}$clock_at -max 400 $nbr_inputs
set_input_delay {*}$clock_at -min 0 $nbr_inputs
set_output_delay {*}$clock_at -max 400 $nbr_outputs
set_output_delay {*}$clock_at -min 0 $nbr_outputs

# Local ingress, south edge
set loc_inputs [get_ports {loc_in_valid* loc_in_data* loc_in_side*}]
set_input_delay {*}$clock_at -max 355 $loc_inputs
set_input_delay {*}$clock_at -min 0 $loc_inputs
set_output_delay {*}$clock_at -max 355 [get_ports loc_in_ready*]
set_output_delay {*}$clock_at -min 0 [get_ports loc_in_ready*]

# Switch egress, east edge: the grant and the flit share 65% of the cycle
set_input_delay {*}$clock_at -max 320 [get_ports egr_grant*]
set_input_delay {*}$clock_at -min 0 [get_ports egr_grant*]
set egr_outputs [get_ports {egr_valid* egr_data* egr_side* egr_lane*}]
set_output_delay {*}$clock_at -max 260 $egr_outputs
set_output_delay {*}$clock_at -min 0 $egr_outputs

# Register port, north edge, on reg_clk
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg_clock_at -max 2000 $reg_inputs
set_input_delay {*}$reg_clock_at -min 0 $reg_inputs
set_output_delay {*}$reg_clock_at -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_clock_at -min 0 [get_ports {reg_ack reg_rdata*}]

# Test pins, north edge, at 40% of the cycle of the chain's clock; chain 23 holds the
# register port's reg_clk flops
set core_chains {}
for {set chain 0} {$chain < 23} {incr chain} { lappend core_chains $chain }
set test_inputs [get_ports [concat scan_en test_mode [lmap chain $core_chains { string cat "scan_in\[$chain\]" }]]]
set test_outputs [get_ports [lmap chain $core_chains { string cat "scan_out\[$chain\]" }]]
set_input_delay {*}$clock_at -max [expr {ceil(0.40 * $period)}] $test_inputs
set_input_delay {*}$clock_at -min 0 $test_inputs
set_output_delay {*}$clock_at -max [expr {ceil(0.40 * $period)}] $test_outputs
set_output_delay {*}$clock_at -min 0 $test_outputs
set_input_delay {*}$reg_clock_at -max [expr {ceil(0.40 * $reg_period)}] [get_ports {scan_in[23]}]
set_input_delay {*}$reg_clock_at -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$reg_clock_at -max [expr {ceil(0.40 * $reg_period)}] [get_ports {scan_out[23]}]
set_output_delay {*}$reg_clock_at -min 0 [get_ports {scan_out[23]}]

# Resets
# Each reset pin takes its clock's port budget, like the data pins beside it. Its
# assertion is asynchronous: it sets and clears its synchronizer at once, and reaches the
# handshake outputs through one gate each, from the north pin to every edge of the die.
# The interface specification asks for those outputs low as soon as the reset falls. We
# hold each such path to one period of its clock from pin to pin, so an output is low at
# its pin before the second edge after the fall, the first at which the stages behind it
# are in reset (the synchronizer asserts at once, each region's copy register takes it at
# the next edge and the stages at the one after). The timer counts the reset's input delay
# and the output's budget into the path, so the bound adds both to the period. No clock
# edge launches an assertion, so none of these paths takes a hold check.
set reset_in [expr {ceil(0.40 * $period)}]

# With the tree built, each reset's input delay counts from the mean clock arrival and
# the bound below ignores clock latency, so the bound takes that mean in too (the latest
# of the loaded corners where there are several).
proc latest_mean_arrival {clock} {
    if {![catch {mean_clock_arrival $clock} mean]} { return $mean }
    set latest 0.0
    foreach scene [sta::scenes] {
        set latest [expr {max($latest, [mean_clock_arrival $clock [$scene name]])}]
    }
    return $latest
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set reset_latency [latest_mean_arrival clk]
set reg_reset_latency [latest_mean_arrival reg_clk]
set_input_delay {*}$clock_at -max $reset_in [get_ports rst_n]
set_input_delay {*}$clock_at -min 0 [get_ports rst_n]
set_input_delay {*}$reg_clock_at -max 2000 [get_ports reg_rst_n]
set_input_delay {*}$reg_clock_at -min 0 [get_ports reg_rst_n]

set core_sync_pins [get_pins {u_core_reset_sync.u_stage1/SETN u_core_reset_sync.u_stage2/RESETN}]
set core_reset_ends [concat $core_sync_pins [get_ports {nbr_in_ready* nbr_credit_valid* loc_in_ready* egr_valid*}]]
# Core reset onto its synchronizer, one period from the pin
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $core_sync_pins [expr {$period + $reset_in + $reset_latency}]
# Core reset forcing the west handshake outputs low, one period from pin to pin
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {nbr_in_ready* nbr_credit_valid*}] \
    [expr {$period + $reset_in + 400 + $reset_latency}]
# Core reset forcing loc_in_ready low, one period from pin to pin
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_ports loc_in_ready*] [expr {$period + $reset_in + 355 + $reset_latency}]
# Core reset forcing egr_valid low, one period from pin to pin
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_ports egr_valid*] [expr {$period + $reset_in + 260 + $reset_latency}]
# Core reset assertion, launched by no clock edge
set_false_path -hold -from [get_ports rst_n] -to $core_reset_ends

set reg_sync_pins [get_pins {u_reg_reset_sync.u_stage1/SETN u_reg_reset_sync.u_stage2/RESETN}]
# Register port reset onto its synchronizer, one period from the pin
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] -to $reg_sync_pins [expr {$reg_period + 2000 + $reg_reset_latency}]
# Register port reset forcing reg_ack low, one period from pin to pin
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_ports reg_ack] [expr {$reg_period + 2000 + 2000 + $reg_reset_latency}]
# Register port reset assertion, launched by no clock edge
set_false_path -hold -from [get_ports reg_rst_n] -to [concat $reg_sync_pins [get_ports reg_ack]]

# Register port crossing
# The request and acknowledge cross through two-flop synchronizers, and the held access
# fields and read data are stable for two cycles of the reading clock before they are
# taken. Each way is bounded by one core cycle and needs no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $period
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $period
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
