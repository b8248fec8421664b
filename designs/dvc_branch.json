{
  "top": "dvc_branch",
  "files": [
    "rtl/common/dvc_sram_512x64.sv",
    "rtl/common/dvc_clock_gate.sv",
    "rtl/common/dvc_sync.sv",
    "rtl/branch/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "dvc_tb",
    "files": [
      "rtl/common/dvc_clock_buffer.sv",
      "rtl/common/dvc_clock_mux.sv",
      "rtl/common/dvc_reset_sync.sv",
      "rtl/top/*.sv",
      "tb/dvc_tb.sv"
    ],
    "instance": "dut.u_branch0",
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=acquire_odd",
      "+test=acquire_even",
      "+test=missing_bins",
      "+test=frames_apart",
      "+test=backpressure",
      "+test=disable",
      "+test=core_reset",
      "+test=clear_power_up +sram_fill=7",
      "+test=mbist",
      "+test=lock_loss",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dvc_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/dvc_branch/setup.tcl", "sdc": ["constraints/dvc_branch/flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["ETSI EN 300 401, clause 14.3.2"]}
}
