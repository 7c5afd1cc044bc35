# Serval-CSW coverage exclusions, shared by both levels

[[coverage.exclude]]
module = "serval_queue_manager"
text = ["if (in_read_valid_q[q][1]) begin"]
reason = "A port takes its next copy only after it has issued all eight chunks of the one before, one per rotator slot over at least 14 cycles, and copy_done follows a last issue by four cycles, so a take and a done never meet while two copies are in read."

[[coverage.exclude]]
module = "serval_queue_table_access"
text = ["default: captured = 32'h0000_0000;"]
reason = "The register decoder issues only the table selects 0 to 3 (connection, queue, descriptor and link tables)."

[[coverage.exclude]]
module = "serval_reset_ctrl"
text = ["assign switch_rst_n = test_mode ? rst_n : switch_q;", "assign line_port_rst_n = test_mode ? rst_n : port_q;", "assign ingress_line_rst_n = test_mode ? rst_n : switch_line;", "assign egress_core_rst_n = test_mode ? rst_n : egress_core_q;"]
reason = "test_mode is held low in operation, and its arm only hands rst_n to the flops for scan. The scan shift simulation on the netlist exercises it."

[[coverage.exclude]]
module = "serval_reset_sync"
text = ["assign rst_n_out = test_mode ? rst_n : stage2_q;"]
reason = "test_mode is held low in operation, and its arm only hands rst_n to the flops for scan. The scan shift simulation on the netlist exercises it."

[[coverage.exclude]]
module = "serval_spi"
text = ["frame_rst_n = test_mode ? rst_n : (rst_n & (spi_enable ^ spi_cs_n));"]
reason = "test_mode is held low in operation, and its arm only hands rst_n to the flops for scan. The scan shift simulation on the netlist exercises it."

[[coverage.exclude]]
module = "serval_spi"
text = ["data_q <= (answered_q || (issued_q && acknowledge_sync)) ? spi_read_data : 32'd0;"]
reason = "A read is requested at edge 16 and loaded at edge 24. At 10 MHz or less, with 100 ns between frames, the previous handshake has closed by edge 16 and the core answers a table read within about 400 ns, so the zero arm needs an SCLK faster than the interface allows."
