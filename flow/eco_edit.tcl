# Functional ECO on the routed database: the patch's cones copied in, dead gates swept, new flops on
# leaves of their own clock tree and in the scan chains, new cells placed with every other cell locked

set flow_dir [file dirname [info script]]
set out_dir $::env(STAGE_DIR)

# Start database
set start_def $::env(ECO_START_DEF)
set start_md5 [lindex [exec md5sum $start_def] 0]
if {$start_md5 ne $::env(ECO_START_MD5)} {
    error "eco_edit: $start_def has md5 $start_md5, not the start layout's $::env(ECO_START_MD5)"
}
puts "eco_edit: start $start_def md5 $start_md5"

# Shift constraints at SS, for the clock arrivals that pick the new flops' leaves
source $flow_dir/corner_setup.tcl
source $flow_dir/clock_taps.tcl
source $flow_dir/scan_rules.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
# Reports are written a line at a time, so that no buffered text is written twice by a forked process
set changes [open $out_dir/eco_changes.rpt w]
fconfigure $changes -buffering line
set touched_nets {}

# Names from the netlist: the database escapes brackets
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc microns {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc log_change {kind inst} {
    global changes
    lassign [$inst getLocation] x y
    puts $changes [format "%-13s %-60s %-24s %10s %10s" $kind [$inst getName] [[$inst getMaster] getName] \
        [microns $x] [microns $y]]
}

proc touch_net {net} {
    global touched_nets
    if {$net != "NULL"} {
        dict set touched_nets [$net getName] 1
    }
}

# The patch
source $::env(ECO_CONES)
set changed_registers {}
set channel [open $::env(ECO_CHANGED_REGISTERS)]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend changed_registers $line
    }
}
close $channel
puts "eco_edit: patch of [llength $eco_new_registers] registers, [llength $eco_gates] gates,\
    [llength $eco_connections] connections, [llength $changed_registers] changed registers"

# Every name the patch refers to must be in the database, and no new name may be
set faults {}
foreach name $changed_registers {
    set inst [$block findInst [db_name $name]]
    if {$inst == "NULL" || [[$inst getMaster] findMTerm D] == "NULL"} {
        lappend faults "changed register $name not in the database"
    }
}
set new_register_names {}
foreach item $eco_new_registers {
    lassign $item name master
    dict set new_register_names $name $master
    if {[$block findInst [db_name $name]] != "NULL"} {
        lappend faults "new register $name already in the database"
    }
    if {[scan_master_for $master] eq {}} {
        lappend faults "new register $name has no scan master for $master"
    }
}
set gate_masters {}
foreach item $eco_gates {
    lassign $item name master
    dict set gate_masters $name $master
    if {[$db findMaster $master] == "NULL"} {
        lappend faults "gate $name: no master $master"
    }
    if {[$block findInst [db_name eco_$name]] != "NULL"} {
        lappend faults "gate eco_$name already in the database"
    }
}
foreach item $eco_connections {
    lassign $item inst pin kind reference reference_pin
    if {[dict exists $gate_masters $inst]} {
        if {[[$db findMaster [dict get $gate_masters $inst]] findMTerm $pin] == "NULL"} {
            lappend faults "gate $inst has no pin $pin"
        }
    } elseif {![dict exists $new_register_names $inst] && !([lsearch -exact $changed_registers $inst] >= 0 && $pin eq "D")} {
        lappend faults "connection of $inst/$pin: neither new nor a changed register's D"
    }
    switch $kind {
        new {
            if {[$block findNet [db_name eco_$reference]] != "NULL"} {
                lappend faults "net eco_$reference already in the database"
            }
        }
        port {
            if {[$block findBTerm $reference] == "NULL"} {
                lappend faults "no port $reference"
            }
        }
        pin {
            if {[dict exists $new_register_names $reference]} { continue }
            set target [$block findInst [db_name $reference]]
            if {$target == "NULL"} {
                lappend faults "pin reference $reference/$reference_pin: no instance"
            } elseif {[$target findITerm $reference_pin] == "NULL"} {
                lappend faults "pin reference $reference/$reference_pin: no such pin"
            }
        }
        default {
            lappend faults "connection $item: unknown kind $kind"
        }
    }
}
if {[llength $faults] > 0} {
    foreach fault $faults { puts "eco_edit: FAULT $fault" }
    error "eco_edit: [llength $faults] faults in the patch"
}
puts "eco_edit: every changed register and every pin reference found in the database"

