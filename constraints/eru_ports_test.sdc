# Port budgets in shift and capture, in ps, counted from the mean clock arrival at the registers

source /opt/signoff/sdc.tcl

# Functional pins are applied and strobed on the tester's clock. Their port registers sit on the group
# clocks, which rise on tclk edges, so each path has one 1250 ps tester cycle. We give the tester 500 ps
# of it on each side, which is near the functional budgets and leaves the rest to the pin wire and flop.
set tester_edge [at_mean_arrival tclk]
set functional_inputs [get_ports {rxp_data* rxp_side* rxp_valid host_valid host_desc* host_dest* cpl_ready
    tev_valid tev_data* tx_ready conn_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set functional_outputs [get_ports {dma_data* dma_side* dma_valid host_ready cpl_valid cpl_data* tev_ready
    tx_valid tx_data* conn_valid conn_data* apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$tester_edge -max 500 $functional_inputs
set_input_delay {*}$tester_edge -min 0 $functional_inputs
set_output_delay {*}$tester_edge -max 500 $functional_outputs
set_output_delay {*}$tester_edge -min 0 $functional_outputs

# Scan pins: chains 4g to 4g+3 belong to group g and are timed on its clock. The tester drives and
# strobes them at most every 5 ns group period; 2000 ps on each side leaves a whole tester cycle for the
# pin wire and the first or last flop of the chain.
foreach group {0 1 2 3} {
    set chain_inputs {}
    set chain_outputs {}
    foreach chain [list [expr {4 * $group}] [expr {4 * $group + 1}] [expr {4 * $group + 2}] [expr {4 * $group + 3}]] {
        lappend chain_inputs "scan_in\[$chain\]"
        lappend chain_outputs "scan_out\[$chain\]"
    }
    set group_edge [at_mean_arrival scan_g$group]
    set_input_delay {*}$group_edge -max 2000 [get_ports $chain_inputs]
    set_input_delay {*}$group_edge -min 0 [get_ports $chain_inputs]
    set_output_delay {*}$group_edge -max 2000 [get_ports $chain_outputs]
    set_output_delay {*}$group_edge -min 0 [get_ports $chain_outputs]
}
