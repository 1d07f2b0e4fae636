# Despread lane, hardened once and placed LANES times at the top
include = "signoff/desp_lane.limits.toml"
design = "designs/desp_lane.json"

[files]
synth = "build/flow_lane/synth/desp_lane.v"
def = "build/flow_lane/final/desp_lane.def"
gds = "build/flow_lane/final/desp_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/desp_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/desp_lane_shift.sdc"]

# Lane port budgets, from the top's crossbar and merge wires
[[timing.port]]
name = ["core_clk"]
driver = "sky130_fd_sc_hd__clkbuf_4"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# The lane is tested where it stands, in the top's bench, which needs the
# top's SRAM models
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_models.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/sram_models.sv"]
