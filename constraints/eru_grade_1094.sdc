# The 1.09375 GHz speed grade's figures, in ps, for the functional and flow constraints

# Core clock period, 1.4 times the 781.25 MHz beat rate
set core_period_ps 914.286

# Bound on every clk/pclk crossing path and on the reset tree in functional mode, about 0.8 of the period. It
# must stay under one core period, because the synchronizer counts of host_ready's fall and the core's ready
# time assume that a toggle reaches its first stage within the cycle that launched it; 1000 ps would be 1.09
# periods here.
set crossing_bound_ps 730
set reset_bound_ps 730
