# Serval-CSW core partition
include = ["signoff/serval_core.limits.toml", "signoff/coverage.toml"]
design = "designs/serval_core.json"
patience = 4

[files]
synth = "build/core/synth/serval_core.synth.v"
odb = "build/core/final.odb"
gds = "build/core/final.gds"

# Pad views at the kit's corners, for the chip top that the bench tests the partition in
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/serval_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/serval_core.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

# Partition budgets, derived from the chip's in the plan's section on port budgets
[[timing.port]]
name = ["rx_*"]
modes = ["func", "shift"]
input_ns = [1.75, 13.41]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["tx_*"]
modes = ["func", "shift"]
output_ns = [1.21, 11.98]
load_ff = 90.0

[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func"]
input_ns = [-0.25, 45.41]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["shift"]
input_ns = [1.75, 13.41]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [1.30, 49.12]
load_ff = 80.0

[[timing.port]]
name = ["spi_miso"]
modes = ["shift"]
output_ns = [1.30, 12.12]
load_ff = 80.0

[[timing.port]]
name = ["spi_miso_en"]
modes = ["func"]
output_ns = [0.85, 49.12]
load_ff = 80.0

[[timing.port]]
name = ["spi_miso_en"]
modes = ["shift"]
output_ns = [0.85, 12.12]
load_ff = 80.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 90.0

# Scan chains stitched in the layout, compared in the functional mode
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "Scan flip-flops replace the plain ones after the floorplan and are stitched by location after global placement; the tx_data scan multiplexers select the chains only with test_mode high."

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_regs.u_select_sync.stage1_q"]
reason = "The core arms the SPI port only after a two-stage synchronizer has seen chip select high."

[[crossing]]
scheme = "synchroniser"
from = ["g_rx[*].u_fifo.read_pointer_q", "g_rx[*].u_fifo.write_pointer_q", "g_tx[*].u_fifo.read_pointer_q", "g_tx[*].u_fifo.write_pointer_q", "g_rx[*].u_port.runt_toggle_q", "line_hold", "u_regs.acknowledge_q", "u_resets.line_held_q", "u_resets.port_q", "u_resets.switch_q", "u_spi.request_q"]
reason = "Gray-coded FIFO pointers, the ingress ports' runt toggles, the line hold and its answer, the switching reset and the line ports' reset levels, and the SPI request and acknowledge toggles each pass a two-stage synchronizer. Each FIFO side is reset from its own domain only, by a level that holds the other side's reset after such a synchronizer."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_resets.u_core_reset_sync.*", "u_resets.u_line_reset_sync.*"]
reason = "rst_n asserts the core and line domains asynchronously and is released through a reset synchronizer in each."

[[crossing]]
scheme = "other"
from = ["rst_n", "u_regs.armed_q"]
to = ["u_spi.*"]
reason = "spi_sclk runs only inside a frame, so the SPI logic has no synchronizer. Its reset is rst_n with the core's arm bit and chip select, and arm rises once after the core has seen chip select high; every release comes at least half an SCLK period before the frame's first edge."

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data_q"]
to = ["u_spi.data_q"]
reason = "Read data is held in the core until the acknowledge toggle, synchronized into spi_sclk, lets the frame load it."

[[crossing]]
scheme = "qualified"
from = ["u_spi.write_q", "u_spi.held_data_q", "u_spi.held_address_q"]
to = ["u_regs.command_write_q", "u_regs.command_data_q", "u_regs.command_address_q"]
reason = "The SPI command is held in spi_sclk registers until the request toggle, synchronized into core_clk, lets the core capture it."

[[crossing]]
scheme = "qualified"
from = ["g_tx[*].u_fifo.g_row[*].row_q", "g_rx[*].u_fifo.g_row[*].row_q"]
reason = "FIFO words are read only from rows that the synchronized write pointer shows written."
