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
    "files": ["tb/markab_desp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/top.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8", "desp_lane"],
  "platform": "sky130hd",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/markab_desp.sdc"]},
  "goal": {"figure": "bench_max_fft_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
