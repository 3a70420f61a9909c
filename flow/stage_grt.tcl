# Global routing, timing repair on its wires, and the judgement before detailed routing

set flow_dir [file dirname [info script]]
source $flow_dir/backend_setup.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Tracks held back for detailed routing. M2 and M3 keep the platform's margin for pin access; M4 and
# M6 carry the pass-through's long straight wires, and M6 is their only horizontal layer over the
# macro rows, so they get almost all of their tracks.
foreach {layer share} {M2 0.25 M3 0.2 M4 0.05 M5 0.1 M6 0.0 M7 0.1} {
    set_global_routing_layer_adjustment $layer $share
}

# gcell edges over their adjusted capacity, as the router's congestion report lists them
set congestion_report $::env(REPORT_DIR)/grt_congestion.rpt
proc overflow_count {path} {
    if {![file exists $path]} { return 0 }
    set channel [open $path]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

file delete $congestion_report
global_route -verbose -congestion_report_file $congestion_report
set overflow [overflow_count $congestion_report]
puts "grt: $overflow gcell edges over capacity after the first route"
estimate_parasitics -global_routing
timing_summary grt_before_repair

# Repair on the global routes, then the touched nets are routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
set overflow [overflow_count $congestion_report]
puts "grt: $overflow gcell edges over capacity after repair"
estimate_parasitics -global_routing
timing_summary grt_after_repair

set report_path $::env(REPORT_DIR)/grt_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $report_path
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $report_path
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_path
report_wire_length -summary -global_route >> $report_path

write_db $::env(STAGE_DIR)/6_grt.odb
write_def $::env(STAGE_DIR)/6_grt.def
write_guides $::env(STAGE_DIR)/6_grt.guide
source $flow_dir/congestion_map.tcl
write_congestion_map $::env(STAGE_DIR)/6_grt.guide $::env(REPORT_DIR)/grt_congestion_map.rpt

# Detailed routing starts only with no overflow and timing within reach of the clock
if {$overflow > 0} {
    puts "grt: STOP with $overflow gcell edges over capacity ($congestion_report)"
    exit 1
}
set setup_floor $::env(GRT_SETUP_FLOOR_PS)
set hold_floor $::env(GRT_HOLD_FLOOR_PS)
foreach scene [sta::scenes] {
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    if {$setup < $setup_floor || $hold < $hold_floor} {
        puts [format "grt: STOP at %s: setup %.1f ps (floor %.1f), hold %.1f ps (floor %.1f)" \
            [$scene name] $setup $setup_floor $hold $hold_floor]
        exit 1
    }
}
puts "grt: no overflow, and timing within the floors for detailed routing"
