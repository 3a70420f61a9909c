# Hold of one mode at one corner on a stage's database: the worst slack, the failing endpoints and the
# five worst paths' ends. Run with CORNER, MODE_SDC and STAGE_INPUT_DB.

set flow_dir [file dirname [info script]]
source $flow_dir/corner_setup.tcl

set mode [file rootname [file tail $::env(MODE_SDC)]]
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set failing [sta::endpoint_violation_count min]
puts [format "report_hold: %s %s hold %.1f ps, %d failing endpoints" $mode $::env(CORNER) $worst $failing]
set paths {}
foreach path [find_timing_paths -path_delay min -group_path_count 5 -endpoint_path_count 1] {
    lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
foreach item [lrange [lsort -real -index 0 $paths] 0 4] {
    lassign $item slack start end
    puts [format "report_hold: %s %s %.1f ps %s -> %s" $mode $::env(CORNER) $slack $start $end]
}
