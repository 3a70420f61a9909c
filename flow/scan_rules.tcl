# Which flops become scan flops, and their scan masters

# The ring counter and the reset synchronizers steer the test itself, so they stay plain flops
set scan_exclude_patterns {u_test/ring* u_reset/*}

# Nets that a clock port reaches through buffers and inverters, or through any gate but a clock gate
proc clock_nets_from {port through_logic} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set frontier $nets
    for {set level 0} {$level < 6 && [llength $frontier] > 0} {incr level} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} { continue }
                set master [[$iterm getInst] getMaster]
                if {[$master isBlock] || [$master findMTerm CLK] != "NULL"} { continue }
                set cell [sta::find_liberty_cell [$master getName]]
                if {!$through_logic && !($cell != "NULL" && ([$cell is_buffer] || [$cell is_inverter]))} { continue }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] != "NULL" && [lsearch -exact $nets [$output getNet]] < 0} {
                        lappend nets [$output getNet]
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $nets
}

proc scan_master_for {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        return [list SDFHx${drive}_ASAP7_75t_$vt 0]
    }
    # a flop with Q needs an inverter behind the scan flop's QN
    if {[regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $master_name -> vt]} {
        return [list SDFHx4_ASAP7_75t_$vt 1]
    }
    return {}
}

# Returns {instance scan_master needs_inverter} for every flop to swap; fails on a flop it cannot swap.
# Flops on the ungated core clock (ring, frame registers of scan_en, core reset synchronizer) are left
# out too, since none of them is behind a group gate and scan_en_frame must not shift its own enable.
proc scan_candidates {} {
    global scan_exclude_patterns
    set ungated_nets [clock_nets_from clk 0]
    set result {}
    set left_out {}
    set refused {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} { continue }
        # a register is a cell with a CLK pin, but for the clock gates
        if {[$master findMTerm CLK] == "NULL" || [regexp {^ICG} [$master getName]]} { continue }
        set name [flat_name [$inst getName]]
        set excluded 0
        foreach pattern $scan_exclude_patterns {
            if {[string match $pattern $name]} { set excluded 1 }
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin != "NULL" && [lsearch -exact $ungated_nets [$clock_pin getNet]] >= 0} { set excluded 1 }
        if {$excluded} {
            lappend left_out $name
            continue
        }
        if {[regexp {^SDFH} [$master getName]]} { continue }
        set swap [scan_master_for [$master getName]]
        if {$swap eq {}} {
            lappend refused "$name ([$master getName])"
            continue
        }
        lappend result [list $inst {*}$swap]
    }
    if {[llength $refused] > 0} {
        error "scan: [llength $refused] flops have no scan master, such as [lrange $refused 0 4]"
    }
    return [list $result $left_out]
}
