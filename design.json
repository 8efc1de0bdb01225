{
  "top": "mtb",
  "files": [
    "rtl/mtb_sync.sv",
    "rtl/mtb_reset_sync.sv",
    "rtl/mtb_clock_gate.sv",
    "rtl/mtb_sram_2p_512x16.sv",
    "rtl/mtb_sram_1p_256x16.sv",
    "rtl/mtb_sram_1p_512x64.sv",
    "rtl/mtb_sram_2p_256x16.sv",
    "rtl/mtb_stripe_buffer.sv",
    "rtl/mtb_row_tree.sv",
    "rtl/mtb_merge.sv",
    "rtl/mtb_retire.sv",
    "rtl/mtb_lane.sv",
    "rtl/mtb_distributor.sv",
    "rtl/mtb_seam.sv",
    "rtl/mtb_record_stage.sv",
    "rtl/mtb_formatter.sv",
    "rtl/mtb_config_sync.sv",
    "rtl/mtb_ring.sv",
    "rtl/mtb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.163, "target_ns": 8.163},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mtb_tb",
    "files": ["tb/mtb_tb_pkg.sv", "tb/mtb_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=ring",
      "+test=roi",
      "+test=random",
      "+test=backpressure",
      "+test=resets",
      "+test=shapes",
      "+test=overflow",
      "+test=seams",
      "+test=frames",
      "+test=short",
      "+test=workload",
      "+test=commit_in_reset,flat_rows"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mtb_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pixels_per_clock", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Data flow architectures dedicated to image processing using mathematical morphology"]}
}
