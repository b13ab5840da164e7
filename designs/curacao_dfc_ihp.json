{
  "top": "curacao_dfc",
  "files": [
    "rtl/dfc_pkg.sv",
    "rtl/curacao_dfc.sv",
    "rtl/dfc_desc_queue.sv",
    "rtl/dfc_feat_contrast.sv",
    "rtl/dfc_feat_hog.sv",
    "rtl/dfc_feat_moments.sv",
    "rtl/dfc_feat_shape.sv",
    "rtl/dfc_feature_vector.sv",
    "rtl/dfc_fetch.sv",
    "rtl/dfc_line_buffer.sv",
    "rtl/dfc_line_writer.sv",
    "rtl/dfc_regs.sv",
    "rtl/dfc_reset_sync.sv",
    "rtl/dfc_result.sv",
    "rtl/dfc_ring.sv",
    "rtl/dfc_sync.sv",
    "rtl/dfc_tree_engine.sv",
    "rtl/ihp/dfc_clock_gate.sv",
    "rtl/ihp/dfc_sram_lb.sv",
    "rtl/ihp/dfc_sram_tree.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "ring_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "curacao_dfc_tb",
    "files": ["tb/curacao_dfc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset +clock_gates",
      "+test=ring_reset",
      "+test=handshake",
      "+test=config",
      "+test=markers",
      "+test=backpressure",
      "+test=overwrite",
      "+test=writer_hold",
      "+test=trees",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfc_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/curacao_dfc_ihp.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
