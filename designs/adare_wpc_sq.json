{
  "top": "adare_wpc",
  "files": [
    "rtl/adare_pkg.sv",
    "rtl/adare_sync.sv",
    "rtl/adare_reset_sync.sv",
    "rtl/adare_clock_gate.sv",
    "rtl/adare_clock_test_mux.sv",
    "rtl/adare_clock_mux.sv",
    "rtl/adare_clock_ctrl.sv",
    "rtl/adare_bridge_requester.sv",
    "rtl/adare_bridge_target.sv",
    "rtl/adare_bridge_events.sv",
    "rtl/adare_revision_tie.sv",
    "rtl/adare_regs.sv",
    "rtl/adare_write_path.sv",
    "rtl/adare_acc_ram.sv",
    "rtl/adare_res_ram.sv",
    "rtl/adare_acc_bank.sv",
    "rtl/adare_capture.sv",
    "rtl/adare_broadcast.sv",
    "rtl/adare_results.sv",
    "rtl/adare_regressor.sv",
    "rtl/adare_lane.sv",
    "rtl/adare_wpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sys_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ch_clk",
      "period_ns": 1.176,
      "target_ns": 0.941
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "sys_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ch_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "adare_workload_tb",
    "files": [
      "tb/adare_model.sv",
      "tb/adare_wpc_tb.sv",
      "tb/adare_workload_tb.sv"
    ],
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
      "+test=scan",
      "+test=switched"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/adare_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "adare_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/adare_wpc_sq.mk",
    "sdc": [
      "constraints/adare_wpc_compute.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
