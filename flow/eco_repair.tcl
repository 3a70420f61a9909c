# Timing of the ECO's paths in one mode at one corner, and with ECO_REPAIR=1 their setup and hold
# repair. Only the cells and nets that the ECO added may change: every other cell and net is held by
# set_dont_touch and locked in place. New buffers take the place of fill, which goes only under them.

set flow_dir [file dirname [info script]]
source $flow_dir/corner_setup.tcl
source $flow_dir/clock_taps.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICGx*DC*}
set block [ord::get_db_block]
set db [ord::get_db]
set stage_dir $::env(STAGE_DIR)
set step $::env(ECO_STEP)
set repair $::env(ECO_REPAIR)
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set input_name [file rootname [file tail $::env(STAGE_INPUT_DB)]]
set started [clock seconds]

# Change logs of the input database since release 1.1, one line an item: cells as kind, instance,
# master, x and y in um; nets as kind and name
proc read_log {path} {
    set channel [open $path]
    set lines {}
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] ne ""} { lappend lines $line }
    }
    close $channel
    return $lines
}

# Kind and name of a log line; names keep the database's backslashes, which a Tcl list would drop
proc log_fields {line} {
    regexp {^(\S+)\s+(\S+)} $line -> kind name
    return [list $kind $name]
}

proc microns {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc log_line {kind inst} {
    lassign [$inst getLocation] x y
    return [format "%-13s %-60s %-24s %10s %10s" $kind [$inst getName] [[$inst getMaster] getName] \
        [microns $x] [microns $y]]
}

proc is_fill {inst} {
    return [expr {[string match FILL_* [$inst getName]] && [regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]}]
}

set change_lines [read_log $stage_dir/${input_name}_changes.rpt]
set net_lines [read_log $stage_dir/${input_name}_nets.rpt]
set eco_cells {}
set moved_flops {}
foreach line $change_lines {
    lassign [log_fields $line] kind name
    switch $kind {
        added { dict set eco_cells $name 1 }
        sink_moved { dict set moved_flops $name 1 }
    }
}
set eco_nets {}
set touched_nets {}
foreach line $net_lines {
    lassign [log_fields $line] kind name
    if {$kind eq "added"} { dict set eco_nets $name 1 }
    dict set touched_nets $name $kind
}
foreach name [dict keys $eco_cells] {
    if {[$block findInst $name] == "NULL"} {
        error "eco_repair: $name of the change log is not in $input_name"
    }
}

# Parasitics: placement estimates for every net, then release 1.1's extracted values for each net that
# the ECO left alone. SPEF names escape more characters than the database does.
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc write_untouched_spef {source target touched} {
    set plain {}
    foreach name [dict keys $touched] {
        dict set plain [plain_name $name] 1
    }
    set in [open $source]
    set out [open $target w]
    fconfigure $in -buffering full -translation binary
    fconfigure $out -buffering full -translation binary
    set section header
    set dropped {}
    set skipping 0
    set kept 0
    set left_out 0
    while {[gets $in line] >= 0} {
        if {$skipping} {
            if {[string match {\*END*} $line]} { set skipping 0 }
            continue
        }
        switch -glob -- $line {
            {\*NAME_MAP*} { set section map }
            {\*PORTS*} { set section ports }
            {\*D_NET *} {
                set section nets
                if {[dict exists $dropped [lindex $line 1]]} {
                    set skipping 1
                    incr left_out
                    continue
                }
                incr kept
            }
            default {
                if {$section eq "map" && [regexp {^(\*\d+) (.*)$} $line -> id name] && [dict exists $plain [plain_name $name]]} {
                    dict set dropped $id 1
                }
            }
        }
        puts $out $line
    }
    close $in
    close $out
    return [list $kept $left_out]
}

estimate_parasitics -placement
set spef_copy $stage_dir/${step}_untouched.spef
lassign [write_untouched_spef $::env(ECO_START_SPEF) $spef_copy $touched_nets] kept left_out
read_spef $spef_copy
puts "eco_repair: $step: $kept nets from $::env(ECO_START_SPEF), $left_out touched nets on placement estimates"

# Endpoints of the touched paths: those behind a new cell or a touched signal net, and those launched
# or captured by a new flop or by a flop moved to another tree
proc touched_endpoints {} {
    global block eco_cells moved_flops touched_nets
    set sources {}
    foreach name [concat [dict keys $eco_cells] [dict keys $moved_flops]] {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] == "NULL" || [$iterm isSpecial]} { continue }
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sources [sta::db_to_sta_pin $iterm]
            }
        }
    }
    dict for {name kind} $touched_nets {
        set net [$block findNet $name]
        if {$net == "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend sources [sta::db_to_sta_pin $iterm] }
        }
    }
    set endpoints {}
    foreach pin [get_fanout -from $sources -endpoints_only] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} { continue }
        lappend endpoints $pin
    }
    return $endpoints
}

