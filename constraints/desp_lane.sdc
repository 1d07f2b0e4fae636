# Despread lane, functional timing (scan_en and test_mode left free for the flow)

source /opt/signoff/sdc.tcl

# Clock
create_clock -name core_clk -period 9.52 [get_ports core_clk]
set_clock_uncertainty -setup 0.285 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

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
