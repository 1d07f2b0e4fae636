{
  "top": "desp_lane",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/desp_code.sv",
    "rtl/desp_lane_trig.sv",
    "rtl/desp_lane_mult.sv",
    "rtl/desp_lane_cordic.sv",
    "rtl/desp_lane_despread.sv",
    "rtl/desp_lane_loop.sv",
    "rtl/desp_lane_store.sv",
    "rtl/desp_lane_regen.sv",
    "rtl/desp_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.52,
      "target_ns": 9.52
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "markab_desp_tb",
    "files": [
      "rtl/sram_512x32.sv",
      "rtl/sram_256x32.sv",
      "rtl/sync_bit.sv",
      "rtl/sync_reset.sv",
      "rtl/desp_ahb.sv",
      "rtl/desp_regs.sv",
      "rtl/desp_cdc.sv",
      "rtl/desp_ingest.sv",
      "rtl/desp_frame_bank.sv",
      "rtl/desp_frame_rxbar.sv",
      "rtl/desp_frame_lane.sv",
      "rtl/desp_frame.sv",
      "rtl/desp_fft_twiddle.sv",
      "rtl/desp_fft_butterfly.sv",
      "rtl/desp_fft_control.sv",
      "rtl/desp_fft.sv",
      "rtl/desp_peak.sv",
      "rtl/desp_users.sv",
      "rtl/desp_sched.sv",
      "rtl/desp_seq.sv",
      "rtl/desp_out_fifo.sv",
      "rtl/desp_out.sv",
      "rtl/markab_desp.sv",
      "tb/markab_desp_tb_pkg.sv",
      "tb/markab_desp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/lane.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/desp_lane.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
