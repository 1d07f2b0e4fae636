{
  "top": "markab_desp",
  "files": [
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_reset.sv",
    "rtl/markab_desp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 9.52, "target_ns": 9.52},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "markab_desp_tb",
    "files": ["tb/markab_desp_tb_pkg.sv", "tb/markab_desp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=cases +case=hypothesis_replace,alternating_data,late_tap",
      "+test=cases +case=wrap_frequency,wrap_loop_error,half_chip,slow_carrier",
      "+test=core_reset +case=wrap_loop_error",
      "+test=fabric_reset +case=wrap_loop_error",
      "+test=reset_min +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_command,reset_table",
      "+test=reset_config +case=workload",
      "+test=backpressure +case=tready_backpressure +stall_after=134 +stall_gap=121 +stall_low=1200",
      "+test=double_drop +case=phase_edges",
      "+test=framing,reset_min +seed=5",
      "+test=ahb +case=wrap_loop_error"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/top.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8", "desp_lane"],
  "platform": "sky130hd",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/markab_desp.sdc"]},
  "goal": {"figure": "bench_max_fft_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
