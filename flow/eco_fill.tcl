# Decap and filler in the gaps that the ECO's cells left, the router's pass over them, and its check

set flow_dir [file dirname [info script]]
source $flow_dir/backend_setup.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Release 1.1's masters; the prefix keeps the new fill's names apart from release 1.1's FILL_ cells
set fill_masters {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
}
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
filler_placement -prefix ECO_FILL_ $fill_masters
global_connect
check_placement
set fill_area 0
foreach inst [$block getInsts] {
    if {[string match ECO_FILL_* [$inst getName]]} {
        set box [$inst getBBox]
        incr fill_area [expr {[$box dx] * [$box dy]}]
    }
}
puts [format "eco_fill: %d fill and decap cells added, %.2f um2" [expr {[llength [$block getInsts]] - $cells_before}] \
    [expr {$fill_area / double([$block getDbUnitsPerMicron]) ** 2}]]

# The kit's decap cells draw M1 inside their outline, so the router goes over the rows once more
set route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit $::env(DRT_TIME_LIMIT_S)]
detailed_route {*}$route_args -output_drc $::env(REPORT_DIR)/9_4_violations.rpt -verbose 1

set check_report $::env(REPORT_DIR)/9_4_check.rpt
detailed_route -check_only -output_drc $check_report
set channel [open $check_report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "eco_fill: $violations violations left by the router"

write_db $::env(STAGE_DIR)/9_4_fill.odb
write_def $::env(STAGE_DIR)/9_4_fill.def
if {$violations > 0} {
    puts "eco_fill: STOP with $violations violations ($check_report)"
    exit 1
}
