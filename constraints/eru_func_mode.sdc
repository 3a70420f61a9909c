# Functional mode for sign-off, either speed grade: sourced by eru_func.sdc (937.5 MHz) and eru_func_fast.sdc
# (1.09375 GHz) after the grade's figures

set constraints [file dirname [info script]]
source [file join $constraints eru_clocks_func.sdc]

# Functional mode: test clock controller off, so every group gate is open and pclk reaches the APB side
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# In functional mode the frame register reloads scan_en, held low, at every clock edge. It drives
# every scan flop's SE pin and the SRAM wrappers' scan enable, so those muxes are held with it.
# QN is the inverted frame register.
set_case_analysis 1 [get_pins {u_test.scan_en_frame*/QN}]

source [file join $constraints eru_electrical.sdc]
source [file join $constraints eru_ports_func.sdc]
source [file join $constraints eru_crossings_func.sdc]
source [file join $constraints eru_resets.sdc]
