# Core partition, scan shift mode

source [file join [file dirname [info script]] serval_core.common.sdc]

# Clocks
# The tester pulses every clock pad from one 20 MHz timing, so the three clocks are timed together
create_clock -name core_clk -period 50.0 [required get_ports core_clk]
create_clock -name line_clk -period 50.0 [required get_ports line_clk]
create_clock -name spi_sclk -period 50.0 [required get_ports spi_sclk]
set_clock_uncertainty -setup 1.50 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
# Bypass the reset synchronizers and put the scan chains on tx_data
set_case_analysis 1 [required get_ports test_mode]
# Shift through the scan inputs of every flip-flop with every clock gate open
set_case_analysis 1 [required get_ports scan_en]

# core_clk interfaces
# irq is a level that software may sample at any time, so it is only bounded to 10 ns from its register, as in the functional mode
set_max_delay 10.0 -ignore_clock_latency -to [required get_ports irq]
# The bound above replaces the hold check of the asynchronous irq output
set_false_path -hold -to [required get_ports irq]

# line_clk interfaces, with the scan inputs on rx_data and the scan outputs on tx_data
set_input_delay -clock line_clk -max $strobe_input_max [required get_ports rx_*]
set_input_delay -clock line_clk -min $strobe_input_min [required get_ports rx_*]
set_output_delay -clock line_clk -max $strobe_output_max [required get_ports tx_*]
set_output_delay -clock line_clk -min $strobe_output_min [required get_ports tx_*]

# spi_sclk interfaces, at the tester's strobes
set_input_delay -clock spi_sclk -max $strobe_input_max [required get_ports spi_cs_n spi_mosi]
set_input_delay -clock spi_sclk -min $strobe_input_min [required get_ports spi_cs_n spi_mosi]
set_output_delay -clock spi_sclk -max $strobe_miso_max [required get_ports spi_miso]
set_output_delay -clock spi_sclk -min $strobe_miso_min [required get_ports spi_miso]
set_output_delay -clock spi_sclk -max $strobe_enable_max [required get_ports spi_miso_en]
set_output_delay -clock spi_sclk -min $strobe_enable_min [required get_ports spi_miso_en]

# Clock crossings, kept in a file of their own for flat timing of the chip
source [file join [file dirname [info script]] serval_shift_crossings.sdc]

# Asynchronous reset
# rst_n reaches every register through the reset bypass and the tester changes it only between shift sequences, so it is bounded to 40 ns, within one 50 ns shift period less its uncertainty
set_max_delay 40.0 -ignore_clock_latency -from [required get_ports rst_n]
# The bound above replaces the removal checks of the asynchronous reset
set_false_path -hold -from [required get_ports rst_n]
