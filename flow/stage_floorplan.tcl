# Floorplan stage: outline, macros, taps, pins, grid and scan flops

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/floorplan.tcl
source $flow_dir/macros.tcl
source $flow_dir/taps.tcl
source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/passthru_regions.tcl

write_db $::env(STAGE_DIR)/1_floorplan.odb
write_def $::env(STAGE_DIR)/1_floorplan.def
