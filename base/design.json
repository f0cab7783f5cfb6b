{
  "top": "adare_wpc",
  "files": [
    "base/rtl/adare_pkg.sv",
    "base/rtl/adare_sync.sv",
    "base/rtl/adare_reset_sync.sv",
    "base/rtl/adare_clock_gate.sv",
    "base/rtl/adare_clock_test_mux.sv",
    "base/rtl/adare_clock_mux.sv",
    "base/rtl/adare_clock_ctrl.sv",
    "base/rtl/adare_bridge_requester.sv",
    "base/rtl/adare_bridge_target.sv",
    "base/rtl/adare_bridge_events.sv",
    "base/rtl/adare_regs.sv",
    "base/rtl/adare_write_path.sv",
    "base/rtl/adare_acc_ram.sv",
    "base/rtl/adare_res_ram.sv",
    "base/rtl/adare_acc_bank.sv",
    "base/rtl/adare_capture.sv",
    "base/rtl/adare_broadcast.sv",
    "base/rtl/adare_results.sv",
    "base/rtl/adare_regressor.sv",
    "base/rtl/adare_lane.sv",
    "base/rtl/adare_wpc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "sys_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ch_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "sys_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ch_rst_n", "active": "low"}],
  "bench": {
    "top": "adare_wpc_tb",
    "files": ["tb/adare_model.sv", "tb/adare_wpc_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=regs",
      "+test=write_path",
      "+test=capture",
      "+test=compute",
      "+test=workload",
      "+test=resets",
      "+test=clocks",
      "+test=collide",
      "+test=scan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/adare_model.sv",
  "macros": ["fakeregfile_128x64", "fakeram_256x64", "adare_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/adare_wpc.mk", "sdc": ["constraints/adare_wpc_compute.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