# Clock nets of the new netlist: the new flops take leaves of the built trees instead, so the gates
# that only drive these nets (the APB clock mux and its select inverter) are not copied
set clock_nets {}
foreach item $eco_connections {
    lassign $item inst pin kind reference
    if {[dict exists $new_register_names $inst] && $pin eq "CLK" && $kind eq "new"} {
        dict set clock_nets $reference 1
    }
}
set clock_gates {}
set growing 1
while {$growing} {
    set growing 0
    set net_loads {}
    set gate_outputs {}
    foreach item $eco_connections {
        lassign $item inst pin kind reference
        if {$kind ne "new" || ![dict exists $gate_masters $inst] || [dict exists $clock_gates $inst]} { continue }
        set mterm [[$db findMaster [dict get $gate_masters $inst]] findMTerm $pin]
        if {[$mterm getIoType] eq "OUTPUT"} {
            dict lappend gate_outputs $inst $reference
        } else {
            dict lappend net_loads $reference $inst
        }
    }
    dict for {inst outputs} $gate_outputs {
        set clock_only 1
        foreach net $outputs {
            if {![dict exists $clock_nets $net]} { set clock_only 0 }
        }
        if {$clock_only} {
            dict set clock_gates $inst 1
            set growing 1
        }
    }
    # a net whose every gate load is a clock gate is a clock net too
    dict for {net loads} $net_loads {
        if {[dict exists $clock_nets $net]} { continue }
        set loads_left [lmap load $loads {expr {[dict exists $clock_gates $load] ? [continue] : $load}}]
        set register_load 0
        foreach item $eco_connections {
            lassign $item inst pin kind reference
            if {$kind eq "new" && $reference eq $net && ![dict exists $gate_masters $inst]} { set register_load 1 }
        }
        if {[llength $loads_left] == 0 && !$register_load} {
            dict set clock_nets $net 1
            set growing 1
        }
    }
}
puts "eco_edit: [dict size $clock_gates] clock path gates not copied: [dict keys $clock_gates]"

# Clock arrivals at SS in shift mode, before any edit: each group's mean and each leaf's
set group_mean {}
dict for {group pins} [shift_group_arrivals] {
    dict set group_mean $group [mean_of [lmap pin $pins {lindex $pin 0}]]
}
set tree_roots {}
foreach group {0 1 2 3} {
    set gate [$block findInst u_test.u_group_gate_$group.u_cell]
    dict set tree_roots $group [[$gate findITerm GCLK] getNet]
}
dict set tree_roots pclk [[[$block findInst u_test.u_pclk_mux.u_cell] findITerm Y] getNet]
set leaf_info {}
set tree_of_net {}
dict for {tree root} $tree_roots {
    # a leaf drives sinks only, no further buffer of its tree
    foreach net [leaf_nets $root] {
        dict set tree_of_net [$net getName] $tree
        if {$net == $root} { continue }
        set trunk 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_buffer_inst [$iterm getInst]]} { set trunk 1 }
        }
        if {$trunk} { continue }
        set sinks {}
        set arrivals {}
        foreach iterm [$net getITerms] {
            if {![is_register_clock $iterm]} { continue }
            lappend sinks [iterm_location $iterm]
            lappend arrivals [pin_arrival $iterm max]
        }
        dict set leaf_info $tree [$net getName] [list $net [mean_of $arrivals] $sinks]
    }
    puts [format "eco_edit: tree %s: %d leaves" $tree [dict size [dict get $leaf_info $tree]]]
}
dict for {group mean} $group_mean {
    puts [format "eco_edit: group %s mean clock arrival %.1f ps at SS in shift mode" $group $mean]
}

# The scan chains as stitched: from each scan input through SI pins, buffers and inverters
proc chain_next {net chain} {
    set block [ord::get_db_block]
    set frontier [list [list $net 0]]
    set found {}
    for {set level 0} {$level < 8 && [llength $frontier] > 0} {incr level} {
        set next {}
        foreach item $frontier {
            lassign $item current inversions
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} {
                    lappend found [list scan_out $inversions]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} { continue }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" && [regexp {^SDFH} $master]} {
                    lappend found [list $inst $inversions]
                } elseif {$pin eq "A" && [regexp {^(BUFx|HB[0-9]x|INVx|CKINVDCx)} $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output != "NULL"} {
                        lappend next [list $output [expr {$inversions + [regexp {INV} $master]}]]
                    }
                }
            }
        }
        set frontier $next
    }
    if {[llength $found] != 1} {
        error "eco_edit: chain $chain: net [$net getName] reaches [llength $found] scan inputs or outputs"
    }
    return [lindex $found 0]
}

proc trace_chain {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    set inversions 0
    while {1} {
        lassign [chain_next $net $chain] next count
        incr inversions $count
        if {$next eq "scan_out"} { break }
        lappend order $next
        incr inversions
        set net [[$next findITerm QN] getNet]
        if {[llength $order] > 2000} {
            error "eco_edit: chain $chain does not end"
        }
    }
    return [list $order $inversions]
}

