{
  "top": "desp_lane",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/desp_code.sv",
    "rtl/desp_lane.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 9.52, "target_ns": 9.52}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "markab_desp_tb",
    "files": ["tb/markab_desp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/lane.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {"config": "flow/lane/config.mk", "sdc": ["constraints/desp_lane.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
