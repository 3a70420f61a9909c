# Scan stage: a first global placement gives the locations that the chains follow

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

global_placement -density $::env(PLACE_DENSITY)
source $flow_dir/scan_stitch.tcl

write_db $::env(STAGE_DIR)/2_scan.odb
write_def $::env(STAGE_DIR)/2_scan.def