set chain_count 16
set chains_per_group 4
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set chain_order($chain) [lindex [trace_chain $chain] 0]
    foreach inst $chain_order($chain) {
        set chain_of([$inst getId]) $chain
    }
}

# Lengths against the layout's chain report
set report_lengths {}
set channel [open $::env(ECO_SCAN_REPORT)]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\d+)\s+(\d+)\s+(\d+)\s+(odd|even)\s} $line -> chain group length]} {
        dict set report_lengths $chain $length
    }
    if {[regexp {^scan enable net (\S+); group slices end at x = (.*) um$} $line -> scan_enable_name edges]} {
        set slice_edges $edges
    }
    if {[regexp {^APB-clock flops in group 3} $line]} {
        set report_apb_line $line
    }
}
close $channel
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $report_lengths $chain] || [dict get $report_lengths $chain] != [llength $chain_order($chain)]} {
        error "eco_edit: chain $chain traces [llength $chain_order($chain)] flops, the report gives\
            [expr {[dict exists $report_lengths $chain] ? [dict get $report_lengths $chain] : "none"}]"
    }
}
puts "eco_edit: 16 chains traced, lengths as in $::env(ECO_SCAN_REPORT), slice edges $slice_edges um"

# Instances of the clock trees and of the ports' buffers, which the sweep never takes
set kept_cells {}
dict for {tree root} $tree_roots {
    foreach net [tree_nets $root] {
        set driver [driver_of $net]
        if {$driver != "NULL"} { dict set kept_cells [[$driver getInst] getName] 1 }
    }
}
foreach name {u_test.u_pclk_mux.u_cell u_test.u_pclk_mux.u_select_inverter} {
    dict set kept_cells $name 1
}

# New registers as scan flops under their own names, and the copied gates
set new_cells {}
foreach item $eco_new_registers {
    lassign $item name master
    lassign [scan_master_for $master] scan_master needs_inverter
    if {$needs_inverter} {
        error "eco_edit: $name ($master) would need an inverter behind QN"
    }
    set inst [odb::dbInst_create $block [$db findMaster $scan_master] [db_name $name]]
    dict set new_cells [$inst getName] $inst
    set new_register($name) $inst
}
foreach item $eco_gates {
    lassign $item name master
    if {[dict exists $clock_gates $name]} { continue }
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name eco_$name]]
    dict set new_cells [$inst getName] $inst
    set new_gate($name) $inst
}

# Nets of the copied logic; a pin reference to a new register means the net on its QN
set new_nets {}
proc patch_net {name} {
    global new_nets block
    if {![dict exists $new_nets $name]} {
        set net [odb::dbNet_create $block [db_name eco_$name]]
        dict set new_nets $name $net
    }
    return [dict get $new_nets $name]
}
set register_qn {}
foreach item $eco_connections {
    lassign $item inst pin kind reference
    if {[dict exists $new_register_names $inst] && $pin eq "QN"} {
        dict set register_qn $inst $reference
    }
}

set sweep_seeds {}
set connected 0
foreach item $eco_connections {
    lassign $item inst_name pin kind reference reference_pin
    if {[dict exists $clock_gates $inst_name]} { continue }
    if {[dict exists $new_register_names $inst_name] && $pin eq "CLK"} { continue }
    switch $kind {
        new {
            set net [patch_net $reference]
        }
        port {
            set net [[$block findBTerm $reference] getNet]
        }
        pin {
            if {[dict exists $new_register_names $reference]} {
                set net [patch_net [dict get $register_qn $reference]]
            } else {
                set iterm [[$block findInst [db_name $reference]] findITerm $reference_pin]
                set net [$iterm getNet]
                if {$net == "NULL"} {
                    set net [odb::dbNet_create $block [db_name eco_[string map {. _} $reference]_$reference_pin]]
                    $iterm connect $net
                    puts "eco_edit: $reference/$reference_pin had no net, now [$net getName]"
                }
            }
        }
    }
    if {[info exists new_gate($inst_name)]} {
        set iterm [$new_gate($inst_name) findITerm $pin]
    } elseif {[info exists new_register($inst_name)]} {
        set iterm [$new_register($inst_name) findITerm $pin]
    } else {
        # a changed register: its D leaves the old cone for the copied one
        set iterm [[$block findInst [db_name $inst_name]] findITerm $pin]
        set old_net [$iterm getNet]
        $iterm disconnect
        lappend sweep_seeds $old_net
        touch_net $old_net
        puts "eco_edit: $inst_name/D from [$old_net getName] to [$net getName]"
    }
    $iterm connect $net
    touch_net $net
    incr connected
}
puts "eco_edit: [dict size $new_cells] cells and [dict size $new_nets] nets created, $connected pins connected"

