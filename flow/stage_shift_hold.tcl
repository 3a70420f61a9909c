# Hold repair in shift mode at one corner. Chain hops between the core and APB registers of group 3,
# scan inputs into APB registers and APB inputs on the tester's clock are timed in shift alone: in the
# functional constraints they cross between clk and pclk, where hold is not checked.

set flow_dir [file dirname [info script]]
source $flow_dir/corner_setup.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICGx*DC*}
puts [format "shift_hold: %s hold %.1f ps before repair" $::env(CORNER) [sta::time_sta_ui [sta::worst_slack_cmd min]]]
# The margin covers what extraction of the routed wires takes from these paths' hold
repair_timing -hold -hold_margin 20
detailed_placement
check_placement
estimate_parasitics -placement
puts [format "shift_hold: %s hold %.1f ps after repair" $::env(CORNER) [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_db $::env(STAGE_DIR)/$::env(STAGE_NAME).odb
write_def $::env(STAGE_DIR)/$::env(STAGE_NAME).def
