`verilator_config
// Waivers for the lint run of the whole top over rtl/files.f, with -Wall

// Scan chains are stitched in the layout, so the RTL reads no scan input
// and leaves the lanes' scan outputs open
lint_off -rule UNUSEDSIGNAL -file "*rtl/markab_desp.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/markab_desp.sv" -match "*'lane_scan_out'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/desp_lane.sv" -match "*'scan_en'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/desp_lane.sv" -match "*'scan_in'*"

// Outputs that no unit needs
lint_off -rule UNUSEDSIGNAL -file "*rtl/markab_desp.sv" -match "*'fft_busy'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/desp_fft.sv" -match "*'index'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/desp_lane_despread.sv" -match "*'index'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/desp_lane_despread.sv" -match "*'done'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/desp_lane_regen.sv" -match "*'index'*"

// Port 0 of every memory only writes
lint_off -rule UNUSEDSIGNAL -file "*rtl/sram_*.sv" -match "*'macro_dout0'*"

// Fields that a unit does not read from a wider word
lint_off -rule UNUSEDSIGNAL -file "*rtl/desp_peak.sv" -match "*'tbl_rd_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/desp_sched.sv" -match "*'tbl_rd_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/desp_regs.sv" -match "*'reg_wdata'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/desp_regs.sv" -match "*'cmd_slot'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/desp_cdc.sv" -match "*'h_cfg_live'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/desp_ahb.sv" -match "*'htrans'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/desp_fft_control.sv" -match "*'element_b'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/desp_fft_control.sv" -match "*'sample'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/desp_lane.sv" -match "*'cancel_wrap'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/desp_lane_despread.sv" -match "*'rot_*'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/desp_lane_despread.sv" -match "*'catch_rot_*'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/desp_lane_regen.sv" -match "*'rotated_*'*"

// The behavioural macros of the unit tests share one file
lint_off -rule DECLFILENAME -file "*tests/unit/core/macro_models.sv"
