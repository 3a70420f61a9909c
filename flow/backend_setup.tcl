# Kit at the slow and fast corners, the previous stage's database and the flow constraints

set_thread_count $::env(LAYOUT_THREADS)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram_256x64 fakeram7_256x34 fakeram7_256x32}

# Setup is repaired at SS and hold at both corners. The macros have one typical view, read at both.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}

read_db $::env(STAGE_INPUT_DB)
read_sdc $::env(FLOW_SDC)

# The APB clock mux selects on test_mode, which is static in every mode. With test_mode left free the
# timer infers clock gating checks at the mux, and hold repair would pad the select by some 400 ps.
set_disable_inferred_clock_gating [get_cells u_test.u_pclk_mux.u_cell]

# Wire values; the platform leaves M8 and M9 without resistance, which only the grid uses
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICGx*DC*}

# Hierarchical names in the netlist use '.'; patterns here are written with '/'
proc flat_name {name} {
    return [string map {. /} $name]
}

proc find_instance {path} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[flat_name [$inst getName]] eq $path} {
            return $inst
        }
    }
    error "no instance $path"
}

proc driver_of {net} {
    if {$net == "NULL"} { return "NULL" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Worst slack and total negative slack of each corner, in ps
proc timing_summary {stage} {
    set line "$stage:"
    foreach scene [sta::scenes] {
        append line [format " %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f);" [$scene name] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    puts [string trimright $line ";"]
}
