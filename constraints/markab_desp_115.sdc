# Markab-DESP top, functional mode, 115 MHz grade

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 8.70 [get_ports core_clk]
set_clock_uncertainty -setup 0.285 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Crossings between core_clk and hclk
# The two clocks are asynchronous. Every path between them goes through a
# synchronizer or a held handshake register, so we bound it by one core period
# and drop the hold check, which has no meaning between unrelated clocks.
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Mode
# Functional mode holds the scan enable and test mode low. The scan input's
# own setup and hold checks stay on, so chain hold paths are repaired too.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
set_load 0.010 [get_ports {s_axis_tready scan_out[*]}]
set_load 0.030 [get_ports m_axis_*]
set_load 0.015 [get_ports {hreadyout hresp hrdata[*] irq}]

# West: samples from the front end
set core_ref [at_mean_arrival core_clk]
set west_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_ref -max 3.8 $west_in
set_input_delay {*}$core_ref -min 0.0 $west_in
set_output_delay {*}$core_ref -max 3.8 [get_ports s_axis_tready]
set_output_delay {*}$core_ref -min 0.0 [get_ports s_axis_tready]

# East: symbols and reports to the decoder
set east_in [get_ports {m_axis_sym_tready m_axis_rpt_tready}]
set east_out [get_ports {m_axis_sym_tdata[*] m_axis_sym_tvalid m_axis_sym_tlast m_axis_rpt_tdata[*] m_axis_rpt_tvalid m_axis_rpt_tlast}]
set_input_delay {*}$core_ref -max 4.3 $east_in
set_input_delay {*}$core_ref -min 0.0 $east_in
set_output_delay {*}$core_ref -max 4.3 $east_out
set_output_delay {*}$core_ref -min 0.0 $east_out

# North: AHB-Lite, and the interrupt on the south edge
set fabric_ref [at_mean_arrival hclk]
set ahb_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$fabric_ref -max 10.0 $ahb_in
set_input_delay {*}$fabric_ref -min 0.0 $ahb_in
set_output_delay {*}$fabric_ref -max 10.0 $ahb_out
set_output_delay {*}$fabric_ref -min 0.0 $ahb_out

# South: core reset and scan ports, half a core period
# Chain 15 runs in the hclk domain, so its ports count from hclk.
set south_core [get_ports {core_rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set south_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_ref -max 4.35 $south_core
set_input_delay {*}$core_ref -min 0.0 $south_core
set_output_delay {*}$core_ref -max 4.35 $south_core_out
set_output_delay {*}$core_ref -min 0.0 $south_core_out
set_input_delay {*}$fabric_ref -max 10.0 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_ref -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_ref -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_ref -min 0.0 [get_ports {scan_out[15]}]