# Dead logic: combinational cells whose outputs drive nothing, from the disconnected nets on
proc net_has_loads {net} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

proc sweepable {inst} {
    global kept_cells
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] != "NULL" || [dict exists $kept_cells [$inst getName]]} { return 0 }
    set outputs 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$iterm isSpecial]} { continue }
        if {[llength [$net getBTerms]] > 0} { return 0 }
        if {[$iterm isOutputSignal]} {
            incr outputs
            if {[net_has_loads $net]} { return 0 }
        }
    }
    return [expr {$outputs > 0 || [regexp {^TIE} [$master getName]]}]
}

set removed_nets {}
proc sweep {seeds} {
    global block removed_nets
    set removed 0
    # nets go by name, since a net met twice may be gone by then
    set frontier [lmap net $seeds {$net getName}]
    while {[llength $frontier] > 0} {
        set next {}
        foreach name [lsort -unique $frontier] {
            set net [$block findNet $name]
            if {$net == "NULL" || [net_has_loads $net]} { continue }
            set driver [driver_of $net]
            if {$driver == "NULL"} {
                if {[llength [$net getITerms]] == 0} {
                    touch_net $net
                    dict set removed_nets [$net getName] 1
                    odb::dbNet_destroy $net
                }
                continue
            }
            set inst [$driver getInst]
            if {![sweepable $inst]} { continue }
            log_change removed $inst
            set inputs {}
            foreach iterm [$inst getITerms] {
                set input [$iterm getNet]
                if {$input == "NULL" || [$iterm isSpecial]} { continue }
                touch_net $input
                if {[$iterm isInputSignal]} { lappend inputs [$input getName] }
            }
            odb::dbInst_destroy $inst
            incr removed
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                dict set removed_nets [$net getName] 1
                odb::dbNet_destroy $net
            }
            lappend next {*}$inputs
        }
        set frontier $next
    }
    return $removed
}
set swept [sweep $sweep_seeds]
puts "eco_edit: $swept dead cells removed"

# Placement: fill and decap recorded and taken out, every other cell locked
set fill {}
set held_status {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILL_* $name] && [regexp {^(DECAP|FILLER)} $master]} {
        lassign [$inst getLocation] x y
        lappend fill [list $name $master $x $y [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
        continue
    }
    if {[dict exists $new_cells $name]} { continue }
    dict set held_status $name [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        $inst setPlacementStatus LOCKED
    }
}
puts "eco_edit: [llength $fill] fill and decap cells taken out, [dict size $held_status] cells locked"

# Each new cell starts at the centroid of the placed pins on its nets
proc pin_centroid {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$iterm isSpecial]} { continue }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst == $inst || ![$other_inst isPlaced]} { continue }
            lassign [inst_center $other_inst] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] == 0} { return {} }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# cells that touch only other new cells wait for them
