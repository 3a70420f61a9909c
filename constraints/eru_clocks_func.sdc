# Functional clocks, in ps

# Core clock at the speed grade's period (eru_grade_937.sdc or eru_grade_1094.sdc)
create_clock -name clk -period $core_period_ps [get_ports clk]

# APB clock, 100 MHz, asynchronous to clk
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
