rtl/qsic_pkg.sv
rtl/qsic_reset_sync.sv
rtl/qsic_sram_256x32.sv
rtl/qsic_span_divider.sv
rtl/qsic_ctx_banks.sv
rtl/qsic_save_queue.sv
rtl/qsic_ctx_announce.sv
rtl/qsic_ctx_mgr.sv
rtl/qsic_regs.sv
rtl/qsic_async_reset_sync.sv
rtl/qsic_axi_slave.sv
+incdir+tests/unit/reset_split
tests/unit/reset_split/plan_bank_model.sv
