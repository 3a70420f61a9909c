# Reset inputs, in every mode

# rst_n and presetn are asynchronous. Each asserts at once and is released through its synchronizer,
# so the raw pin has no hold check; the mode's reset_bound_ps keeps its tree within one period of the clock
# that the mode runs clk at (1000 ps at 937.5 MHz and in the test modes, 730 ps at 1.09375 GHz).
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $reset_bound_ps
set_false_path -hold -from [get_ports {rst_n presetn}]
