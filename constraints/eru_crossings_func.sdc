# Crossings between clk and pclk in functional mode

# Configuration, alive levels, counter requests and interrupt toggles cross through synchronizers, with
# their held data beside them. We bound every crossing path to 1000 ps, under one core period, so the
# held data settles before the toggle that qualifies it has passed its synchronizer. Hold is not checked
# between the unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 1000
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
