# sre_lane, functional mode (times in ps, loads in fF)

# Core clock
set period 889
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {ceil(0.03 * $period)}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# Drivers and loads at the lane edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the lane's registers. Every lane
# port has its one register on one side of the edge: inputs leave the lane half the
# cycle, outputs must be at the pin by 40% of it.
source /opt/signoff/sdc.tcl
set clock_at [at_mean_arrival clk]
set input_max [expr {0.50 * $period}]
set output_max [expr {0.60 * $period}]

# Neighbor ingress and credit return
set_input_delay {*}$clock_at -max $input_max [get_ports {nbr_in_valid nbr_in_data* nbr_in_side*}]
set_input_delay {*}$clock_at -min 0 [get_ports {nbr_in_valid nbr_in_data* nbr_in_side*}]
set_output_delay {*}$clock_at -max $output_max [get_ports nbr_credit_*]
set_output_delay {*}$clock_at -min 0 [get_ports nbr_credit_*]

# Local ingress
set_input_delay {*}$clock_at -max $input_max [get_ports {loc_in_valid loc_in_data* loc_in_side*}]
set_input_delay {*}$clock_at -min 0 [get_ports {loc_in_valid loc_in_data* loc_in_side*}]
set_output_delay {*}$clock_at -max $output_max [get_ports loc_in_credit]
set_output_delay {*}$clock_at -min 0 [get_ports loc_in_credit]

# Result flits toward the egress
set_output_delay {*}$clock_at -max $output_max [get_ports {out_valid out_data* out_side*}]
set_output_delay {*}$clock_at -min 0 [get_ports {out_valid out_data* out_side*}]
set_input_delay {*}$clock_at -max $input_max [get_ports out_credit]
set_input_delay {*}$clock_at -min 0 [get_ports out_credit]

# Register access, status push and power status
set_input_delay {*}$clock_at -max $input_max [get_ports csr_wr_*]
set_input_delay {*}$clock_at -min 0 [get_ports csr_wr_*]
set_output_delay {*}$clock_at -max $output_max [get_ports {csr_st_* pwr_busy}]
set_output_delay {*}$clock_at -min 0 [get_ports {csr_st_* pwr_busy}]

# Reset, already synchronized in the top
set_input_delay {*}$clock_at -max $input_max [get_ports rst_n]
set_input_delay {*}$clock_at -min 0 [get_ports rst_n]

# Test
set_input_delay {*}$clock_at -max $input_max [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$clock_at -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$clock_at -max $output_max [get_ports scan_out*]
set_output_delay {*}$clock_at -min 0 [get_ports scan_out*]
