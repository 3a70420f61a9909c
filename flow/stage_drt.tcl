# Detailed routing and timing repair on extracted wires

set flow_dir [file dirname [info script]]
source $flow_dir/backend_setup.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# A run that does not converge ends at the time limit with its violations left; the fill stage's
# check then fails
set route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit $::env(DRT_TIME_LIMIT_S)]
detailed_route {*}$route_args -output_drc $::env(REPORT_DIR)/drt_violations.rpt -verbose 1

# Extracted clock trees come out faster than the estimates, most at FF, so hold is repaired again
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
repair_routed_timing -setup_margin 0 -hold_margin 5 -extract_args $extract_args -route_args $route_args
timing_summary drt_after_repair

write_db $::env(STAGE_DIR)/7_1_route.odb
write_def $::env(STAGE_DIR)/7_1_route.def
