{
  "top": "xic",
  "files": [
    "rtl/xic_sync.v",
    "rtl/xic_reset_sync.v",
    "rtl/xic_clock_gate.v",
    "rtl/xic_sram_256x32.v",
    "rtl/xic_sram_64x64.v",
    "rtl/xic_align.v",
    "rtl/xic_align_ctrl.v",
    "rtl/xic_lane.v",
    "rtl/xic_lms.v",
    "rtl/xic_regs.v",
    "rtl/xic_cfg_port.v",
    "rtl/xic.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.52, "target_ns": 7.52},
    {"port": "clk_cfg", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "xic_tb",
    "files": ["tb/xic_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lms",
      "+test=skew",
      "+test=overflow",
      "+test=tags",
      "+test=silent",
      "+test=enable",
      "+test=regport",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_min"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/xic_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/xic_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_symbol", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