proc endpoint_slacks {endpoints side} {
    set slacks {}
    foreach pin $endpoints {
        set slack [get_property $pin slack_$side]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            lappend slacks [list $slack [get_full_name $pin] $pin]
        }
    }
    return [lsort -real -index 0 $slacks]
}

# A touched path: a new or moved flop launches or captures it, or it passes a new cell or a touched
# net. An endpoint behind a touched net may have its worst path elsewhere.
proc path_touched {pin side} {
    global eco_cells moved_flops touched_nets nets_before
    set path_end [lindex [find_timing_paths -to $pin -path_delay $side] 0]
    if {$path_end eq ""} { return 0 }
    foreach point [get_property $path_end points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm == "NULL"} { continue }
        set name [[$iterm getInst] getName]
        if {[dict exists $eco_cells $name] || [dict exists $moved_flops $name]} { return 1 }
        set net [$iterm getNet]
        if {$net == "NULL"} { continue }
        if {[dict exists $touched_nets [$net getName]]} { return 1 }
        if {[info exists nets_before] && ![dict exists $nets_before [$net getName]]} { return 1 }
    }
    return 0
}

proc worst_touched {slacks side} {
    foreach item $slacks {
        if {[path_touched [lindex $item 2] $side]} { return [lindex $item 0] }
    }
    return ""
}

proc slack_text {value} {
    return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

set timing_table $stage_dir/9_2_timing_[expr {$repair ? "repair" : $::env(ECO_REPORT_LABEL)}]_${step}.txt
proc timing_line {label} {
    global step timing_table
    set endpoints [touched_endpoints]
    set setup [endpoint_slacks $endpoints max]
    set hold [endpoint_slacks $endpoints min]
    set setup_touched [worst_touched $setup max]
    set hold_touched [worst_touched $hold min]
    set line [format "%-10s %-8s %9.1f %9.1f %9d %9s %9s %9s %9s" $step $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [llength $endpoints] [slack_text [lindex $setup 0 0]] [slack_text [lindex $hold 0 0]] \
        [slack_text $setup_touched] [slack_text $hold_touched]]
    puts "eco_repair: $line"
    set channel [open $timing_table a]
    puts $channel $line
    close $channel
    return [list $setup $hold $setup_touched $hold_touched]
}

file delete $timing_table
# Endpoints under the margins, each with whether its worst path is a touched one
proc write_endpoints {path setup hold} {
    global setup_margin hold_margin step input_name
    set report [open $path w]
    puts $report "Endpoints behind the ECO under $setup_margin ps setup or $hold_margin ps hold, $step, $input_name"
    puts $report [format "%-6s %10s %-8s %s" check "slack ps" path endpoint]
    foreach {side slacks margin check} [list max $setup $setup_margin setup min $hold $hold_margin hold] {
        foreach item $slacks {
            lassign $item slack name pin
            if {$slack >= $margin} { break }
            puts $report [format "%-6s %10.1f %-8s %s" $check $slack [expr {[path_touched $pin $side] ? "touched" : "other"}] $name]
        }
    }
    close $report
}

set label [expr {$repair ? "start" : $::env(ECO_REPORT_LABEL)}]
lassign [timing_line $label] setup hold
write_endpoints $stage_dir/9_2_${step}_$label.rpt $setup $hold

if {!$repair} {
    file delete $spef_copy
    exit
}

# Every cell and net as the repair finds them, to show afterwards that only the ECO's own changed
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    dict set nets_before [$net getName] [net_signature $net]
}

