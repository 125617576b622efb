# larvikite_sre, scan shift (times in ps, loads in fF)

# Clocks
set period 10000
set reg_period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup [expr {ceil(0.03 * $period)}] [get_clocks clk]
set_clock_uncertainty -setup [expr {ceil(0.03 * $reg_period)}] [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# Shift: scan enable on, every clock gate transparent, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Every port at 40% of its clock's shift period. Chain 23 holds the register port's
# reg_clk flops, so its scan pins are timed on reg_clk, as in function.
set core_chains {}
for {set chain 0} {$chain < 23} {incr chain} { lappend core_chains $chain }
set core_scan_inputs [lmap chain $core_chains { string cat "scan_in\[$chain\]" }]
set core_scan_outputs [lmap chain $core_chains { string cat "scan_out\[$chain\]" }]
set core_inputs [get_ports [concat {nbr_in_valid* nbr_in_data* nbr_in_side* loc_in_valid* loc_in_data* loc_in_side* egr_grant* scan_en test_mode} $core_scan_inputs]]
set core_outputs [get_ports [concat {nbr_in_ready* nbr_credit_* loc_in_ready* egr_valid* egr_data* egr_side* egr_lane*} $core_scan_outputs]]
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[23]}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[23]}]
set_input_delay {*}$clock_at -max [expr {0.40 * $period}] $core_inputs
set_input_delay {*}$clock_at -min 0 $core_inputs
set_output_delay {*}$clock_at -max [expr {0.40 * $period}] $core_outputs
set_output_delay {*}$clock_at -min 0 $core_outputs
set_input_delay {*}$reg_clock_at -max [expr {0.40 * $reg_period}] $reg_inputs
set_input_delay {*}$reg_clock_at -min 0 $reg_inputs
set_output_delay {*}$reg_clock_at -max [expr {0.40 * $reg_period}] $reg_outputs
set_output_delay {*}$reg_clock_at -min 0 $reg_outputs

# Resets
# As in function, each reset takes its clock's budget, and its paths onto the synchronizer
# and the handshake outputs that it forces low are held to one shift period from pin to
# pin, with the input delay and the output's budget added, since the timer counts them.
# In shift the synchronizers are bypassed, so the reset's other paths are timed from its
# input delay like any data pin.
set_input_delay {*}$clock_at -max [expr {0.40 * $period}] [get_ports rst_n]
set_input_delay {*}$clock_at -min 0 [get_ports rst_n]
set_input_delay {*}$reg_clock_at -max [expr {0.40 * $reg_period}] [get_ports reg_rst_n]
set_input_delay {*}$reg_clock_at -min 0 [get_ports reg_rst_n]

set core_sync_pins [get_pins {u_core_reset_sync.u_stage1/SETN u_core_reset_sync.u_stage2/RESETN}]
set core_reset_outputs [get_ports {nbr_in_ready* loc_in_ready* nbr_credit_valid* egr_valid*}]
# Core reset onto its synchronizer, one period from the pin
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $core_sync_pins [expr {1.40 * $period}]
# Core reset forcing the handshake outputs low, one period from pin to pin
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_outputs [expr {1.80 * $period}]
# Core reset assertion, launched by no clock edge
set_false_path -hold -from [get_ports rst_n] -to [concat $core_sync_pins $core_reset_outputs]

set reg_sync_pins [get_pins {u_reg_reset_sync.u_stage1/SETN u_reg_reset_sync.u_stage2/RESETN}]
# Register port reset onto its synchronizer, one period from the pin
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] -to $reg_sync_pins [expr {1.40 * $reg_period}]
# Register port reset forcing reg_ack low, one period from pin to pin
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_ports reg_ack] [expr {1.80 * $reg_period}]
# Register port reset assertion, launched by no clock edge
set_false_path -hold -from [get_ports reg_rst_n] -to [concat $reg_sync_pins [get_ports reg_ack]]

# Register port crossing
# As in function: synchronized request and acknowledge, held fields. Each way is bounded
# by one shift cycle and needs no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $period
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $period
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
