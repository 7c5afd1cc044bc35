# Serval-CSW chip: the specification's limits for the top level (pad ring and core partition)
kind = "block"
kit = "ihp-sg13g2"
cells = 200                        # pads and the core partition; twice the planned 100

[limits]
ir_drop_pct = 1.0                  # 3% per rail in total, 1% from the pads to the core partition's pins

# The chip's ports are the bond pads, whose openings are TopMetal2. Signal wires at the chip stay on
# Metal1 to Metal5, which the partition's limit and the chip's own routing check hold.
[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true                     # fill is part of the delivered GDS

# Functional clocks, mutually asynchronous, each from its own pad
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["line_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.00]

# Scan shift at 20 MHz on every clock pad
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.50]

# Line ports, also the scan data pads in shift mode; board timing of the earlier part
[[timing.port]]
name = ["rx_*"]
modes = ["func", "shift"]
input_ns = [2.0, 13.0]
driver = "sg13g2_buf_8"
against = "pin"

[[timing.port]]
name = ["tx_*"]
modes = ["func", "shift"]
output_ns = [0.0, 8.0]
load_ff = 6000.0
against = "pin"

# Control interface
[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func"]
input_ns = [0.0, 45.0]
driver = "sg13g2_buf_8"
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 45.0]
load_ff = 6000.0
against = "pin"

# Every other pad: the same board driver and load
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"
load_ff = 6000.0

# Eight cells in and eight out every 240 core cycles
[[goal]]
figure = "bench_cell_cycles"
max = 240

# Die fixed at RTL freeze: 3,529 x 3,535 um, the pad ring around the core partition's outline
[[goal]]
figure = "die_area_um2"
max = 12475015
