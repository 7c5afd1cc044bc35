# Chip, functional mode

source [file join [file dirname [info script]] serval_chip.common.sdc]

# Clocks
create_clock -name core_clk -period 10.0 [required get_ports core_clk]
create_clock -name line_clk -period 20.0 [required get_ports line_clk]
create_clock -name spi_sclk -period 100.0 [required get_ports spi_sclk]
set_clock_uncertainty -setup 0.30 [required get_clocks core_clk]
set_clock_uncertainty -setup 0.60 [required get_clocks line_clk]
set_clock_uncertainty -setup 3.00 [required get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
# Hold the functional configuration: no reset bypass, no scan mux on tx_data and no scan shift
set_case_analysis 0 [required get_ports test_mode]
# Select the functional D input of every scan flip-flop and leave clock gates to their enables
set_case_analysis 0 [required get_ports scan_en]

# core_clk interfaces
# irq is a level that software may sample at any time, so it is only bounded to one core period from its register and the pad
set_max_delay [expr {10.0 + $output_pad}] -ignore_clock_latency -to [required get_ports irq]
# The bound above replaces the hold check of the asynchronous irq output
set_false_path -hold -to [required get_ports irq]

# line_clk interfaces
set_input_delay -clock line_clk -max 13.0 [required get_ports rx_*]
set_input_delay -clock line_clk -min 2.0 [required get_ports rx_*]
set_output_delay -clock line_clk -max 8.0 [required get_ports tx_*]
set_output_delay -clock line_clk -min 0.0 [required get_ports tx_*]

# rx_data also feeds the first flip-flop of every scan chain, whose SCD captures nothing while scan_en is low, so paths to other clocks are only bounded to one core period after the input delay and the pad
set_max_delay [expr {13.0 + $input_pad + 10.0}] -ignore_clock_latency -from [required get_ports rx_data*] -to [required get_clocks core_clk spi_sclk]

# spi_sclk interfaces
set_input_delay -clock spi_sclk -max 45.0 [required get_ports spi_cs_n spi_mosi]
set_input_delay -clock spi_sclk -min 0.0 [required get_ports spi_cs_n spi_mosi]
# spi_cs_n reaches core_clk only through a synchronizer, so that path is only bounded to one core period after the input delay and the pad
set_max_delay [expr {45.0 + $input_pad + 10.0}] -ignore_clock_latency -from [required get_ports spi_cs_n] -to [required get_clocks core_clk]
# spi_miso launches on a rising edge of spi_sclk and the master samples it on the next rising edge
set_output_delay -clock spi_sclk -max 45.0 [required get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [required get_ports spi_miso]

# Asynchronous reset
# rst_n asserts every domain asynchronously and is released through a reset synchronizer in each, so it is only bounded to one core period after the pad
set_max_delay [expr {10.0 + $input_pad}] -ignore_clock_latency -from [required get_ports rst_n]
# The bound above replaces the removal checks of the asynchronous reset
set_false_path -hold -from [required get_ports rst_n]

# Clock crossings into core_clk
# Paths out of core_clk lie inside the core partition, whose timing view the chip is timed with, so
# their bounds are kept in a file of their own, which flat timing of the chip reads.
# Every path into core_clk passes a synchronizer or holds data behind one, so it is bounded to one core period
set_max_delay 10.0 -ignore_clock_latency -from [required get_clocks line_clk spi_sclk] -to [required get_clocks core_clk]
# The clocks are asynchronous, so no crossing has a hold relation
set_false_path -hold -from [required get_clocks line_clk spi_sclk] -to [required get_clocks core_clk]
