# Clock tree taps: walking a built tree, arrivals at its pins, and delay buffers in front of a clock pin

proc is_buffer_inst {inst} {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    return [expr {$cell != "NULL" && [$cell is_buffer]}]
}

proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![regexp {^ICG} [$master getName]] && ![$master isBlock]}]
}

# Nets of a tree from its root net, through buffers only; a clock gate or inverter ends the walk
proc tree_nets {root} {
    set nets [list $root]
    set frontier [list $root]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || ![is_buffer_inst [$iterm getInst]]} { continue }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
                        lappend nets [$output getNet]
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $nets
}

# Nets of the tree that clock registers
proc leaf_nets {root} {
    set leaves {}
    foreach net [tree_nets $root] {
        foreach iterm [$net getITerms] {
            if {[is_register_clock $iterm]} {
                lappend leaves $net
                break
            }
        }
    }
    return $leaves
}

# Rising-edge arrival at an instance pin in ps, late (max) or early (min), worst over the loaded corners
proc pin_arrival {iterm {side max}} {
    return [get_property [sta::db_to_sta_pin $iterm] arrival_${side}_rise]
}

# Centre of the pin's shapes; a macro's clock pin lies on its edge, far from its centre
proc iterm_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver_location {net} {
    return [iterm_location [driver_of $net]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Moves a clock pin to another net
proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Buffers in front of one clock pin while they bring its late arrival nearer the target; each is sized
# from BUFx2 to BUFx12 for the nearest arrival, and a buffer that brings it no nearer is taken out.
# Returns the count of buffers left in.
proc delay_pin_to {iterm target name limit} {
    set block [ord::get_db_block]
    set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    set location [lmap value [iterm_location $iterm] {ord::dbu_to_microns $value}]
    set count 0
    while {$count < $limit} {
        set before [expr {abs($target - [pin_arrival $iterm])}]
        set feed [$iterm getNet]
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $sizes 0] \
            -load_pins [sta::db_to_sta_pin $iterm] -location $location -buffer_name ${name}_delay -net_name ${name}_delay]]
        set best ""
        foreach size $sizes {
            $buffer swapMaster [[ord::get_db] findMaster $size]
            estimate_parasitics -placement
            set gap [expr {abs($target - [pin_arrival $iterm])}]
            if {$best eq "" || $gap < $best_gap} {
                lassign [list $size $gap] best best_gap
            }
        }
        if {$best_gap >= $before} {
            set own_net [$iterm getNet]
            $iterm disconnect
            $iterm connect $feed
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $own_net
            estimate_parasitics -placement
            break
        }
        $buffer swapMaster [[ord::get_db] findMaster $best]
        estimate_parasitics -placement
        incr count
    }
    return $count
}

# {group {late early}} of every register clock pin in shift mode, by the group clock scan_gN that
# reaches it; macros and clock gates are no registers here
proc shift_group_arrivals {} {
    set found {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_property $pin instance]]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^ICG} [$master getName]]} { continue }
        foreach clock [get_property $pin clocks] {
            if {[regexp {^scan_g([0-3])$} [get_name $clock] -> group]} {
                dict lappend found $group [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $pin]
            }
        }
    }
    return $found
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Nets below a root through buffers and clock gates, for the registers of a group in functional mode
proc gated_tree_nets {root} {
    set nets [list $root]
    set frontier [list $root]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || !([is_buffer_inst $inst] || [regexp {^ICG} [[$inst getMaster] getName]])} { continue }
                if {[regexp {^ICG} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} { continue }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] != "NULL" && [lsearch -exact $nets [$output getNet]] < 0} {
                        lappend nets [$output getNet]
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $nets
}

# Functional clock latency of each group's registers, the APB registers apart: the spread of the late
# arrivals at the slowest corner loaded and of the early ones at the fastest, in ps
proc report_group_latency {report_path} {
    set groups {}
    foreach group {0 1 2 3} {
        set gate [find_instance u_test/u_group_gate_$group/u_cell]
        dict set groups $group [gated_tree_nets [[$gate findITerm GCLK] getNet]]
    }
    set mux [find_instance u_test/u_pclk_mux/u_cell]
    dict set groups apb [tree_nets [[$mux findITerm Y] getNet]]

    set report [open $report_path w]
    puts $report [format "%-6s %9s %16s %10s %16s %10s" group registers "late ps" "late skew" "early ps" "early skew"]
    dict for {group nets} $groups {
        set late {}
        set early {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![is_register_clock $iterm]} { continue }
                lappend late [pin_arrival $iterm max]
                lappend early [pin_arrival $iterm min]
            }
        }
        if {[llength $late] == 0} {
            puts $report [format "%-6s %9d" $group 0]
            continue
        }
        lassign [list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]] late_low late_high
        lassign [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]] early_low early_high
        puts $report [format "%-6s %9d %16s %10.1f %16s %10.1f" $group [llength $late] \
            [format "%.1f-%.1f" $late_low $late_high] [expr {$late_high - $late_low}] \
            [format "%.1f-%.1f" $early_low $early_high] [expr {$early_high - $early_low}]]
    }
    close $report
}
