# Timing repair behind the clock trees, setup at SS and hold at SS and FF, then detailed placement

set flow_dir [file dirname [info script]]
source $flow_dir/backend_setup.tcl
source $flow_dir/clock_taps.tcl

# Port budgets now count from the trees' mean arrival, so the constraints are read again
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

timing_summary cts_before_repair
report_checks -path_delay min -scenes fast -format end -group_path_count 30 -digits 1 > $::env(REPORT_DIR)/cts_hold_before.rpt

repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5

# A buffer at every input port that meets logic, and at every output that logic drives, so that the
# port's wire and load stay apart from the logic behind it. Buffers, inverters and register data pins
# count as such a buffer. This comes after the repairs, which take buffers out of the ports' late
# paths, and the buffers at the ports, new or standing, are kept from later ones.
proc is_port_cell {iterm side} {
    set inst [$iterm getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell != "NULL" && ([$cell is_buffer] || [$cell is_inverter])} { return 1 }
    set register [expr {[[$inst getMaster] findMTerm CLK] != "NULL" && ![regexp {^ICG} [[$inst getMaster] getName]]}]
    set pin [[$iterm getMTerm] getName]
    return [expr {$register && ($side eq "OUTPUT" || $pin in {D SI})}]
}
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set side [$bterm getIoType]
    if {$net == "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} { continue }
    set bare 0
    set standing {}
    foreach iterm [$net getITerms] {
        set facing [expr {$side eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$facing} { continue }
        if {![is_port_cell $iterm $side]} {
            set bare 1
        } elseif {[[[$iterm getInst] getMaster] findMTerm CLK] == "NULL"} {
            lappend standing [sta::db_inst_to_sta [$iterm getInst]]
        }
    }
    if {!$bare} {
        if {[llength $standing] > 0} { set_dont_touch $standing }
        continue
    }
    set name [string map {[ _ ] _} [$bterm getName]]
    if {$side eq "INPUT"} {
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [sta::db_net_to_sta $net] \
            -buffer_name ${name}_port_buffer -net_name ${name}_port]
    } else {
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_ports [$bterm getName]] \
            -buffer_name ${name}_port_buffer -net_name ${name}_port]
    }
    set_dont_touch $buffer
    incr port_buffers
}
puts "cts: $port_buffers ports given a buffer"

detailed_placement
check_placement
estimate_parasitics -placement
timing_summary cts_after_repair

# The frame-registered scan enable reaches every scan flop's SE pin through a buffer tree
set scan_enable_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        dict incr scan_enable_nets [[[$inst findITerm SE] getNet] getName]
    }
}
set widest [tcl::mathfunc::max {*}[dict values $scan_enable_nets]]
puts "cts: scan enable reaches the scan flops over [dict size $scan_enable_nets] nets of at most $widest SE pins"
if {$widest > 64} {
    error "cts: a scan enable net drives $widest SE pins, so the enable has no buffer tree"
}

set report_path $::env(REPORT_DIR)/cts_timing.rpt
foreach scene {slow fast} {
    report_clock_latency -scenes $scene -digits 1 >> $report_path
}
report_clock_skew -digits 1 >> $report_path
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 >> $report_path
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $report_path
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_path

write_db $::env(STAGE_DIR)/5_3_repair.odb
write_def $::env(STAGE_DIR)/5_3_repair.def
