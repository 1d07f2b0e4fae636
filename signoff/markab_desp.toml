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

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.acc_cack", "u_cdc.acc_hreq", "u_cdc.cfg_creq", "u_cdc.cfg_hack", "u_cdc.cmd_toggle", "u_cdc.irq_creq", "u_cdc.irq_hack"]
reason = "request, acknowledge and toggle bits, each into a two-stage sync_bit"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_core.rst_n_out", "u_fabric_rst_fabric.rst_n_out"]
reason = "each domain's synchronized reset, brought into the other domain by a second sync_reset"
modes = ["func"]

[[crossing]]
scheme = "qualified"
from = ["u_cdc.acc_hwrite", "u_cdc.acc_hwdata", "u_cdc.acc_haddr"]
to = ["u_cdc.tbl_write", "u_cdc.tbl_wdata", "u_cdc.acc_caddr"]
reason = "table access held by the fabric side until the core drops its request; loaded when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.acc_crdata"]
to = ["u_cdc.h_rdata"]
reason = "read data held by the core until the fabric drops its request; loaded when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cfg_hold"]
reason = "configuration holding register, loaded on the request and held until the core drops it; the shadow loads when the synchronized acknowledge rises"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite NONSEQ and SEQ transfers are served alike, so only htrans[1] is decoded"
