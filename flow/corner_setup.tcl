# Kit at one corner, a stage's database and one mode's constraints, for the clock checks of one mode.
# Forwarded and generated clocks are timed with one corner loaded, since several in one session mix
# their latencies.

set_thread_count $::env(LAYOUT_THREADS)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set process $::env(CORNER)
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
}
foreach master {fakeram_256x64 fakeram7_256x34 fakeram7_256x32} {
    read_liberty $lib_dir/$master.lib
}

# Every stage that reads one mode comes after the clock trees, so port budgets count from their mean
read_db $::env(STAGE_INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_wire_rc -clock -layer M5

# Routed wires are extracted; a placed database gets estimates
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] != "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}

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