set unplaced [dict values $new_cells]
for {set round 0} {$round < 20 && [llength $unplaced] > 0} {incr round} {
    set waiting {}
    set located {}
    foreach inst $unplaced {
        set point [pin_centroid $inst]
        if {$point eq {}} {
            lappend waiting $inst
        } else {
            lappend located [list $inst $point]
        }
    }
    foreach item $located {
        lassign $item inst point
        lassign $point x y
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    if {[llength $located] == 0} { break }
    set unplaced $waiting
}
if {[llength $unplaced] > 0} {
    error "eco_edit: [llength $unplaced] new cells touch no placed cell, such as [[lindex $unplaced 0] getName]"
}

detailed_placement
foreach name [dict keys $held_status] {
    set inst [$block findInst $name]
    if {$inst != "NULL"} {
        $inst setPlacementStatus [dict get $held_status $name]
    }
}
set displacement 0
dict for {name inst} $new_cells {
    log_change added $inst
}

# Fill back where no new cell sits, under its own name, master, place and orientation
set new_boxes {}
dict for {name inst} $new_cells {
    set box [$inst getBBox]
    dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set displaced {}
foreach item $fill {
    lassign $item name master x y orient status
    set master_cell [$db findMaster $master]
    set x_end [expr {$x + [$master_cell getWidth]}]
    set overlap 0
    if {[dict exists $new_boxes $y]} {
        foreach span [dict get $new_boxes $y] {
            lassign $span low high
            if {$low < $x_end && $high > $x} { set overlap 1 }
        }
    }
    if {$overlap} {
        lappend displaced $item
        puts $changes [format "%-13s %-60s %-24s %10s %10s" fill_removed $name $master [microns $x] [microns $y]]
        continue
    }
    set inst [odb::dbInst_create $block $master_cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
}
puts "eco_edit: $restored fill and decap cells restored, [llength $displaced] displaced by new cells"

# Scan plan: every APB-clock flop counts into group 3, a core flop into the slice where it was placed
set groups {0 1 2 3}
set new_group {}
set apb_registers {}
foreach item $eco_connections {
    lassign $item inst pin kind reference
    if {[dict exists $new_register_names $inst] && $pin eq "CLK" && $kind eq "new"} {
        dict set apb_registers $inst 1
    }
}
foreach item $eco_new_registers {
    set name [lindex $item 0]
    if {[dict exists $apb_registers $name]} {
        dict set new_group $name 3
        continue
    }
    set x [ord::dbu_to_microns [lindex [inst_center $new_register($name)] 0]]
    set group 3
    foreach edge [lrange $slice_edges 0 2] candidate {0 1 2} {
        if {$x <= $edge} {
            set group $candidate
            break
        }
    }
    dict set new_group $name $group
}

set total 0
foreach group $groups {
    set count_before($group) 0
    for {set index 0} {$index < $chains_per_group} {incr index} {
        incr count_before($group) [llength $chain_order([expr {$group * $chains_per_group + $index}])]
    }
    set count_new($group) 0
    incr total $count_before($group)
}
dict for {name group} $new_group {
    incr count_new($group)
    incr total
}

# Equal groups as far as the count allows; of the ways to hand out the remainder, the one that moves
# the fewest flops across slice edges
set base [expr {$total / 4}]
set extra [expr {$total % 4}]
set best_moves ""
for {set mask 0} {$mask < 16} {incr mask} {
    set ones 0
    foreach group $groups { incr ones [expr {($mask >> $group) & 1}] }
    if {$ones != $extra} { continue }
    set flows {}
    set flow 0
    set moves 0
    foreach group {0 1 2} {
        set flow [expr {$flow + $count_before($group) + $count_new($group) - ($base + (($mask >> $group) & 1))}]
        lappend flows $flow
        incr moves [expr {abs($flow)}]
    }
    if {$best_moves eq "" || $moves < $best_moves} {
        lassign [list $moves $flows $mask] best_moves best_flows best_mask
    }
}
foreach group $groups {
    set group_target($group) [expr {$base + (($best_mask >> $group) & 1)}]
}

# The flops nearest each slice edge cross it: a core flop on a leaf of its group's tree, no chain end
proc chain_end {inst} {
    global chain_order chain_of
    set order $chain_order($chain_of([$inst getId]))
    return [expr {[lindex $order 0] == $inst || [lindex $order end] == $inst}]
}

set moved_flops {}
foreach boundary {0 1 2} flow $best_flows {
    if {$flow == 0} { continue }
    set from [expr {$flow > 0 ? $boundary : $boundary + 1}]
    set to [expr {$flow > 0 ? $boundary + 1 : $boundary}]
    set edge [ord::microns_to_dbu [lindex $slice_edges $boundary]]
    set candidates {}
    for {set index 0} {$index < $chains_per_group} {incr index} {
        foreach inst $chain_order([expr {$from * $chains_per_group + $index}]) {
            set clock_net [[$inst findITerm CLK] getNet]
            if {![dict exists $tree_of_net [$clock_net getName]] || [dict get $tree_of_net [$clock_net getName]] ne $from} { continue }
            if {[chain_end $inst]} { continue }
            lappend candidates [list [expr {abs([lindex [inst_center $inst] 0] - $edge)}] $inst]
        }
    }

    # of the 200 flops nearest the edge, those nearest a sink of the other tree
    set sinks {}
    dict for {name info} [dict get $leaf_info $to] {
        lappend sinks {*}[lindex $info 2]
    }
    set ranked {}
    foreach item [lrange [lsort -integer -index 0 $candidates] 0 199] {
        set inst [lindex $item 1]
        lassign [inst_center $inst] x y
        set nearest ""
        foreach sink $sinks {
            set gap [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}]
            if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
        }
        lappend ranked [list $nearest $inst]
    }
    foreach item [lrange [lsort -integer -index 0 $ranked] 0 [expr {abs($flow) - 1}]] {
        lappend moved_flops [list [lindex $item 1] $from $to]
    }
}

set plan [open $::env(ECO_SCAN_PLAN) w]
fconfigure $plan -buffering line
puts $plan "Scan plan of the ECO: [expr {$total - [dict size $new_group]}] scan flops before, [dict size $new_group] new, $total after"
puts $plan [format "%-6s %8s %6s %8s %8s %8s" group before new "moved in" "moved out" after]
foreach group $groups {
    set moved_in($group) 0
    set moved_out($group) 0
}
foreach item $moved_flops {
    lassign $item inst from to
    incr moved_out($from)
    incr moved_in($to)
}
foreach group $groups {
    set after [expr {$count_before($group) + $count_new($group) + $moved_in($group) - $moved_out($group)}]
    if {$after != $group_target($group)} {
        error "eco_edit: group $group would hold $after scan flops, not $group_target($group)"
    }
    puts $plan [format "%-6s %8d %6d %8d %8d %8d" $group $count_before($group) $count_new($group) \
        $moved_in($group) $moved_out($group) $after]
}
puts $plan "slice edges at x = $slice_edges um; flops across the edges between groups 0|1, 1|2, 2|3: $best_flows (negative: west)"
puts $plan ""
puts $plan [format "%-8s %-50s %5s %5s %10s" new register group "x um" "y um"]
dict for {name group} $new_group {
    lassign [inst_center $new_register($name)] x y
    puts $plan [format "%-8s %-50s %5s %10s %10s" [expr {[dict exists $apb_registers $name] ? "pclk" : "core"}] $name $group \
        [microns $x] [microns $y]]
}
puts $plan ""
puts $plan [format "%-50s %5s %5s %10s %10s" "moved flop" from to "x um" "y um"]
foreach item $moved_flops {
    lassign $item inst from to
    lassign [inst_center $inst] x y
    puts $plan [format "%-50s %5s %5s %10s %10s" [flat_name [$inst getName]] $from $to [microns $x] [microns $y]]
}
puts "eco_edit: scan plan: groups [lmap group $groups {set count_before($group)}] before,\
    new [lmap group $groups {set count_new($group)}], after [lmap group $groups {set group_target($group)}],\
    [llength $moved_flops] flops across slice edges ($best_flows)"

# Clock: a leaf of the flop's own tree near it, whose sinks' mean arrival is nearest the group's
proc choose_leaf {tree group point} {
    global leaf_info group_mean
    set distances {}
    dict for {name info} [dict get $leaf_info $tree] {
        lassign $info net mean sinks
        set nearest ""
        foreach sink $sinks {
            set gap [distance $sink $point]
            if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
        }
        lappend distances [list $nearest $name $mean]
    }
    # leaves within 10 um, or within 3 um of the nearest one
    set distances [lsort -integer -index 0 $distances]
    set reach [expr {max([ord::microns_to_dbu 10], [lindex $distances 0 0] + [ord::microns_to_dbu 3])}]
    set candidates {}
    foreach item $distances {
        if {[lindex $item 0] <= $reach} { lappend candidates $item }
    }
    set best ""
    foreach item $candidates {
        lassign $item gap name mean
        set off [expr {abs($mean - [dict get $group_mean $group])}]
        if {$best eq "" || $off < $best_off} {
            lassign [list $item $off] best best_off
        }
    }
    return $best
}

set clock_report [open $out_dir/eco_clock_leaves.rpt w]
fconfigure $clock_report -buffering line
puts $clock_report [format "%-50s %-5s %-5s %-45s %10s %10s %8s %10s" flop tree group leaf "leaf ps" "group ps" sinks "reach um"]
proc hang_on_leaf {inst tree group kind} {
    global leaf_info group_mean clock_report
    set point [inst_center $inst]
    lassign [choose_leaf $tree $group $point] gap name mean
    set net [lindex [dict get $leaf_info $tree $name] 0]
    set clock_pin [$inst findITerm CLK]
    set old [$clock_pin getNet]
    if {$old != "NULL"} {
        touch_net $old
        $clock_pin disconnect
    }
    $clock_pin connect $net
    touch_net $net
    puts $clock_report [format "%-50s %-5s %-5s %-45s %10.1f %10.1f %8d %10s" [flat_name [$inst getName]] $tree $group $name \
        $mean [dict get $group_mean $group] [llength [lindex [dict get $leaf_info $tree $name] 2]] [microns $gap]]
    puts [format "eco_edit: %s %s on leaf %s of tree %s (leaf %.1f ps, group %s %.1f ps, %s um away)" $kind \
        [flat_name [$inst getName]] $name $tree $mean $group [dict get $group_mean $group] [microns $gap]]
}
dict for {name group} $new_group {
    set tree [expr {[dict exists $apb_registers $name] ? "pclk" : $group}]
    hang_on_leaf $new_register($name) $tree $group "new flop"
}
foreach item $moved_flops {
    lassign $item inst from to
    hang_on_leaf $inst $to $to "moved flop"
    log_change sink_moved $inst
}
close $clock_report

# Restitch. A hop is the net that feeds a flop's SI; a flop goes in between two chain neighbours.
proc insertion_cost {order index point} {
    set before [inst_center [lindex $order $index]]
    set after [inst_center [lindex $order [expr {$index + 1}]]]
    return [expr {[distance $before $point] + [distance $point $after] - [distance $before $after]}]
}

proc best_insertion {chain point} {
    global chain_order
    set order $chain_order($chain)
    set best ""
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
        set cost [insertion_cost $order $index $point]
        if {$best eq "" || $cost < $best} {
            lassign [list $cost $index] best best_index
        }
    }
    return [list $best $best_index]
}

proc unlink_flop {inst} {
    global chain_order chain_of sweep_seeds
    set chain $chain_of([$inst getId])
    set index [lsearch -exact $chain_order($chain) $inst]
    set following [lindex $chain_order($chain) [expr {$index + 1}]]
    set feed [[$inst findITerm SI] getNet]
    set following_pin [$following findITerm SI]
    set old [$following_pin getNet]
    $following_pin disconnect
    $following_pin connect $feed
    [$inst findITerm SI] disconnect
    touch_net $feed
    touch_net $old
    lappend sweep_seeds $old
    set chain_order($chain) [lreplace $chain_order($chain) $index $index]
    unset chain_of([$inst getId])
}

proc link_flop {inst chain index} {
    global chain_order chain_of
    set following [lindex $chain_order($chain) [expr {$index + 1}]]
    set following_pin [$following findITerm SI]
    set feed [$following_pin getNet]
    $following_pin disconnect
    [$inst findITerm SI] connect $feed
    set output [[$inst findITerm QN] getNet]
    if {$output == "NULL"} {
        set output [odb::dbNet_create [ord::get_db_block] [$inst getName]_eco_qn]
        [$inst findITerm QN] connect $output
    }
    $following_pin connect $output
    touch_net $feed
    touch_net $output
    set chain_order($chain) [linsert $chain_order($chain) [expr {$index + 1}] $inst]
    set chain_of([$inst getId]) $chain
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set original_ends($chain) [list [lindex $chain_order($chain) 0] [lindex $chain_order($chain) end]]
}
set sweep_seeds {}
set incoming {}
foreach item $moved_flops {
    lassign $item inst from to
    unlink_flop $inst
    lappend incoming [list $inst $to]
}
dict for {name group} $new_group {
    set inst $new_register($name)
    lappend incoming [list $inst $group]
}
foreach item $incoming {
    lassign $item inst group
    set best ""
    for {set index 0} {$index < $chains_per_group} {incr index} {
        set chain [expr {$group * $chains_per_group + $index}]
        lassign [best_insertion $chain [inst_center $inst]] cost position
        if {$best eq "" || $cost < $best} {
            lassign [list $cost $chain $position] best best_chain best_position
        }
    }
    if {[[$inst findITerm SE] getNet] == "NULL"} {
        set neighbour [lindex $chain_order($best_chain) $best_position]
        [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
        touch_net [[$neighbour findITerm SE] getNet]
    }
    link_flop $inst $best_chain $best_position
}

# Chains of a group within one flop again: flops pass to the neighbouring column of the same group,
# each the one of the longer chain that joins the shorter at the least extra wire
set transfers 0
foreach group $groups {
    set chains [lmap index {0 1 2 3} {expr {$group * $chains_per_group + $index}}]
    set chain_base [expr {$group_target($group) / 4}]
    set chain_extra [expr {$group_target($group) % 4}]
    set best_flows ""
    foreach combination {{0 0 0 0} {1 0 0 0} {0 1 0 0} {0 0 1 0} {0 0 0 1} {1 1 0 0} {1 0 1 0} {1 0 0 1} {0 1 1 0}
                         {0 1 0 1} {0 0 1 1} {1 1 1 0} {1 1 0 1} {1 0 1 1} {0 1 1 1}} {
        if {[tcl::mathop::+ {*}$combination] != $chain_extra} { continue }
        set flows {}
        set flow 0
        set cost 0
        foreach chain [lrange $chains 0 2] bonus [lrange $combination 0 2] {
            set flow [expr {$flow + [llength $chain_order($chain)] - ($chain_base + $bonus)}]
            lappend flows $flow
            incr cost [expr {abs($flow)}]
        }
        if {$best_flows eq "" || $cost < $best_cost} {
            lassign [list $flows $cost] best_flows best_cost
        }
    }
    foreach boundary {0 1 2} flow $best_flows {
        set west [lindex $chains $boundary]
        set east [lindex $chains [expr {$boundary + 1}]]
        lassign [expr {$flow > 0 ? [list $west $east] : [list $east $west]}] from to
        for {set step 0} {$step < abs($flow)} {incr step} {
            set to_x [lmap inst $chain_order($to) {lindex [inst_center $inst] 0}]
            set to_edge [expr {$to == $east ? [tcl::mathfunc::min {*}$to_x] : [tcl::mathfunc::max {*}$to_x]}]
            set order $chain_order($from)
            set candidates {}
            for {set index 1} {$index < [llength $order] - 1} {incr index} {
                set inst [lindex $order $index]
                lappend candidates [list [expr {abs([lindex [inst_center $inst] 0] - $to_edge)}] $index]
            }
            set best ""
            foreach item [lrange [lsort -integer -index 0 $candidates] 0 39] {
                set index [lindex $item 1]
                set inst [lindex $order $index]
                set saving [insertion_cost [lreplace $order $index $index] [expr {$index - 1}] [inst_center $inst]]
                lassign [best_insertion $to [inst_center $inst]] cost position
                if {$best eq "" || $cost - $saving < $best} {
                    lassign [list [expr {$cost - $saving}] $inst $position] best best_inst best_position
                }
            }
            unlink_flop $best_inst
            link_flop $best_inst $to $best_position
            puts $plan "transfer [flat_name [$best_inst getName]] from chain $from to chain $to"
            incr transfers
        }
    }
}
puts "eco_edit: $transfers flops passed between chains of one group to even their lengths"
set hops_swept [sweep $sweep_seeds]
puts "eco_edit: $hops_swept scan hop cells left without load removed"
close $plan

# The chains as now stitched, traced again, in the layout's report format. Chain ends stay the
# release's, none of which is a synchronizer's first stage.
set report [open $out_dir/scan_chains.rpt w]
puts $report [format "%-5s %-5s %-6s %-9s %-40s %s" chain group length inversions first last]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [trace_chain $chain] order inversions
    if {$order ne $chain_order($chain)} {
        error "eco_edit: chain $chain traces otherwise than stitched"
    }
    if {[list [lindex $order 0] [lindex $order end]] ne $original_ends($chain)} {
        error "eco_edit: chain $chain has new ends"
    }
    set group [expr {$chain / $chains_per_group}]
    foreach inst $order {
        set clock_net [[$inst findITerm CLK] getNet]
        set tree [dict get $tree_of_net [$clock_net getName]]
        if {$tree ne $group && !($tree eq "pclk" && $group == 3)} {
            error "eco_edit: chain $chain of group $group holds [$inst getName] on tree $tree"
        }
    }
    puts $report [format "%-5d %-5d %-6d %-9s %-40s %s" $chain $group [llength $order] \
        [expr {$inversions % 2 ? "odd" : "even"}] [flat_name [[lindex $order 0] getName]] [flat_name [[lindex $order end] getName]]]
    lappend lengths [llength $order]
}
puts $report "scan enable net $scan_enable_name; group slices end at x = $slice_edges um"
set apb_flops [expr {[regexp {group 3: (\d+)} $report_apb_line -> count] ? $count + [dict size $apb_registers] : 0}]
puts $report "APB-clock flops in group 3: $apb_flops; chain ends moved off synchronizer first stages: 0"
close $report
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} {
    error "eco_edit: chain lengths spread by $spread"
}
puts "eco_edit: 16 chains of [lsort -unique -integer $lengths] flops"

# Logs and checks
dict for {name net} $new_nets {
    touch_net $net
}
set nets_report [open $out_dir/eco_nets.rpt w]
foreach name [lsort [dict keys $touched_nets]] {
    if {[dict exists $removed_nets $name]} {
        set kind removed
    } elseif {[string match eco_* $name]} {
        set kind added
    } else {
        set kind changed
    }
    puts $nets_report [format "%-8s %s" $kind $name]
}
close $nets_report
close $changes
set counts {}
set channel [open $out_dir/eco_changes.rpt]
foreach line [split [string trim [read $channel]] "\n"] {
    dict incr counts [lindex $line 0]
}
close $channel
puts "eco_edit: changes $counts, [dict size $touched_nets] nets touched"

# The logs go with the database under its stage's name; eco_changes.rpt and eco_nets.rpt are those of
# the latest stage
file copy -force $out_dir/eco_changes.rpt $out_dir/9_1_edit_changes.rpt
file copy -force $out_dir/eco_nets.rpt $out_dir/9_1_edit_nets.rpt

global_connect
check_placement
write_db $out_dir/9_1_edit.odb
write_def $out_dir/9_1_edit.def
