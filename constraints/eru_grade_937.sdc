# The 937.5 MHz speed grade's figures, in ps, for the functional and flow constraints

# Core clock period
set core_period_ps 1066.667

# Bound on every clk/pclk crossing path and on the reset tree in functional mode. It must stay under one core
# period, because the synchronizer counts of host_ready's fall and the core's ready time assume that a toggle
# reaches its first stage within the cycle that launched it.
set crossing_bound_ps 1000
set reset_bound_ps 1000
