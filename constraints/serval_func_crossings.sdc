# Functional mode, clock crossings out of core_clk inside the core partition

# Paths from core_clk into line_clk and spi_sclk pass a synchronizer or hold data behind one, so they are bounded to one core period
set_max_delay 10.0 -ignore_clock_latency -from [required get_clocks core_clk] -to [required get_clocks line_clk spi_sclk]
# The clocks are asynchronous, so no crossing has a hold relation
set_false_path -hold -from [required get_clocks core_clk] -to [required get_clocks line_clk spi_sclk]
