# Crossings between clk and pclk in functional mode

# Configuration, alive levels, counter requests and interrupt toggles cross through synchronizers, with
# their held data beside them. We bound every crossing path to the grade's crossing_bound_ps, under one core
# period (1000 ps at 937.5 MHz, 730 ps at 1.09375 GHz, 0.8 of its period), so the held data settles before the
# toggle that qualifies it has passed its synchronizer, and a toggle reaches its synchronizer's first stage
# within the core cycle that launched it. Hold is not checked between the unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $crossing_bound_ps
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $crossing_bound_ps
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
