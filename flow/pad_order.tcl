# Pad order of the package

# List each edge in pin order, counterclockwise from pin 1 at the top of the west edge
proc port_pads {port prefix} {
  set base [expr {4 * $port}]
  return [list "${prefix}_data\[[expr {$base + 3}]\]" "${prefix}_data\[[expr {$base + 2}]\]" \
              "${prefix}_data\[[expr {$base + 1}]\]" "${prefix}_data\[$base\]"]
}

set pad_order(west) [concat \
  [port_pads 0 rx] [port_pads 1 rx] VDD VSS rx_sync IOVDD IOVSS [port_pads 2 rx] [port_pads 3 rx]]

set pad_order(south) [concat \
  [port_pads 4 tx] [port_pads 5 tx] test_mode scan_en VDD VSS line_clk core_clk IOVDD IOVSS rst_n \
  [port_pads 6 tx] [port_pads 7 tx]]

set pad_order(east) [concat \
  [port_pads 0 tx] [port_pads 1 tx] VDD VSS tx_sync IOVDD IOVSS [port_pads 2 tx] [port_pads 3 tx]]

set pad_order(north) [concat \
  [port_pads 4 rx] [port_pads 5 rx] spi_sclk spi_cs_n VDD VSS spi_mosi spi_miso IOVDD IOVSS irq \
  [port_pads 6 rx] [port_pads 7 rx]]
