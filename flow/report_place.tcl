# Timing and congestion after placement, at SS with 5% OCV and the constraints' uncertainty

estimate_parasitics -placement
set report_path $::env(REPORT_DIR)/place_timing.rpt

report_worst_slack -max > $report_path
report_tns >> $report_path
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew input_pins} -digits 1 >> $report_path
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_path

set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
puts [format "place: worst setup slack %.1f ps, total negative slack %.1f ps (SS, placement parasitics)" $worst $total]
report_design_area

# Congestion from a global route of the placed cells; the database is already written without it
global_route -allow_congestion -verbose
