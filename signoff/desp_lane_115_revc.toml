# Despread lane of the 115 MHz grade, revision C: spare groups as an ECO on the 115 MHz grade's lane
include = ["signoff/desp_lane_115.limits.toml", "signoff/revc/desp_lane_115_revc.frozen.toml"]
design = "designs/desp_lane_115.json"

# Revision C changes no function of the lane, so its synthesis stays the
# reference
[files]
synth = "build/flow_lane_115/synth/desp_lane.v"
def = "build/flow_lane_115/final_revc/desp_lane.def"
gds = "build/flow_lane_115/final_revc/desp_lane.gds"

# Updated kit: the technology LEF with the new layer capacitance, and the
# new extraction rules at every corner, all derived under build/kit
[platform]
lef = ["build/kit/sky130_fd_sc_hd.tlef", "$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"]

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rcx = "build/kit/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rcx = "build/kit/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rcx = "build/kit/rules.openrcx.sky130A.min.calibre"

# The frozen table against the base stands in the included file, written
# from the ECO's change list

[[mode]]
name = "func"
sdc = ["constraints/desp_lane_115.sdc"]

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
