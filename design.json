{
  "top": "ambiguity_solver",
  "files": [
    "rtl/as_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/sync_2ff.sv",
    "rtl/config_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/small_fifo.sv",
    "rtl/egress_merge.sv",
    "rtl/frame_timer.sv",
    "rtl/sram_256x34.sv",
    "rtl/hit_store.sv",
    "rtl/skid_buffer.sv",
    "rtl/ingress_steer.sv",
    "rtl/reset_sync.sv",
    "rtl/bucket_queue.sv",
    "rtl/sram_256x128.sv",
    "rtl/candidate_store.sv",
    "rtl/engine_control.sv",
    "rtl/fit_accumulate.sv",
    "rtl/fit_projection.sv",
    "rtl/leading_one.sv",
    "rtl/reciprocal.sv",
    "rtl/fit_solver.sv",
    "rtl/sram_256x64.sv",
    "rtl/fit_store.sv",
    "rtl/loop_tracker.sv",
    "rtl/scorer.sv",
    "rtl/term_unit.sv",
    "rtl/sector_engine.sv",
    "rtl/ambiguity_solver.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ambiguity_solver_tb",
    "files": ["tb/ambiguity_solver_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=sharing",
      "+test=backpressure +seed=2",
      "+test=malformed",
      "+test=reset_hits",
      "+test=reset_cands",
      "+test=reset_resolve",
      "+test=apb_reset",
      "+test=commit_straddle",
      "+test=workload",
      "+test=trailer_hold",
      "+test=snapshot_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/solver_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_decisions_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