proc marked_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] { incr count [$inst isDoNotTouch] }
    foreach net [[ord::get_db_block] getNets] { incr count [$net isDoNotTouch] }
    return $count
}
set marked_before [marked_count]

# Held: every cell but the ECO's and the fill, every net but the ECO's new ones, the touched ones too.
# The marks are taken off again at the end, but for those that the database had before.
set held_cells {}
set held_status {}
foreach inst [$block getInsts] {
    if {[dict exists $eco_cells [$inst getName]] || [is_fill $inst]} { continue }
    if {![$inst isDoNotTouch]} { lappend held_cells [sta::db_inst_to_sta $inst] }
    dict set held_status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        $inst setPlacementStatus LOCKED
    }
}
set held_nets {}
set marked_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    if {[$net isDoNotTouch]} { incr marked_nets }
    if {![dict exists $eco_nets [$net getName]] && ![$net isDoNotTouch]} {
        lappend held_nets [sta::db_net_to_sta $net]
    }
}
set_dont_touch $held_cells
set_dont_touch $held_nets
puts "eco_repair: $step: [dict size $held_status] cells and [expr {[llength $held_nets] + $marked_nets}] nets held,\
    [dict size $eco_cells] cells and [dict size $eco_nets] nets free"

# What the repair changed; a held cell or net that changed ends the stage
proc cell_changes {} {
    global block cells_before eco_cells
    set added {}
    set resized {}
    set moved {}
    set removed {}
    set faults {}
    set present {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $cells_before $name]} {
            lappend added $inst
            continue
        }
        lassign [dict get $cells_before $name] master location orient
        set changed {}
        if {[[$inst getMaster] getName] ne $master} { lappend changed resized }
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend changed moved }
        if {[llength $changed] == 0} { continue }
        if {![dict exists $eco_cells $name]} {
            lappend faults "held cell $name $changed"
        } elseif {"resized" in $changed} {
            lappend resized $inst
        } else {
            lappend moved $inst
        }
    }
    dict for {name info} $cells_before {
        if {![dict exists $present $name]} { lappend removed $name }
    }
    return [list $added $resized $moved $removed $faults]
}

proc check_nets {} {
    global block nets_before eco_nets split_nets
    set added {}
    set removed {}
    set faults {}
    set present {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} { continue }
        set name [$net getName]
        dict set present $name 1
        if {![dict exists $nets_before $name]} {
            lappend added $name
        } elseif {![dict exists $eco_nets $name] && ![dict exists $split_nets $name]
                  && [net_signature $net] ne [dict get $nets_before $name]} {
            lappend faults "held net $name changed its pins"
        }
    }
    dict for {name pins} $nets_before {
        if {[dict exists $present $name]} { continue }
        if {[dict exists $eco_nets $name]} {
            lappend removed $name
        } else {
            lappend faults "held net $name removed"
        }
    }
    return [list $added $removed $faults]
}

proc check_held {} {
    global eco_cells
    lassign [cell_changes] added resized moved removed faults
    lassign [check_nets] nets_added nets_removed net_faults
    set faults [concat $faults $net_faults]
    foreach name $removed {
        if {![dict exists $eco_cells $name] && ![string match FILL_* $name]} { lappend faults "held cell $name removed" }
    }
    if {[llength $faults] > 0} {
        foreach fault [lrange $faults 0 19] { puts "eco_repair: FAULT $fault" }
        error "eco_repair: [llength $faults] held cells or nets changed"
    }
    return [list $added $resized $moved $nets_added $nets_removed]
}

