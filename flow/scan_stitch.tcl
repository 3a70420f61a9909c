# Scan groups as four slices west to east, four chains each, stitched by location

source [file dirname [info script]]/scan_rules.tcl

set block [ord::get_db_block]
set groups {0 1 2 3}
set chains_per_group 4

proc find_instance {path} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[flat_name [$inst getName]] eq $path} {
            return $inst
        }
    }
    error "scan_stitch: no instance $path"
}

proc driver_of {net} {
    if {$net == "NULL"} { return "NULL" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register {inst} {
    return [expr {[[$inst getMaster] findMTerm CLK] != "NULL" && ![regexp {^ICG} [[$inst getMaster] getName]]}]
}

# Group clock gates and the APB clock mux
foreach group $groups {
    set gate($group) [find_instance u_test/u_group_gate_$group/u_cell]
    set group_net($group) [[$gate($group) findITerm GCLK] getNet]
    set gate_of_net([$group_net($group) getId]) $group
}
set pclk_nets {}
foreach net [clock_nets_from pclk 1] {
    lappend pclk_nets [$net getId]
}

# Sort the scan flops by clock: a group gate directly, a unit clock gate behind a group gate, or the
# APB clock mux; any other clock is an error
set core_flops {}
set pclk_flops {}
set unknown {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} { continue }
    set clock_net [[$inst findITerm CLK] getNet]
    if {[lsearch -exact $pclk_nets [$clock_net getId]] >= 0} {
        lappend pclk_flops $inst
        set domain([$inst getId]) pclk
        continue
    }
    set driver [driver_of $clock_net]
    if {[info exists gate_of_net([$clock_net getId])]} {
        lappend core_flops $inst
        set domain([$inst getId]) core
        continue
    }
    if {$driver != "NULL" && [regexp {^ICG} [[$driver getMaster] getName]] &&
        [info exists gate_of_net([[[$driver findITerm CLK] getNet] getId])]} {
        lappend core_flops $inst
        set domain([$inst getId]) core
        set unit_gate([$inst getId]) $driver
        continue
    }
    lappend unknown [$inst getName]
}
if {[llength $unknown] > 0} {
    error "scan_stitch: [llength $unknown] scan flops on no group clock, such as [lrange $unknown 0 4]"
}

# Chain lengths within one flop of each other; a group's size is the sum of its four chains
set total [expr {[llength $core_flops] + [llength $pclk_flops]}]
set chain_count [expr {[llength $groups] * $chains_per_group}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length($chain) [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
foreach group $groups {
    set size($group) 0
    for {set chain 0} {$chain < $chains_per_group} {incr chain} {
        incr size($group) $length([expr {$group * $chains_per_group + $chain}])
    }
}
if {[llength $pclk_flops] > $size(3)} {
    error "scan_stitch: [llength $pclk_flops] APB-clock flops do not fit group 3 of $size(3)"
}

# Slices west to east by flop count; the APB-clock flops fill part of group 3
set by_x {}
foreach inst $core_flops {
    lappend by_x [list [lindex [center $inst] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set position 0
foreach group $groups {
    set take [expr {$group == 3 ? $size(3) - [llength $pclk_flops] : $size($group)}]
    set members($group) {}
    foreach item [lrange $by_x $position [expr {$position + $take - 1}]] {
        lappend members($group) [lindex $item 1]
    }
    set slice_edge($group) [ord::dbu_to_microns [lindex [lindex $by_x [expr {$position + $take - 1}]] 0]]
    incr position $take
}
set members(3) [concat $members(3) $pclk_flops]

# Clock pins to the gate of the slice. A unit clock gate moves to the slice gate when all its flops
# share one slice, and is copied for each further slice otherwise.
set moved 0
set gate_copies 0
foreach group $groups {
    foreach inst $members($group) {
        set id [$inst getId]
        if {$domain($id) ne "core"} { continue }
        if {[info exists unit_gate($id)]} {
            lappend unit_members([$unit_gate($id) getName],$group) $inst
            set unit_by_name([$unit_gate($id) getName]) $unit_gate($id)
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {[$clock_pin getNet] != $group_net($group)} {
            $clock_pin disconnect
            $clock_pin connect $group_net($group)
            incr moved
        }
    }
}
foreach name [array names unit_by_name] {
    set unit $unit_by_name($name)
    set first 1
    foreach group $groups {
        if {![info exists unit_members($name,$group)]} { continue }
        if {$first} {
            [$unit findITerm CLK] disconnect
            [$unit findITerm CLK] connect $group_net($group)
            set first 0
            continue
        }
        set copy [odb::dbInst_create $block [$unit getMaster] ${name}_group$group]
        foreach pin {ENA SE} {
            [$copy findITerm $pin] connect [[$unit findITerm $pin] getNet]
        }
        [$copy findITerm CLK] connect $group_net($group)
        set copy_net [odb::dbNet_create $block ${name}_group${group}_clock]
        [$copy findITerm GCLK] connect $copy_net
        lassign [center $unit] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        foreach inst $unit_members($name,$group) {
            [$inst findITerm CLK] disconnect
            [$inst findITerm CLK] connect $copy_net
        }
        incr gate_copies
    }
}
puts "scan_stitch: $moved clock pins moved to their slice's gate, $gate_copies unit clock gates copied"

# A synchronizer's first stage is a register fed, within a few gates, by a register of the other clock
proc feeding_registers {inst} {
    set found {}
    set frontier [list $inst]
    set seen {}
    for {set level 0} {$level < 4 && [llength $frontier] > 0} {incr level} {
        set next {}
        foreach cell $frontier {
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} { continue }
                if {$level == 0 && [[$iterm getMTerm] getName] ne "D"} { continue }
                set driver [driver_of [$iterm getNet]]
                if {$driver == "NULL" || [lsearch -exact $seen $driver] >= 0} { continue }
                lappend seen $driver
                if {[is_register $driver]} {
                    lappend found $driver
                } elseif {![[$driver getMaster] isBlock]} {
                    lappend next $driver
                }
            }
        }
        set frontier $next
    }
    return $found
}

proc clock_domain {inst} {
    global pclk_nets
    set clock_net [[$inst findITerm CLK] getNet]
    return [expr {$clock_net != "NULL" && [lsearch -exact $pclk_nets [$clock_net getId]] >= 0 ? "pclk" : "core"}]
}

proc is_first_stage {inst} {
    foreach source [feeding_registers $inst] {
        if {[clock_domain $source] ne [clock_domain $inst]} {
            return 1
        }
    }
    return 0
}

# The frame-registered scan enable: the flop keeps the complement on QN, so its inverter's output
set frame_flop [find_instance {*}[lsearch -inline -glob [lmap inst [$block getInsts] {flat_name [$inst getName]}] u_test/scan_en_frame*]]
set frame_qn [[$frame_flop findITerm QN] getNet]
set scan_enable "NULL"
foreach iterm [$frame_qn getITerms] {
    set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
    if {[$iterm isInputSignal] && $cell != "NULL" && [$cell is_inverter]} {
        set scan_enable [[[$iterm getInst] findITerm Y] getNet]
        break
    }
}
if {$scan_enable == "NULL"} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] scan_enable_inverter]
    set scan_enable [odb::dbNet_create $block scan_enable]
    [$inverter findITerm A] connect $frame_qn
    [$inverter findITerm Y] connect $scan_enable
    lassign [center $frame_flop] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
}

# Four chains a group, each over a column of the slice: down its west half and up its east half,
# so both ends sit near the scan ports on the north edge
set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
puts $report [format "%-5s %-5s %-6s %-9s %-40s %s" chain group length inversions first last]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set end_swaps 0
set start_swaps 0
foreach group $groups {
    set by_x {}
    foreach inst $members($group) {
        lappend by_x [list [lindex [center $inst] 0] $inst]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set position 0
    for {set chain_index 0} {$chain_index < $chains_per_group} {incr chain_index} {
        set chain [expr {$group * $chains_per_group + $chain_index}]
        set column [lrange $by_x $position [expr {$position + $length($chain) - 1}]]
        incr position $length($chain)
        set half [expr {[llength $column] / 2}]
        set down {}
        set up {}
        foreach item [lrange $column 0 [expr {$half - 1}]] {
            lappend down [list [lindex [center [lindex $item 1]] 1] [lindex $item 1]]
        }
        foreach item [lrange $column $half end] {
            lappend up [list [lindex [center [lindex $item 1]] 1] [lindex $item 1]]
        }
        set order {}
        foreach item [lsort -integer -decreasing -index 0 $down] { lappend order [lindex $item 1] }
        foreach item [lsort -integer -index 0 $up] { lappend order [lindex $item 1] }

        # A chain starts on a core register. The scan inputs are timed on clk in every mode, so a first
        # flop on pclk would make scan_in a crossing into the APB domain with the port's 400 ps budget.
        if {$domain([[lindex $order 0] getId]) ne "core"} {
            set core_index 1
            while {$core_index < [llength $order] && $domain([[lindex $order $core_index] getId]) ne "core"} {
                incr core_index
            }
            if {$core_index == [llength $order]} {
                error "scan_stitch: chain $chain holds only APB-clock flops"
            }
            set held [lindex $order $core_index]
            lset order $core_index [lindex $order 0]
            lset order 0 $held
            incr start_swaps
        }

        # no chain ends on a synchronizer's first stage
        set last_index [expr {[llength $order] - 1}]
        if {[is_first_stage [lindex $order end]]} {
            set swap_index [expr {$last_index - 1}]
            while {$swap_index >= 1 && [is_first_stage [lindex $order $swap_index]]} {
                incr swap_index -1
            }
            if {$swap_index < 1} {
                error "scan_stitch: chain $chain holds only synchronizer first stages"
            }
            set held [lindex $order $swap_index]
            lset order $swap_index [lindex $order end]
            lset order end $held
            incr end_swaps
        }

        # scan_in -> SI ... QN -> SI ... QN -> buffer -> scan_out
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $order {
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] == "NULL"} {
                $output connect [odb::dbNet_create $block [$inst getName]_qn]
            }
            set previous [$output getNet]
        }
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set old_driver [$iterm getInst]
                $iterm disconnect
                set still_used 0
                foreach pin [$old_driver getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] != "NULL"} { set still_used 1 }
                }
                if {!$still_used} { odb::dbInst_destroy $old_driver }
            }
        }
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        lassign [center [lindex $order end]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        set first [flat_name [[lindex $order 0] getName]]
        set last [flat_name [[lindex $order end] getName]]
        puts $report [format "%-5d %-5d %-6d %-9s %-40s %s" $chain $group [llength $order] \
            [expr {[llength $order] % 2 ? "odd" : "even"}] $first $last]
    }
}
puts $report "scan enable net [$scan_enable getName]; group slices end at x = [lmap group $groups {format %.1f $slice_edge($group)}] um"
puts $report "APB-clock flops in group 3: [llength $pclk_flops]; chain starts moved off APB-clock flops: $start_swaps; chain ends moved off synchronizer first stages: $end_swaps"
close $report
global_connect
puts "scan_stitch: $total flops in $chain_count chains of [lsort -unique [lmap chain [array names length] {set length($chain)}]], $start_swaps chain starts moved off APB-clock flops, $end_swaps chain ends moved off synchronizer first stages"
