# Hold repair in one test mode at one corner. Chain hops between the core and APB registers of group 3,
# scan inputs into APB registers and APB inputs on the tester's clock are timed in shift alone, and the
# core's levels into their APB synchronizers in capture alone: in the functional constraints they cross
# between clk and pclk, where hold is not checked. On a placed database the repair goes by estimates; on
# a routed one by extraction, and the router follows it.

set flow_dir [file dirname [info script]]
source $flow_dir/corner_setup.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICGx*DC*}
set corner $::env(CORNER)
set label [expr {[string match *capture* [file tail $::env(MODE_SDC)]] ? "capture_hold" : "shift_hold"}]
puts [format "%s: %s hold %.1f ps before repair" $label $corner [sta::time_sta_ui [sta::worst_slack_cmd min]]]
# The layout tool refers a test-mode port's delay to the tester clock's mean latency, where sign-off takes its
# reference register's early arrival with the 5% derate, about 7 ps earlier at FF, so the routed stages
# repair hold with a larger margin (HOLD_MARGIN_PS)
set margin [expr {[info exists ::env(HOLD_MARGIN_PS)] ? $::env(HOLD_MARGIN_PS) : 5}]
if {$routed} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit $::env(DRT_TIME_LIMIT_S)]
    repair_routed_timing -skip_design -hold_margin $margin -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
        -route_args $route_args
} else {
    repair_timing -hold -hold_margin $margin
    detailed_placement
    check_placement
    estimate_parasitics -placement
}
puts [format "%s: %s hold %.1f ps after repair" $label $corner [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_db $::env(STAGE_DIR)/$::env(STAGE_NAME).odb
write_def $::env(STAGE_DIR)/$::env(STAGE_NAME).def
