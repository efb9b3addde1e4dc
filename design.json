{
  "top": "rawc",
  "files": [
    "rtl/rawc_sync.sv",
    "rtl/rawc_clock_gate.sv",
    "rtl/rawc_sram_1p.sv",
    "rtl/rawc_sram_2p.sv",
    "rtl/rawc_pixel_in.sv",
    "rtl/rawc_row_buffer.sv",
    "rtl/rawc_predict.sv",
    "rtl/rawc_entropy.sv",
    "rtl/rawc_rate_control.sv",
    "rtl/rawc_packer.sv",
    "rtl/rawc_rate_buffer.sv",
    "rtl/rawc_mbist_collar.sv",
    "rtl/rawc_slice.sv",
    "rtl/rawc_config.sv",
    "rtl/rawc_status.sv",
    "rtl/rawc_mbist.sv",
    "rtl/rawc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_pix", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "clk_link", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_pix_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_link_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rawc_tb",
    "files": ["tb/rawc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=budgets",
      "+test=flatnoise",
      "+test=resets",
      "+test=resetsweep",
      "+test=hold",
      "+test=config",
      "+test=bist",
      "+test=rows",
      "+test=rowrules",
      "+test=longidle"
    ]
  },
  "spec": "doc/index.rst",
  "model": "model/rawc_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "pixels_per_cycle", "claimed": 8.0},
  "lineage": {"kind": "own", "documents": []}
}
