{
  "top": "qsic",
  "files": [
    "rtl/qsic_pkg.sv",
    "rtl/qsic_corr_tables_pkg.sv",
    "rtl/qsic_reset_sync.sv",
    "rtl/qsic_async_reset_sync.sv",
    "rtl/qsic_axi_slave.sv",
    "rtl/qsic_sync2.sv",
    "rtl/qsic_bist_ctrl.sv",
    "rtl/qsic_cmp_in.sv",
    "rtl/qsic_combiner.sv",
    "rtl/qsic_corr_mixer.sv",
    "rtl/qsic_corr_channel.sv",
    "rtl/qsic_corr_divider.sv",
    "rtl/qsic_corr_rotate.sv",
    "rtl/qsic_corr_vector.sv",
    "rtl/qsic_corr_estimator.sv",
    "rtl/qsic_correlator.sv",
    "rtl/qsic_ctx_announce.sv",
    "rtl/qsic_sram_256x32.sv",
    "rtl/qsic_ctx_banks.sv",
    "rtl/qsic_save_queue.sv",
    "rtl/qsic_span_divider.sv",
    "rtl/qsic_ctx_mgr.sv",
    "rtl/qsic_delay_line.sv",
    "rtl/qsic_iso_clamp.sv",
    "rtl/qsic_sincos_table.sv",
    "rtl/qsic_carrier_nco.sv",
    "rtl/qsic_carrier_rotate.sv",
    "rtl/qsic_clk_gate.sv",
    "rtl/qsic_complex_gain.sv",
    "rtl/qsic_lane_context.sv",
    "rtl/qsic_lms.sv",
    "rtl/qsic_rrc_table.sv",
    "rtl/qsic_rrc_interp.sv",
    "rtl/qsic_symbol_fetch.sv",
    "rtl/qsic_lane.sv",
    "rtl/qsic_mbist.sv",
    "rtl/qsic_lane_group.sv",
    "rtl/qsic_regs.sv",
    "rtl/qsic_sym_router.sv",
    "rtl/qsic_tap.sv",
    "rtl/qsic.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.451, "target_ns": 6.451},
    {"port": "axi_clk", "period_ns": 12.902, "target_ns": 12.902},
    {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "qsic_tb",
    "files": ["tb/qsic_tb_pkg.sv", "tb/qsic_tb_tap.sv", "tb/qsic_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=turnaround",
      "+test=resets",
      "+test=reset_min",
      "+test=slots",
      "+test=plan",
      "+test=overbook",
      "+test=region",
      "+test=doppler",
      "+test=axi +sram_start=80000000",
      "+test=bist",
      "+test=window"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qsic_model",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "qsic_lane_group"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings_qsic.tcl", "sdc": ["constraints/qsic_flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
