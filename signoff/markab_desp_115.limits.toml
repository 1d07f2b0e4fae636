# Markab-DESP top level, 115 MHz grade, from its specification
kind = "block"
kit = "sky130hd"

# The top level's own logic is about 22,000 cells with three lanes, as the
# first synthesis gave it; this is a ceiling of twice that, since synthesis
# settings alone move the count by half
cells = 44000

[limits]
# 3% per rail over both levels: 2% in the top's grid, 1% inside each lane
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
# Each SRAM is taken as 4 mW when active; the macros have no characterized power
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0 }

[timing]
# Crossings and asynchronous inputs: one core period
max_delay_ns = 8.70

# Core clock, 115 MHz grade
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.285]

# Fabric clock, asynchronous to the core
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = ["core_clk", "hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Clock ports
[[timing.port]]
name = ["core_clk", "hclk"]
driver = "sky130_fd_sc_hd__clkbuf_4"

# Scan shift: every port, against the 40 ns test clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

# West: samples from the front end
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

# East: symbols and reports to the decoder, across a channel
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30.0

# North: AHB-Lite on the fabric clock, and the interrupt on the south edge
[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15.0

# South: scan ports and the core reset in functional mode
[[timing.port]]
name = ["scan_*", "test_mode", "core_rst_n"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_max_fft_cycles"
max = 5400

[[goal]]
figure = "bench_max_lane_pass_cycles"
max = 8192

[[goal]]
figure = "bench_max_writeback_cycles"
max = 6

[[goal]]
figure = "bench_max_writeback_spread"
max = 0

[[goal]]
figure = "bench_max_symbol_latency_cycles"
max = 8

# The outline of the 105 MHz grade, fixed at its RTL freeze (4,689.7 x
# 2,369.1 um), so that this grade drops into the same place on the chip
[[goal]]
figure = "die_area_um2"
max = 11111000
