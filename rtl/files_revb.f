// Markab-DESP sources of revision B in compile order, paths from the
// project root. rtl/revb/desp_ahb.sv replaces the AHB slave of releases 1.0
// and 1.1.

// Wrappers
rtl/sram_512x32.sv
rtl/sram_256x32.sv
rtl/clock_gate.sv
rtl/sync_bit.sv
rtl/sync_reset.sv

// Fabric side and crossings
rtl/revb/desp_ahb.sv
rtl/desp_regs.sv
rtl/desp_cdc.sv

// Ingest and frame buffer
rtl/desp_ingest.sv
rtl/desp_frame_bank.sv
rtl/desp_frame_rxbar.sv
rtl/desp_frame_lane.sv
rtl/desp_frame.sv

// FFT engine and code generator
rtl/desp_code.sv
rtl/desp_fft_twiddle.sv
rtl/desp_fft_butterfly.sv
rtl/desp_fft_control.sv
rtl/desp_fft.sv

// Detect, table and passes
rtl/desp_peak.sv
rtl/desp_users.sv
rtl/desp_sched.sv
rtl/desp_seq.sv

// Lane
rtl/desp_lane_trig.sv
rtl/desp_lane_mult.sv
rtl/desp_lane_cordic.sv
rtl/desp_lane_despread.sv
rtl/desp_lane_loop.sv
rtl/desp_lane_store.sv
rtl/desp_lane_regen.sv
rtl/desp_lane.sv

// Output
rtl/desp_out_fifo.sv
rtl/desp_out.sv

// Top
rtl/markab_desp.sv
