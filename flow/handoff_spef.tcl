# Parasitics of the routed block for the parent, extracted as sign-off extracts them

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram_256x64 fakeram7_256x34 fakeram7_256x32} {
    read_lef $lef_dir/$master.lef
}
read_def $::env(HANDOFF_DEF)

# The technology LEF has no via resistance. The kit gives it in kohm per cut in its wire values,
# which the extractor reads from the cut layers, in ohms.
set tech [ord::get_db_tech]
set rc_file [open $platform_dir/setRC.tcl]
set vias 0
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
        [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
        incr vias
    }
}
close $rc_file
if {$vias == 0} {
    error "no via resistance in $platform_dir/setRC.tcl"
}

# The kit has one rule set, so one extraction serves the SS, TT and FF corners alike
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
puts "handoff_spef: $vias via layers, wrote $::env(HANDOFF_SPEF)"
