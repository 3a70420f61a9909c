# Constraints for synthesis and layout, either speed grade: sourced by eru_flow.sdc (937.5 MHz) and
# eru_flow_fast.sdc (1.09375 GHz) after the grade's figures

set constraints [file dirname [info script]]
source [file join $constraints eru_clocks_func.sdc]

# With test_mode free, clk would also reach the APB registers through the pclk mux and time their pclk
# paths against the core clock. The flow times the APB side on pclk alone; the shift and capture files
# time it on scan_g3, which is the only clock the mux passes there.
set_sense -type clock -stop_propagation -clocks [get_clocks clk] [get_pins u_test.u_pclk_mux.u_cell/Y]

source [file join $constraints eru_electrical.sdc]
source [file join $constraints eru_ports_func.sdc]

# test_mode and scan_en stay free here. A clock gate whose enable is held at 1 passes no edge in the
# timer, so holding test_mode would leave the core untimed, and holding scan_en would leave shift paths
# without hold repair; sign-off's mode files set both. They get the tightest functional budget.
set_input_delay {*}$core_edge -max 400 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_edge -min 0 [get_ports {test_mode scan_en}]

source [file join $constraints eru_crossings_func.sdc]
source [file join $constraints eru_resets.sdc]
