# Functional clocks, in ps

# Core clock, 937.5 MHz
create_clock -name clk -period 1066.667 [get_ports clk]

# APB clock, 100 MHz, asynchronous to clk
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
