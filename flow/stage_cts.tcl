# Clock trees: the APB tree from its mux first, then the core tree through the four group gates.
# The macros' clock pins are hung on the core tree afterwards, about 50 ps behind their registers.

set flow_dir [file dirname [info script]]
source $flow_dir/backend_setup.tcl
source $flow_dir/clock_taps.tcl

set block [ord::get_db_block]
set report [open $::env(REPORT_DIR)/cts_tree.rpt w]

# Clock wires are priced on M5, which has about a third of the platform's estimate of resistance
set_wire_rc -clock -layer M5

# LVT gives the clock buffers
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set max_skew 30

# Macros leave the core clock while the tree is built. Left on it, the tree builder gives them a
# branch of their own whose arrival is not tied to their registers.
# Each macro stays on the group gate that clocks it in the netlist: its clock is an input that the
# equivalence checks compare as a signal, and a gate's output is the same signal only behind the same gate.
set macros {}
set gate_group {}
foreach group {0 1 2 3} {
    set gate [find_instance u_test/u_group_gate_$group/u_cell]
    dict set gate_group [[[$gate findITerm GCLK] getNet] getId] $group
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set clock_pin [$inst findITerm clk]
        set clock_net [$clock_pin getNet]
        if {![dict exists $gate_group [$clock_net getId]]} {
            error "stage_cts: [$inst getName] is not clocked straight from a group gate"
        }
        dict set macro_group [$inst getName] [dict get $gate_group [$clock_net getId]]
        lappend macros $inst
        $clock_pin disconnect
    }
}

# APB tree first, so that its insertion delay is known when its mux input is balanced into group 3
set mux [find_instance u_test/u_pclk_mux/u_cell]
set mux_net [[$mux findITerm Y] getNet]
clock_tree_synthesis -clk_nets [$mux_net getName] -buf_list $tree_buffers -max_skew $max_skew -no_gate_clones

# Core tree through the group gates; the APB tree stands. The core clock passes the mux here, where
# the constraints stop it, so that the builder sees the APB tree's delay behind the mux's test input
# and taps the group 3 tree that much earlier for it (in shift the APB registers belong to group 3).
set_cts_config -skip_nets [$mux_net getName]
set_sense -type clock -positive -clocks [get_clocks clk] [sta::db_to_sta_pin [$mux findITerm Y]]
clock_tree_synthesis -buf_list $tree_buffers -max_skew $max_skew -no_gate_clones
estimate_parasitics -placement

# Nets of the four group trees below their gates, behind no unit clock gate
set group_leaves {}
foreach group {0 1 2 3} {
    set gate [find_instance u_test/u_group_gate_$group/u_cell]
    foreach net [lrange [tree_nets [[$gate findITerm GCLK] getNet]] 1 end] {
        dict set group_leaves [$net getId] $group
    }
}

# Each macro goes to the nearby tree net that brings its clock closest to, and not past, 50 ps after the
# mean latency of the registers that drive its inputs (late, SS), and gets delay buffers for the rest.
# The skew then covers most of the 50 ps of hold that the macros ask at their input pins.
set macro_offset 50
set leaf_choices 16
puts $report [format "%-30s %9s %5s %11s %11s %7s %11s %7s" macro registers group "latency ps" "target ps" buffers "arrival ps" offset]
foreach inst $macros {
    set clock_pin [$inst findITerm clk]
    set name [flat_name [$inst getName]]

    set inputs {}
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == input"] {
        if {[get_property $pin name] ne "clk"} { lappend inputs $pin }
    }
    set latencies {}
    # other macros feed some inputs (the chain walk), but only registers count here
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $pin is_register_clock] && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend latencies [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $latencies] == 0} {
        error "stage_cts: no register drives $name"
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set target [expr {$mean + $macro_offset}]

    # A buffer at the macro's pin keeps the macro's load and wire off the registers of the tree net
    # that feeds it; its input is tried on the nearest nets of the tree, leaves and the levels above
    set location [iterm_location $clock_pin]
    set macro_net [odb::dbNet_create $block [string map {/ _} $name]_clock]
    $clock_pin connect $macro_net
    set isolation [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] [string map {/ _} $name]_clock_buffer]
    [$isolation findITerm Y] connect $macro_net
    $isolation setLocation {*}$location
    $isolation setPlacementStatus PLACED
    set feed [$isolation findITerm A]

    set by_distance {}
    dict for {id group} $group_leaves {
        if {$group != [dict get $macro_group [$inst getName]]} { continue }
        set net [odb::dbNet_getNet $block $id]
        lappend by_distance [list [distance $location [net_driver_location $net]] $id]
    }
    set best ""
    foreach choice [lrange [lsort -integer -index 0 $by_distance] 0 [expr {$leaf_choices - 1}]] {
        set net [odb::dbNet_getNet $block [lindex $choice 1]]
        $feed connect $net
        estimate_parasitics -placement
        set arrival [pin_arrival $clock_pin]
        $feed disconnect
        set late [expr {$arrival > $target}]
        set gap [expr {abs($target - $arrival)}]
        if {$best eq "" || $late < $best_late || ($late == $best_late && $gap < $best_gap)} {
            lassign [list $net $late $gap] best best_late best_gap
        }
    }
    $feed connect $best
    estimate_parasitics -placement
    set leaf_id [$best getId]

    set buffers [delay_pin_to $clock_pin $target [string map {/ _} $name]_clock 8]
    set arrival [pin_arrival $clock_pin]
    puts $report [format "%-30s %9d %5d %11.1f %11.1f %7d %11.1f %7.1f" $name [llength $latencies] \
        [dict get $group_leaves $leaf_id] $mean $target $buffers $arrival [expr {$arrival - $mean}]]
}

# Tree figures at each corner
foreach corner {slow fast} {
    puts $report "\nClock latency at $corner"
    close $report
    report_clock_latency -scenes $corner -digits 1 >> $::env(REPORT_DIR)/cts_tree.rpt
    set report [open $::env(REPORT_DIR)/cts_tree.rpt a]
}
close $report
report_clock_skew -digits 1 >> $::env(REPORT_DIR)/cts_tree.rpt

detailed_placement
check_placement
write_db $::env(STAGE_DIR)/5_1_tree.odb
write_def $::env(STAGE_DIR)/5_1_tree.def
