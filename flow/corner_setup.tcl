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

# The group clocks of the test modes are generated at the group gates' outputs, and the layout tool
# leaves out their source latency, the tree from clk to the gate and the gate itself, where sign-off
# counts it. It is set here from the tester clock's arrival at each gate and the gate's own delay.
proc set_group_source_latency {} {
    foreach clock [all_clocks] {
        if {![regexp {^scan_g([0-3])$} [get_name $clock] -> group]} { continue }
        set gate u_test.u_group_gate_$group.u_cell
        with_output_to_variable arrival {report_arrival -digits 3 [get_pins $gate/CLK]}
        if {![regexp {\(tclk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
            error "no tester clock arrival at $gate/CLK"
        }
        foreach side {min max} {
            with_output_to_variable text {report_dcalc -$side -digits 3 -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK]}
            set rising [string first "CLK ^ -> GCLK ^" $text]
            if {$rising < 0 || ![regexp {Delay = ([0-9.]+)} [string range $text $rising end] -> gate_delay($side)]} {
                error "no rising delay through $gate"
            }
        }
        set_clock_latency -source -early [expr {$early + 0.95 * $gate_delay(min)}] $clock
        set_clock_latency -source -late [expr {$late + 1.05 * $gate_delay(max)}] $clock
    }
}

# Routed wires are extracted, a globally routed database is estimated from its guides as the global route
# stage does, and a placed one from placement
set routed 0
set guided 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] != "NULL"} {
        set routed 1
        break
    }
    if {!$guided && [llength [$net getGuides]] > 0} {
        set guided 1
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} elseif {$guided} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set_group_source_latency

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
