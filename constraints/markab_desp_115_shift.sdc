# Markab-DESP top, scan shift at 25 MHz, 115 MHz grade

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk hclk}]

# Mode
# Scan shift holds the scan enable and test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Crossings
# No chain crosses between the clocks. The functional crossings keep the same
# bound as in functional mode, and have no hold check.
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# On-chip variation, 5% early and late on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, which stands for every corner, so
# their own delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# Slew limit
# The SRAM views ask 0.04 ns at their address and mask pins, which no cell
# can drive. We hold every pin, those included, to the cells' own 1.5 ns.
set_max_transition 1.5 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 [get_ports {core_clk hclk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# Every port at half the test clock
set core_ref [at_mean_arrival core_clk]
set fabric_ref [at_mean_arrival hclk]
set core_in [get_ports {core_rst_n s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_sym_tready m_axis_rpt_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports {s_axis_tready m_axis_sym_tdata[*] m_axis_sym_tvalid m_axis_sym_tlast m_axis_rpt_tdata[*] m_axis_rpt_tvalid m_axis_rpt_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set fabric_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[15]}]
set fabric_out [get_ports {hreadyout hresp hrdata[*] irq scan_out[15]}]
set_input_delay {*}$core_ref -max 20.0 $core_in
set_input_delay {*}$core_ref -min 0.0 $core_in
set_output_delay {*}$core_ref -max 20.0 $core_out
set_output_delay {*}$core_ref -min 0.0 $core_out
set_input_delay {*}$fabric_ref -max 20.0 $fabric_in
set_input_delay {*}$fabric_ref -min 0.0 $fabric_in
set_output_delay {*}$fabric_ref -max 20.0 $fabric_out
set_output_delay {*}$fabric_ref -min 0.0 $fabric_out
