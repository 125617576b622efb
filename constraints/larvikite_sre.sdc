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

# Test pins, north edge, at 40% of the cycle
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$clock_at -max [expr {ceil(0.40 * $period)}] $test_inputs
set_input_delay {*}$clock_at -min 0 $test_inputs
set_output_delay {*}$clock_at -max [expr {ceil(0.40 * $period)}] [get_ports scan_out*]
set_output_delay {*}$clock_at -min 0 [get_ports scan_out*]

# Resets
# Both resets assert asynchronously: into their synchronizers' set and clear pins, and
# straight onto the handshake outputs, which fall as soon as the pin does. They get no
# input delay; each path is bounded by one cycle of its clock, less the output's budget,
# and takes no hold check, since no clock edge launches it.
set core_reset_ends [concat [get_pins {u_core_reset_sync.u_stage1/SETN u_core_reset_sync.u_stage2/RESETN}] \
    [get_ports {nbr_in_ready* loc_in_ready* nbr_credit_valid* egr_valid*}]]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_ends $period
set_false_path -hold -from [get_ports rst_n] -to $core_reset_ends
set reg_reset_ends [concat [get_pins {u_reg_reset_sync.u_stage1/SETN u_reg_reset_sync.u_stage2/RESETN}] \
    [get_ports reg_ack]]
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] -to $reg_reset_ends $reg_period
set_false_path -hold -from [get_ports reg_rst_n] -to $reg_reset_ends

# Register port crossing
# The request and acknowledge cross through two-flop synchronizers, and the held access
# fields and read data are stable for two cycles of the reading clock before they are
# taken. Each way is bounded by one core cycle and needs no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $period
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $period
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
