# Timing repair behind the clock trees, setup at SS and hold at SS and FF, then detailed placement

set flow_dir [file dirname [info script]]
source $flow_dir/backend_setup.tcl
source $flow_dir/clock_taps.tcl

# Port budgets now count from the trees' mean arrival, so the constraints are read again
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

timing_summary cts_before_repair
report_checks -path_delay min -scenes fast -format end -group_path_count 30 -digits 1 > $::env(REPORT_DIR)/cts_hold_before.rpt

repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement
timing_summary cts_after_repair

# The frame-registered scan enable reaches every scan flop's SE pin through a buffer tree
set scan_enable_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        dict incr scan_enable_nets [[[$inst findITerm SE] getNet] getName]
    }
}
set widest [tcl::mathfunc::max {*}[dict values $scan_enable_nets]]
puts "cts: scan enable reaches the scan flops over [dict size $scan_enable_nets] nets of at most $widest SE pins"
if {$widest > 64} {
    error "cts: a scan enable net drives $widest SE pins, so the enable has no buffer tree"
}

set report_path $::env(REPORT_DIR)/cts_timing.rpt
foreach scene {slow fast} {
    report_clock_latency -scenes $scene -digits 1 >> $report_path
}
report_clock_skew -digits 1 >> $report_path
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 >> $report_path
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $report_path
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_path

write_db $::env(STAGE_DIR)/5_cts.odb
write_def $::env(STAGE_DIR)/5_cts.def
