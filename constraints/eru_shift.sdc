# Scan shift mode for sign-off

# Group g rises 2g tester edges after group 0, so the four groups shift 1250 ps apart every 5 ns
set scan_group_edges {{1 2 9} {3 4 11} {5 6 13} {7 8 15}}

set constraints [file dirname [info script]]
source [file join $constraints eru_clocks_test.sdc]

# Shift: the ring counter opens one group gate per tester cycle
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# In shift the frame register holds scan_en high, which the tester sets a frame ahead. It drives
# every scan flop's SE pin and the SRAM wrappers' scan enable, so those muxes are held with it.
# QN is the inverted frame register.
set_case_analysis 0 [get_pins {u_test.scan_en_frame*/QN}]

# The tester holds pclk low in the test modes, where the APB side runs on scan_g3 through the pclk mux
set_case_analysis 0 [get_ports pclk]

source [file join $constraints eru_electrical.sdc]
source [file join $constraints eru_ports_test.sdc]
# The reset tree's bound in the test modes, where clk carries the 1.25 ns tester clock, in either speed grade
set reset_bound_ps 1000
source [file join $constraints eru_resets.sdc]
