# Test clocks, in ps

# Tester clock on the core clock pin, 800 MHz
create_clock -name tclk -period 1250 [get_ports clk]

# Group clocks at the root clock gates, with each group's -edges on tclk from the mode file
foreach group {0 1 2 3} {
    set gate_output [get_pins u_test.u_group_gate_$group.u_cell/GCLK]

    # A combinational copy of tclk at the gate output is the group clock's master, so the timer takes the
    # group clock's latency through the gate's clock pin and not through the register that drives its enable.
    create_generated_clock -name scan_gate_$group -combinational -source [get_ports clk] -master_clock tclk $gate_output

    create_generated_clock -name scan_g$group -source $gate_output -master_clock scan_gate_$group \
        -edges [lindex $scan_group_edges $group] -add $gate_output

    # The copy only serves as master: registers behind the gate are clocked by the group clock alone
    set_sense -type clock -stop_propagation -clocks [get_clocks scan_gate_$group] $gate_output
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
