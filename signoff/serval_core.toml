# Serval-CSW core partition
include = "signoff/serval_core.limits.toml"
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

# Partition budgets, derived from the chip's in doc/budgets.rst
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
