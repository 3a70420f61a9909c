# Decap and filler in every row, the router's last pass over them, and its check

set flow_dir [file dirname [info script]]
source $flow_dir/backend_setup.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The kit's decap cells draw M1 inside their outline, so the router goes over the rows once more after
# them. Gaps narrower than a decap get plain filler, which draws only rails. Both flavours are given,
# since a gap takes the implant of the cells beside it.
set fill_masters {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
}
# The edge rows' placement blockages from the floorplan go, so that fill closes those rows too
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
filler_placement -prefix FILL_ $fill_masters
global_connect
check_placement

set route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit $::env(DRT_TIME_LIMIT_S)]
detailed_route {*}$route_args -output_drc $::env(REPORT_DIR)/drt_violations.rpt -verbose 1

# The router's checker afresh on the result; its report lists one marker per violation
set check_report $::env(REPORT_DIR)/drt_check.rpt
detailed_route -check_only -output_drc $check_report
set channel [open $check_report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "drt: $violations violations left by the router"

write_db $::env(STAGE_DIR)/7_drt.odb
write_def $::env(STAGE_DIR)/7_drt.def
if {$violations > 0} {
    puts "drt: STOP with $violations violations ($check_report)"
    exit 1
}
