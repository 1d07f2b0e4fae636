# Markab-DESP top level
include = "signoff/markab_desp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow_top/synth/markab_desp.v"
def = "build/flow_top/final/markab_desp.def"
gds = "build/flow_top/final/markab_desp.gds"

[[mode]]
name = "func"
sdc = ["constraints/markab_desp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/markab_desp_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_models.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/sram_models.sv"]

[[macro]]
name = "desp_lane"
lef = "build/flow_lane/views/desp_lane.lef"
gds = "build/flow_lane/final/desp_lane.gds"
lib = { slow = "build/flow_lane/views/desp_lane_slow.lib", typical = "build/flow_lane/views/desp_lane_typical.lib", fast = "build/flow_lane/views/desp_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
reason = "asynchronous reset inputs, each synchronized in both domains"
modes = ["func"]
