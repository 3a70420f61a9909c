# Final checks of the ECO layout, its database, DEF, netlist and timing, and the routing stages' changes

set flow_dir [file dirname [info script]]
source $flow_dir/backend_setup.tcl
source $flow_dir/eco_wiring.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Every row full: the cells on each row line add up to the rows' width
set block [ord::get_db_block]
set row_width {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr row_width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set cell_width {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    dict incr cell_width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set free 0
dict for {y width} $row_width {
    set used [expr {[dict exists $cell_width $y] ? [dict get $cell_width $y] : 0}]
    incr free [expr {$width - $used}]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
puts "eco_final: [expr {$free / $site_width}] free sites left in [dict size $row_width] row lines"

set wiring_faults [check_wiring]
puts "eco_final: $wiring_faults wiring faults"
if {$free > 0 || $wiring_faults > 0} {
    error "eco_final: rows left open or wiring faults"
}

set stage_dir $::env(STAGE_DIR)
write_db $stage_dir/9_final.odb
write_def $stage_dir/9_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $stage_dir/9_final.v

# Changes of the routing stages: wiring against release 1.1's layout, cells against the routing
# stages' input
set start [read_def_layout $::env(ECO_START_DEF)]
set input [read_def_layout $stage_dir/9_3_input.def COMPONENTS]
set final [read_def_layout $stage_dir/9_final.def]
set touched [touched_nets $start $final]
set rerouted [rerouted_nets $start $final]
set counts {touched 0 neighbour 0 touched_clock 0 neighbour_clock 0}
set report [open $::env(REPORT_DIR)/eco_route_changes.rpt w]
puts $report "# Routing stages of the ECO against release 1.1's routed layout ($::env(ECO_START_DEF)) and the routing input"
puts $report "# rerouted NET touched|neighbour USE: wiring differs from release 1.1's"
foreach net $rerouted {
    set kind [expr {[dict exists $touched $net] && [dict get $touched $net] ne "wiring" ? "touched" : "neighbour"}]
    set use [dict get $final use $net]
    dict incr counts [expr {$use eq "CLOCK" ? "${kind}_clock" : $kind}]
    puts $report "rerouted $net $kind $use"
}
puts $report {# fill|added|resized|moved|removed NAME MASTER X Y ORIENT [OLD]: cells against the routing input}
set fill 0
set repaired {}
foreach line [cell_changes $input $final] {
    lassign $line kind name master
    if {$kind eq "added" && [regexp {^(FILLER|DECAP)} $master]} {
        incr fill
        puts $report "fill [lrange $line 1 end]"
    } else {
        dict incr repaired $kind
        puts $report $line
    }
}
close $report
puts "eco_final: [llength $rerouted] nets rerouted against release 1.1: [dict get $counts touched] touched and\
    [dict get $counts neighbour] neighbour signal nets, [dict get $counts touched_clock] touched and\
    [dict get $counts neighbour_clock] neighbour clock nets"
puts "eco_final: $fill fill and decap cells added; other cells against the routing input: [expr {[dict size $repaired] ? $repaired : "none"}]"

# Timing at both corners on extracted wires; the database and DEF are written first, since
# extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/9_final.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
timing_summary eco_final
source $flow_dir/clock_taps.tcl
report_group_latency $::env(REPORT_DIR)/9_final_clocks.rpt
puts "eco_final: clock latency by group, late at SS and early at FF"
set channel [open $::env(REPORT_DIR)/9_final_clocks.rpt]
foreach line [split [string trimright [read $channel]] "\n"] {
    puts "eco_final: $line"
}
close $channel
set report_path $::env(REPORT_DIR)/9_final_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $report_path
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $report_path
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_path
foreach scene {slow fast} {
    report_clock_latency -scenes $scene -digits 1 >> $report_path
}
report_wire_length -summary -detailed_route >> $report_path
report_design_area
