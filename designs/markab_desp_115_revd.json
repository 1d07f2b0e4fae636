{
  "top": "markab_desp",
  "files": [
    "build/eco_rtl/revd/rtl/sram_512x32.sv",
    "build/eco_rtl/revd/rtl/sram_256x32.sv",
    "build/eco_rtl/revd/rtl/clock_gate.sv",
    "build/eco_rtl/revd/rtl/sync_bit.sv",
    "build/eco_rtl/revd/rtl/sync_reset.sv",
    "build/eco_rtl/revd/rtl/desp_ahb.sv",
    "build/eco_rtl/revd/rtl/desp_regs.sv",
    "build/eco_rtl/revd/rtl/desp_cdc.sv",
    "build/eco_rtl/revd/rtl/desp_ingest.sv",
    "build/eco_rtl/revd/rtl/desp_frame_bank.sv",
    "build/eco_rtl/revd/rtl/desp_frame_rxbar.sv",
    "build/eco_rtl/revd/rtl/desp_frame_lane.sv",
    "build/eco_rtl/revd/rtl/desp_frame.sv",
    "build/eco_rtl/revd/rtl/desp_code.sv",
    "build/eco_rtl/revd/rtl/desp_fft_twiddle.sv",
    "build/eco_rtl/revd/rtl/g115/desp_fft_butterfly.sv",
    "build/eco_rtl/revd/rtl/g115/desp_fft_control.sv",
    "build/eco_rtl/revd/rtl/desp_fft.sv",
    "build/eco_rtl/revd/rtl/desp_peak.sv",
    "build/eco_rtl/revd/rtl/desp_users.sv",
    "build/eco_rtl/revd/rtl/desp_sched.sv",
    "build/eco_rtl/revd/rtl/desp_seq.sv",
    "build/eco_rtl/revd/rtl/desp_lane_trig.sv",
    "build/eco_rtl/revd/rtl/desp_lane_mult.sv",
    "build/eco_rtl/revd/rtl/desp_lane_cordic.sv",
    "build/eco_rtl/revd/rtl/desp_lane_despread.sv",
    "build/eco_rtl/revd/rtl/desp_lane_loop.sv",
    "build/eco_rtl/revd/rtl/desp_lane_store.sv",
    "build/eco_rtl/revd/rtl/desp_lane_regen.sv",
    "build/eco_rtl/revd/rtl/desp_lane.sv",
    "build/eco_rtl/revd/rtl/desp_out_fifo.sv",
    "build/eco_rtl/revd/rtl/desp_out.sv",
    "build/eco_rtl/revd/rtl/markab_desp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "markab_desp_tb",
    "files": [
      "tb/markab_desp_tb_pkg.sv",
      "tb/markab_desp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tb/cases"
    ],
    "seconds": 70,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload +period_ns=8.70",
      "+test=cases +case=hypothesis_replace,alternating_data,late_tap,wrap_theta_chip23,wrap_theta_chip24,handover_every_symbol +period_ns=8.70",
      "+test=cases +case=wrap_frequency,wrap_loop_error,half_chip,slow_carrier,wrap_offsets +period_ns=8.70",
      "+test=core_reset +case=wrap_loop_error +period_ns=8.70",
      "+test=fabric_reset,stop_rule +case=wrap_loop_error +period_ns=8.70 +stop_case=alternating_data +timeout_us=40000",
      "+test=reset_min +seed=7 +verilator+rand+reset+2 +verilator+seed+7 +period_ns=8.70",
      "+test=reset_command,reset_table,frame_count,reset_edges +period_ns=8.70",
      "+test=reset_config +case=workload +period_ns=8.70",
      "+test=backpressure +case=tready_backpressure +stall_after=70 +stall_gap=121 +stall_low=2000 +period_ns=8.70",
      "+test=double_drop +case=phase_edges +period_ns=8.70",
      "+test=framing,reset_min,report_fifo +seed=5 +case=nine_users +period_ns=8.70",
      "+test=ahb,lock_reset +case=wrap_loop_error +period_ns=8.70 +timeout_us=80000"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/top.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "desp_lane"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/top/config_115.mk",
    "sdc": [
      "constraints/markab_desp_115.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_fft_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
