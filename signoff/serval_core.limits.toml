# Serval-CSW core partition: the specification's limits for the main partition
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # twice the planned 31,000

[limits]
ir_drop_pct = 2.0                  # 3% per rail in total, 2% inside the core partition

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5, only Metal5 over the SRAMs
top_supply_layer = "TopMetal1"     # the chip joins the partition's TopMetal1 grid from TopMetal2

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

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.50]

# Boundary budgets count from the clock at the partition's own clock pins, as the chip's do at its pads
[[timing.port]]
name = ["rx_*", "tx_*", "spi_*"]
modes = ["func", "shift"]
against = "pin"

# Partition outline fixed at RTL freeze: 2,776.80 x 2,782.08 um at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 7725280
