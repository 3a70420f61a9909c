# Timing of the routed ECO in one mode at one corner, and repair of what misses. Release 1.1's cells,
# fill and taps included, are locked and dont_touch, so the repair sizes only the ECO's own cells and
# puts its buffers into the gaps that the ECO left. Left free, it shifted some 700 flops and taps.

set flow_dir [file dirname [info script]]
source $flow_dir/corner_setup.tcl
source $flow_dir/eco_wiring.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICGx*DC*}
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set step "$::env(ECO_MODE) $::env(CORNER)"
set repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : 1}]

proc slack_line {step when} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
        [sta::max_fanout_violation_count]}]
    puts [format "eco_timing: %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %d pins over limits %s" $step \
        $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold \
        [sta::time_sta_ui [sta::total_negative_slack_cmd min]] $limits $when]
    return [list $setup $hold $limits]
}

if {$repair} {
    file delete $::env(REPORT_DIR)/9_3_$::env(STAGE_NAME)_changes.rpt
}
# Hold is repaired to the margin of release 1.1's flow, whose worst hold was 5.6 ps at FF
set hold_margin 5
lassign [slack_line $step [expr {$repair ? "before repair" : "checked"}]] setup hold limits
if {$repair && ($setup < 0 || $hold < $hold_margin || $limits > 0)} {
    set start_cells [dict get [read_def_layout $::env(ECO_START_DEF) COMPONENTS] cells]
    set status {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            dict set status [$inst getName] [$inst getPlacementStatus]
            $inst setDoNotTouch 1
            $inst setPlacementStatus LOCKED
        }
    }
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    set route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit $::env(DRT_TIME_LIMIT_S)]
    set repair_args [list -setup_margin 0 -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] -route_args $route_args]
    if {$hold >= $hold_margin} {
        lappend repair_args -skip_hold
    }
    repair_routed_timing {*}$repair_args

    # The repair takes back bad rounds and may rebuild instances, so they are found again by name
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $status $name]} {
            $inst setDoNotTouch 0
            $inst setPlacementStatus [dict get $status $name]
        }
    }
    set changes [open $::env(REPORT_DIR)/9_3_$::env(STAGE_NAME)_changes.rpt w]
    set frozen 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![dict exists $before $name]} {
            puts $changes "added $name $now"
        } elseif {$now ne [dict get $before $name]} {
            puts $changes "changed $name $now was [dict get $before $name]"
            incr frozen [dict exists $start_cells $name]
        }
        dict unset before $name
    }
    dict for {name place} $before {
        puts $changes "removed $name $place"
        incr frozen [dict exists $start_cells $name]
    }
    close $changes
    if {$frozen > 0} {
        error "eco_timing: the repair changed or removed $frozen cells of release 1.1's layout"
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    slack_line $step "after repair"
}

if {$repair} {
    write_db $::env(STAGE_DIR)/9_3_$::env(STAGE_NAME).odb
    write_def $::env(STAGE_DIR)/9_3_$::env(STAGE_NAME).def
}
