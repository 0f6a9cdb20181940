{
  "top": "rfi_engine",
  "files": [
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/ingress.sv",
    "rtl/accum_lane.sv",
    "rtl/cov_accum.sv",
    "rtl/bfp_loader.sv",
    "rtl/angle_unit.sv",
    "rtl/rotator.sv",
    "rtl/jacobi_ctrl.sv",
    "rtl/jacobi.sv",
    "rtl/projector.sv",
    "rtl/weight_proj.sv",
    "rtl/bf_port.sv",
    "rtl/egress.sv",
    "rtl/rfi_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.352, "target_ns": 7.352},
    {"port": "bf_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "bf_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rfi_engine_tb",
    "files": ["tb/rfi_engine_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/workload", "tests/cases/element"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=element",
      "+test=bf_stop",
      "+test=reset +seed=1 +verilator+rand+reset+2",
      "+test=reset +seed=2 +recover=0 +verilator+rand+reset+2",
      "+test=length",
      "+test=weights",
      "+test=stream"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rfi_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_update_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
