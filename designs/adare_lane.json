{
  "top": "adare_lane",
  "files": ["rtl/adare_pkg.sv", "rtl/adare_regressor.sv", "rtl/adare_lane.sv"],
  "inc": [],
  "clocks": [{"port": "eng_clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "eng_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "adare_lane_tb",
    "files": ["tb/adare_lane_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=dipulse +seed=1",
      "+test=derivative +seed=2",
      "+test=extreme +seed=3",
      "+test=mixed +seed=4",
      "+test=mixed +seed=5",
      "+test=reset +seed=6",
      "+test=reset +seed=7",
      "+test=workload +seed=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/adare_lane_tb.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/adare_lane.mk", "sdc": ["constraints/adare_lane_compute.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
