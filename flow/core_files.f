# Core partition sources
rtl/serval_async_fifo.sv
rtl/serval_bank.sv
rtl/serval_cell_timer.sv
rtl/serval_clock_gate.sv
rtl/serval_core.sv
rtl/serval_egress_port.sv
rtl/serval_egress_rotator.sv
rtl/serval_header_unit.sv
rtl/serval_ingress_port.sv
rtl/serval_ingress_rotator.sv
rtl/serval_line_timer.sv
rtl/serval_queue_eligibility.sv
rtl/serval_queue_events.sv
rtl/serval_queue_ingress.sv
rtl/serval_queue_manager.sv
rtl/serval_queue_table_access.sv
rtl/serval_regs.sv
rtl/serval_reset_ctrl.sv
rtl/serval_reset_sync.sv
rtl/serval_scan_mux.sv
rtl/serval_spi.sv
rtl/serval_sram_1024x16.sv
rtl/serval_sram_1024x32.sv
rtl/serval_sram_1024x64.sv
rtl/serval_sram_256x32.sv
rtl/serval_sram_256x48.sv
rtl/serval_sync.sv
