# Functional mode for sign-off

set constraints [file dirname [info script]]
source [file join $constraints eru_clocks_func.sdc]

# Functional mode: test clock controller off, so every group gate is open and pclk reaches the APB side
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints eru_electrical.sdc]
source [file join $constraints eru_ports_func.sdc]
source [file join $constraints eru_crossings_func.sdc]
source [file join $constraints eru_resets.sdc]
