# Test clocks, in ps

# Tester clock on the core clock pin, 800 MHz
create_clock -name tclk -period 1250 [get_ports clk]

# Group clocks at the root clock gates, with each group's -edges on tclk from the mode file. The gate's cell
# has timing arcs from its clock pin alone, so each group clock's latency is traced from clk through the
# gate's clock pin, never through the register that drives its enable. tclk stops at each gate output,
# where its group clock takes over.
foreach group {0 1 2 3} {
    set gate_output [get_pins u_test.u_group_gate_$group.u_cell/GCLK]
    create_generated_clock -name scan_g$group -source [get_ports clk] -master_clock tclk \
        -edges [lindex $scan_group_edges $group] $gate_output
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
