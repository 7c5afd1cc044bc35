# Serval-CSW chip
include = ["signoff/serval_chip.limits.toml", "signoff/coverage.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/chip/synth/serval_chip.synth.v"
odb = "build/chip/final.odb"
gds = "build/chip/final.gds"

# Pad views at the kit's corners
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
sdc = ["constraints/serval_chip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/serval_chip.shift.sdc"]

# SPI pads while shifting, at the strobes of the line ports, as the core partition's shift budgets assume
[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["shift"]
input_ns = [2.0, 13.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["spi_miso"]
modes = ["shift"]
output_ns = [0.0, 8.0]
load_ff = 6000.0

# Output pads facing the board
[[timing.macro_pin]]
name = ["g_tx_data*.u_pad/pad", "u_pad_tx_sync/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "The board's 6 pF load is above the max_capacitance of sg13g2_IOPadOut16mA and sg13g2_IOPadTriOut16mA at the slow and typical corners (2.1 to 2.2 pF and 4.2 pF), while their delay tables reach 15 pF, so each outside pad pin is held to its tables' range."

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

# Core partition, hardened, with its abstract and one timing view per corner
[[macro]]
name = "serval_core"
lef = "build/core/abstract/serval_core.lef"
gds = "build/core/final.gds"
lib = { slow_1p08V_125C = "build/core/abstract/serval_core_slow.lib", typ_1p20V_25C = "build/core/abstract/serval_core_typ.lib", fast_1p32V_m40C = "build/core/abstract/serval_core_fast.lib" }

# Asynchronous inputs into the core partition, whose own crossings check proves the schemes inside it
[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.spi_cs_n"]
reason = "Chip select reaches core_clk only through the partition's two-stage synchronizer (u_regs.u_select_sync)."

[[crossing]]
scheme = "other"
from = ["rx_data"]
to = ["u_core.rx_data"]
reason = "rx_data is line_clk data and, in shift mode only, the scan input of chains of every clock; the functional mode bounds the scan-in paths to the other clocks, whose flip-flops capture SCD only while scan_en is high."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.rst_n"]
reason = "rst_n asserts every domain of the partition asynchronously and is released through a reset synchronizer in each (the SPI logic is released before its first SCLK edge), as the partition's crossings check shows."

