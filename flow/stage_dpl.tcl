# Electrical repair and detailed placement, then timing at SS

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_DIR)/4_dpl.odb
write_def $::env(STAGE_DIR)/4_dpl.def
source $flow_dir/report_place.tcl
