# The 937.5 MHz speed grade's figures, in ps, for the functional and flow constraints

# Core clock period
set core_period_ps 1066.667

# Bound on every clk/pclk crossing path and on the reset tree in functional mode: under one core period,
# as the specification's crossing and reset derivations assume (Clock-domain crossings; Resets)
set crossing_bound_ps 1000
set reset_bound_ps 1000
