{
  "top": "dalby_spc",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/head_rx.sv",
    "rtl/handover_seq.sv",
    "rtl/grid_interp.sv",
    "rtl/solve_seq.sv",
    "rtl/operand_rf.sv",
    "rtl/state_bank.sv",
    "rtl/mac_lane.sv",
    "rtl/rsqrt_unit.sv",
    "rtl/force_out.sv",
    "rtl/solve_engine.sv",
    "rtl/host_if.sv",
    "rtl/csr.sv",
    "rtl/dalby_spc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.620, "target_ns": 8.620},
    {"port": "clk_host", "period_ns": 20.833, "target_ns": 20.833}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_host_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dalby_spc_tb",
    "files": ["tb/dalby_spc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=review",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_both",
      "+test=vectors +vectors=tests/cases/tracking.vec"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spc_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
