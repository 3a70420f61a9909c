# APB clock mux balanced into group 3 in shift mode, at SS with that corner alone loaded.
# In shift the APB registers are clocked through the group 3 tree, the mux and the APB tree, so the
# mux's test input must tap the group 3 tree that much earlier than its registers.

set flow_dir [file dirname [info script]]
source $flow_dir/corner_setup.tcl
source $flow_dir/clock_taps.tcl

set block [ord::get_db_block]
set report [open $::env(REPORT_DIR)/cts_balance.rpt w]

set gate_net [[[find_instance u_test/u_group_gate_3/u_cell] findITerm GCLK] getNet]
set group_nets [tree_nets $gate_net]
set mux [find_instance u_test/u_pclk_mux/u_cell]
set apb_nets [tree_nets [[$mux findITerm Y] getNet]]

# The mux input on the group 3 tree
set test_input "NULL"
foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $group_nets [$iterm getNet]] >= 0} {
        set test_input $iterm
    }
}
if {$test_input == "NULL"} {
    error "stage_cts_balance: no input of the APB clock mux is on the group 3 tree"
}

# Late mean latency of the group 3 registers and of the APB registers, and their difference in ps
proc apb_offset {} {
    global apb_nets
    set core {}
    set apb {}
    foreach item [dict get [shift_group_arrivals] 3] {
        lassign $item late early pin
        if {[lsearch -exact $apb_nets [[sta::sta_to_db_pin $pin] getNet]] >= 0} {
            lappend apb $late
        } else {
            lappend core $late
        }
    }
    if {[llength $apb] == 0 || [llength $core] == 0} {
        error "stage_cts_balance: group 3 has [llength $core] core and [llength $apb] APB registers"
    }
    return [list [mean_of $core] [mean_of $apb] [llength $core] [llength $apb]]
}

lassign [apb_offset] core_mean apb_mean core_count apb_count
set start_offset [expr {$apb_mean - $core_mean}]
puts $report [format "group 3: %d core registers at %.1f ps, %d APB registers at %.1f ps, offset %.1f ps before balancing" \
    $core_count $core_mean $apb_count $apb_mean $start_offset]

# The tap whose arrival is latest but not past what the test input needs; buffers make up the rest
set tolerance 10
set tap_arrival [pin_arrival $test_input]
set wanted [expr {$tap_arrival - $start_offset}]
if {$start_offset > $tolerance} {
    set best ""
    foreach net $group_nets {
        set arrival [pin_arrival [driver_of $net]]
        if {$arrival <= $wanted && ($best eq "" || $arrival > $best_arrival)} {
            lassign [list $net $arrival] best best_arrival
        }
    }
    if {$best eq ""} {
        error "stage_cts_balance: the group 3 tree has no net early enough for the mux ([format %.1f $wanted] ps)"
    }
    move_pin $test_input $best
    estimate_parasitics -placement
    puts $report [format "test input moved to net %s, driven at %.1f ps for %.1f ps wanted" [$best getName] $best_arrival $wanted]
}

lassign [apb_offset] core_mean apb_mean
set buffers [delay_pin_to $test_input [expr {[pin_arrival $test_input] + $core_mean - $apb_mean}] apb_mux_test 8]
lassign [apb_offset] core_mean apb_mean
set offset [expr {$apb_mean - $core_mean}]
puts $report [format "test input: %d delay buffers, arrival %.1f ps; APB registers at %.1f ps, core at %.1f ps, offset %.1f ps" \
    $buffers [pin_arrival $test_input] $apb_mean $core_mean $offset]
close $report
if {abs($offset) > 2 * $tolerance} {
    error "stage_cts_balance: APB registers [format %.1f $offset] ps off group 3 after balancing"
}

detailed_placement
check_placement
write_db $::env(STAGE_DIR)/5_2_balance.odb
write_def $::env(STAGE_DIR)/5_2_balance.def
