# Markab-DESP top level, revision D: the stop rule at the west port and the
# core's reset copy of lock_threshold as a functional ECO on the 105 MHz revision B top
include = ["signoff/markab_desp.limits.toml", "signoff/revd/markab_desp_revd.frozen.toml"]
design = "designs/markab_desp_revd.json"
patience = 3

# The fixed RTL's synthesis is the reference for equivalence
[files]
synth = "build/flow_top/revd/synth/markab_desp.v"
def = "build/flow_top/final_revd/markab_desp.def"
gds = "build/flow_top/final_revd/markab_desp.gds"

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

# The frozen table against the 105 MHz revision B top stands in the included
# file, written from the ECO's change list

[[mode]]
name = "func"
sdc = ["constraints/markab_desp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/markab_desp_shift.sdc"]

# The layout reads copies of the SRAM LEFs in which each input pin has the
# gate area of a small cell, so the antenna check sees the nets into them.
# Timing and power read a copy of the kit's typical Liberty view without its
# internal and leakage power (make sram-power-views), so that each SRAM
# counts with its macro_mw alone. Its timing groups are the kit's. The copy
# holds addr0, addr1 and wmask0 to 0.5 ns of slew, the views' own limit for
# their other inputs, in place of 0.04 ns, which no cell of the kit drives
# over a placed wire. Their setup and hold tables end at 0.04 ns and are
# flat, so timing at these pins is an estimate.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_models.sv"]
lef = "build/flow_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "build/power/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/sram_models.sv"]
lef = "build/flow_top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = "build/power/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"


[[macro]]
name = "desp_lane"
lef = "build/flow_lane/views/desp_lane.lef"
gds = "build/flow_lane/final_eco/desp_lane.gds"
lib = { slow = "build/flow_lane/views_eco/desp_lane_slow.lib", typical = "build/flow_lane/views_eco/desp_lane_typical.lib", fast = "build/flow_lane/views_eco/desp_lane_fast.lib" }
report = "build/signoff/desp_lane_eco/report.json"

[[inserted]]
hold = { scan_en = 0, "desp_lane/scan_in[0]" = 0, "desp_lane/scan_in[1]" = 0, "desp_lane/scan_in[2]" = 0, "desp_lane/scan_in[3]" = 0, "desp_lane/scan_in[4]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the stitch feeds each lane chain from a top flop where the RTL feeds it from a scan_in port, which in func mode no lane flop reads"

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