# Placement of the new and resized cells: the fill in a window around each is taken out, every other
# cell stays locked, and the fill that no cell covers afterwards goes back under its own name
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach_x [ord::microns_to_dbu 10]
set row_origin [[[lindex [$block getRows] 0] getBBox] yMin]
foreach row [$block getRows] {
    set row_origin [expr {min($row_origin, [[$row getBBox] yMin])}]
}
proc row_spans {insts reach_x rows} {
    global row_height row_origin
    set spans {}
    foreach inst $insts {
        set box [$inst getBBox]
        # keys are row bottoms, also for a cell that is not yet on a row
        set bottom [expr {$row_origin + ([$box yMin] - $row_origin) / $row_height * $row_height}]
        for {set y [expr {$bottom - $rows * $row_height}]} {$y < [$box yMax] + $rows * $row_height} {incr y $row_height} {
            dict lappend spans $y [list [expr {[$box xMin] - $reach_x}] [expr {[$box xMax] + $reach_x}]]
        }
    }
    return $spans
}

proc overlaps {spans inst} {
    set box [$inst getBBox]
    if {![dict exists $spans [$box yMin]]} { return 0 }
    foreach span [dict get $spans [$box yMin]] {
        lassign $span low high
        if {$low < [$box xMax] && $high > [$box xMin]} { return 1 }
    }
    return 0
}

set fill_removed {}
proc place_changed {targets} {
    global block db eco_cells reach_x fill_removed step
    set windows [row_spans $targets $reach_x 2]
    set fill {}
    foreach inst [$block getInsts] {
        if {[is_fill $inst] && [overlaps $windows $inst]} {
            lassign [$inst getLocation] x y
            lappend fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
            odb::dbInst_destroy $inst
        }
    }
    set target_names {}
    foreach inst $targets {
        dict set target_names [$inst getName] [$inst getLocation]
        $inst setPlacementStatus PLACED
    }
    # the fill left in place is locked too, or the legalizer counts it among the cells to place
    set status {}
    foreach inst [$block getInsts] {
        if {[dict exists $target_names [$inst getName]] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} { continue }
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {name value} $status {
        [$block findInst $name] setPlacementStatus $value
    }
    set displacement 0
    dict for {name location} $target_names {
        lassign $location x y
        lassign [[$block findInst $name] getLocation] new_x new_y
        incr displacement [expr {abs($new_x - $x) + abs($new_y - $y)}]
    }
    set covered [row_spans $targets 0 0]
    set displaced 0
    foreach item $fill {
        lassign $item name master x y orient placement
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $placement
        if {[overlaps $covered $inst]} {
            lappend fill_removed [log_line fill_removed $inst]
            odb::dbInst_destroy $inst
            incr displaced
        }
    }
    global_connect
    puts "eco_repair: $step: [llength $targets] cells placed in windows of [llength $fill] fill and decap cells,\
        $displaced of those displaced, [microns $displacement] um moved in all"
}

proc set_parasitics {} {
    global spef_copy
    estimate_parasitics -placement
    read_spef $spef_copy
}

# Hold where the repair may not buffer: at an endpoint whose worst early path the ECO touched, a
# buffer goes in front of that pin alone, so that the other loads of its net keep their paths. Each
# round adds one buffer to each endpoint still under the margin.
set split_nets {}
proc pad_hold {margin} {
    global block split_nets step
    set padded 0
    for {set round 0} {$round < 4} {incr round} {
        set added 0
        foreach item [endpoint_slacks [touched_endpoints] min] {
            lassign $item slack name pin
            if {$slack >= $margin} { break }
            set iterm [sta::sta_to_db_pin $pin]
            set inst [$iterm getInst]
            set net [$iterm getNet]
            if {![path_touched $pin min]} { continue }
            set location [lmap value [iterm_location $iterm] {ord::dbu_to_microns $value}]
            set marks [list [$inst isDoNotTouch] [$net isDoNotTouch]]
            $inst setDoNotTouch 0
            $net setDoNotTouch 0
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] -location $location \
                -buffer_name eco_hold -net_name eco_hold
            $inst setDoNotTouch [lindex $marks 0]
            $net setDoNotTouch [lindex $marks 1]
            dict set split_nets [$net getName] 1
            puts [format "eco_repair: %s: hold buffer at %s (%.1f ps)" $step $name $slack]
            incr added
        }
        if {$added == 0} { break }
        incr padded $added
        set_parasitics
    }
    return $padded
}

