# Final checks, database, DEF, netlist and timing on extracted wires

set flow_dir [file dirname [info script]]
source $flow_dir/backend_setup.tcl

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
puts "final: [expr {$free / $site_width}] free sites left in [dict size $row_width] row lines"

set wiring_faults [check_wiring]
puts "final: $wiring_faults wiring faults"
if {$free > 0 || $wiring_faults > 0} {
    error "final: rows left open or wiring faults"
}

write_db $::env(STAGE_DIR)/8_final.odb
write_def $::env(STAGE_DIR)/8_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(STAGE_DIR)/8_final.v

# Timing at both corners on extracted wires; the database and DEF are written first, since
# extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/8_final.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
timing_summary final
source $flow_dir/clock_taps.tcl
report_group_latency $::env(REPORT_DIR)/final_clocks.rpt
puts "final: clock latency by group, late at SS and early at FF"
set channel [open $::env(REPORT_DIR)/final_clocks.rpt]
foreach line [split [string trimright [read $channel]] "\n"] {
    puts "final: $line"
}
close $channel
set report_path $::env(REPORT_DIR)/final_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $report_path
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $report_path
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_path
foreach scene {slow fast} {
    report_clock_latency -scenes $scene -digits 1 >> $report_path
}
report_wire_length -summary -detailed_route >> $report_path
report_design_area
