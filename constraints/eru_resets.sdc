# Reset inputs, in every mode

# rst_n and presetn are asynchronous. Each asserts at once and is released through its synchronizer,
# so the raw pin has no hold check; a 1000 ps bound keeps its tree within one core period.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] 1000
set_false_path -hold -from [get_ports {rst_n presetn}]