# Rounds of repair and placement, until the touched paths keep their margins where they stand
set repair_args [list -skip_cell_moves -skip_placing_again -copy_registers off]
for {set round 1} {$round <= 3} {incr round} {
    if {$::env(CORNER) eq "SS"} {
        repair_design
        repair_timing -setup -setup_margin $setup_margin {*}$repair_args
    }
    repair_timing -hold -hold_margin $hold_margin {*}$repair_args
    set_parasitics
    pad_hold $hold_margin
    lassign [check_held] added resized moved
    set targets {}
    foreach inst [concat $added $resized $moved] {
        if {[$inst getPlacementStatus] ne "LOCKED"} { lappend targets $inst }
    }
    if {[llength $targets] > 0} {
        place_changed $targets
    }
    set_parasitics
    lassign [timing_line round$round] setup hold setup_touched hold_touched
    set setup_met [expr {$::env(CORNER) ne "SS" || $setup_touched eq "" || $setup_touched >= $setup_margin}]
    set hold_met [expr {$hold_touched eq "" || $hold_touched >= $hold_margin}]
    if {[llength $targets] == 0 || ($setup_met && $hold_met)} { break }
}
dict for {name status} $held_status {
    set inst [$block findInst $name]
    if {$inst != "NULL"} { $inst setPlacementStatus $status }
}
unset_dont_touch $held_cells
unset_dont_touch $held_nets
if {[marked_count] != $marked_before} {
    error "eco_repair: [marked_count] dont_touch marks left, the input had $marked_before"
}
check_placement
lassign [check_held] added resized moved nets_added nets_removed
file delete $spef_copy
lassign [timing_line end] setup hold
write_endpoints $stage_dir/9_2_${step}_end.rpt $setup $hold

# Change logs of the output database: the input's lines with the ECO cells where they now stand, the
# cells and nets added here, and the fill that new cells displaced
set output $::env(ECO_OUTPUT)
set present_added {}
foreach inst $added {
    dict set present_added [$inst getName] $inst
}
set channel [open $stage_dir/${output}_changes.rpt w]
set dropped 0
foreach line $change_lines {
    lassign [log_fields $line] kind name
    set inst [$block findInst $name]
    if {$kind eq "added"} {
        if {$inst == "NULL"} {
            incr dropped
            continue
        }
        puts $channel [log_line added $inst]
    } else {
        puts $channel $line
    }
}
set buffers 0
foreach inst $added {
    if {[is_fill $inst]} { continue }
    puts $channel [log_line added $inst]
    incr buffers
}
foreach line $fill_removed {
    puts $channel $line
}
close $channel

set removed_nets {}
foreach name $nets_removed {
    dict set removed_nets $name 1
}
set channel [open $stage_dir/${output}_nets.rpt w]
foreach line $net_lines {
    lassign [log_fields $line] kind name
    if {$kind eq "added" && [dict exists $removed_nets $name]} { continue }
    puts $channel $line
}
foreach name $nets_added {
    puts $channel [format "%-8s %s" added $name]
}
foreach name [dict keys $split_nets] {
    if {![dict exists $touched_nets $name]} {
        puts $channel [format "%-8s %s" changed $name]
    }
}
close $channel
puts "eco_repair: $step: [expr {$buffers}] cells added, [llength $resized] ECO cells resized, $dropped ECO cells\
    removed, [llength $fill_removed] fill and decap cells displaced, [llength $nets_added] nets added,\
    [llength $nets_removed] removed, [expr {[clock seconds] - $started}] s"

write_db $stage_dir/$output.odb
write_def $stage_dir/$output.def
