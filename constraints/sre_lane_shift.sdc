# sre_lane, scan shift (times in ps, loads in fF)

# Shift clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {ceil(0.03 * $period)}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift: scan enable on, every clock gate transparent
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

# Drivers and loads at the lane edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port at 40% of the shift period, from the mean clock arrival
source /opt/signoff/sdc.tcl
set clock_at [at_mean_arrival clk]
set port_max [expr {0.40 * $period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$clock_at -max $port_max $inputs
set_input_delay {*}$clock_at -min 0 $inputs
set_output_delay {*}$clock_at -max $port_max [all_outputs]
set_output_delay {*}$clock_at -min 0 [all_outputs]
