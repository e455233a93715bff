# The bounds are one core period of the mode's grade (core_period, set by the mode's own SDC).

# CORE_CLK TO HCLK
# Asynchronous clocks. Every crossing is a qualified handshake or a two-flop synchronizer, so the
# bound only keeps the held data within one core period of its request. Hold has no meaning here.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# HCLK TO CORE_CLK
# Same handshake in the other direction, bounded alike.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# CORE RESET
# core_rst_n is asynchronous at the pin and only reaches the first flop of the reset synchronizer.
# The input delay only gives the pin a launch clock. The bound keeps its wire short, and there is
# no hold relation to any clock.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
