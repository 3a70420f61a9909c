# The 1.09375 GHz speed grade's figures, in ps, for the functional and flow constraints

# Core clock period, 1.4 times the 781.25 MHz beat rate
set core_period_ps 914.286

# Bound on every clk/pclk crossing path and on the reset tree in functional mode: under one core period,
# about 0.8 of it, as the specification's crossing and reset derivations assume (Clock-domain crossings;
# Resets). At 1000 ps, 1.09 periods here, a toggle could reach its synchronizer an edge late.
set crossing_bound_ps 730
set reset_bound_ps 730
