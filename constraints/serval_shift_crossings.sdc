# Scan shift mode, clock crossings between registers

# While shifting, every scan flip-flop takes SCD and every chain keeps to one clock, so a path from a register of one clock to a register of another ends on a D input that shift does not capture, or on a synchronizer's first stage, which is on no chain. No register path joins line_clk and spi_sclk. Scan-in and scan-out paths through the ports keep their hold checks.
set_false_path -hold -from [all_registers -clock [required get_clocks core_clk]] -to [all_registers -clock [required get_clocks line_clk spi_sclk]]
# The same holds for paths from line_clk and spi_sclk registers into core_clk registers
set_false_path -hold -from [all_registers -clock [required get_clocks line_clk spi_sclk]] -to [all_registers -clock [required get_clocks core_clk]]
