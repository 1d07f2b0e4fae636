# Despread lane, functional mode, 115 MHz grade

source /opt/signoff/sdc.tcl

# Clock
create_clock -name core_clk -period 8.70 [get_ports core_clk]
set_clock_uncertainty -setup 0.285 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Mode
# Functional mode holds the scan enable and test mode low. The scan input's
# own setup and hold checks stay on, so chain hold paths are repaired too.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation, 5% early and late on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Slew limit
set_max_transition 1.5 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 [get_ports core_clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# Ports
# Every lane port is registered at the pin. The 6.0 ns on each side leaves
# the top its crossbar wires to the banks and its merge to the east strip.
set lane_ref [at_mean_arrival core_clk]
set_input_delay {*}$lane_ref -max 6.0 [all_inputs -no_clocks]
set_input_delay {*}$lane_ref -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$lane_ref -max 6.0 [all_outputs]
set_output_delay {*}$lane_ref -min 0.0 [all_outputs]
