# Global placement for timing, from the places that the chains were stitched by

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)

write_db $::env(STAGE_DIR)/3_gpl.odb
write_def $::env(STAGE_DIR)/3_gpl.def
