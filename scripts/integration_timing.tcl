# Port slacks, register clock arrivals and scan chains of a signed-off layout, one mode at one corner

set_thread_count $::env(TABLES_THREADS)

foreach lib $::env(TABLES_LIBERTY) {
    read_liberty $lib
}
read_db $::env(TABLES_DB)
read_spef $::env(TABLES_SPEF)

# The mode's constraints count the port budgets from the mean clock arrival, which needs the tree
set ::clock_tree_built 1
read_sdc $::env(TABLES_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read again after the constraints: once the budgets have asked for arrivals, the timer keeps each
# net's reduced model, which the loads set after them would not reach
read_spef $::env(TABLES_SPEF)

# The kit's time unit is the picosecond
proc picoseconds {time} {
    return [format %.3f $time]
}

# The budgets as the timer holds them, port by port
write_sdc -no_timestamp -digits 3 $::env(TABLES_OUT).sdc

set out [open $::env(TABLES_OUT).part w]
puts $out "worst\tsetup\t[picoseconds [worst_slack -max]]"
puts $out "worst\thold\t[picoseconds [worst_slack -min]]"

# Clocks and their first rising edge
set clock_ports {}
foreach clock [all_clocks] {
    set rise([get_name $clock]) [expr {[$clock time rise] * 1e12}]
    puts $out "clock\t[get_name $clock]\t[picoseconds $rise([get_name $clock])]\t[picoseconds [get_property $clock period]]"
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Worst path through each port, with the register pin at its other end
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output}} { continue }
    set row [list port $name $direction]
    foreach side {max min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
        } else {
            set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1]
        }
        if {![llength $paths]} {
            lappend row none - -
            continue
        }
        set path [lindex $paths 0]
        set other [expr {$direction eq "input" ? [get_full_name [get_property $path endpoint]] : [get_full_name [get_property $path startpoint]]}]
        set kind [expr {[$path is_path_delay] ? "bound" : [string map {" " _} [$path check_role]]}]
        lappend row [picoseconds [get_property $path slack]] $kind $other
    }
    puts $out [join $row \t]
}

# Clock arrival at every register, early and late, from its clock's own edge. The arrival
# properties take the worst over every clock that reaches the pin, and in the test modes the gate
# clocks reach the same pins, so the arrival of the register's own clock is read from the report,
# which with_output_to_variable does not catch in OpenROAD.
# Macros and clock gates are no registers here.
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^ICG} [$master getName]]} { continue }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        puts $out "multiple\t[get_full_name $pin]\t[join [lmap clock $clocks {get_name $clock}] ,]"
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    set early [expr {$early - $rise($clock)}]
    set late [expr {$late - $rise($clock)}]
    puts $out "register\t$clock\t[get_full_name $pin]\t[picoseconds $early]\t[picoseconds $late]\t[format %.3f [ord::dbu_to_microns [lindex [$inst getLocation] 0]]]"
}

# Scan chains from each scan_in port, through the SI pins and buffers, to their scan_out port
proc scan_step {net} {
    set frontier [list [list $net 0]]
    set found {}
    while {[llength $frontier]} {
        set next {}
        foreach item $frontier {
            lassign $item net inverted
            foreach bterm [$net getBTerms] {
                if {[regexp {^scan_out\[} [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} { continue }
                set inst [$iterm getInst]
                set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst $inverted]
                } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [list [$output getNet] [expr {$inverted ^ [$cell is_inverter]}]]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    if {[llength $found] != 1} { error "scan chain splits or ends at net [$net getName]: [llength $found] next stops" }
    return [lindex $found 0]
}

if {$::env(TABLES_CHAINS)} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} { continue }
        set net [$bterm getNet]
        set flops 0
        set inverted 0
        while 1 {
            lassign [scan_step $net] kind stop step_inverted
            set inverted [expr {$inverted ^ $step_inverted}]
            if {$kind eq "port"} { break }
            if {[incr flops] > 100000} { error "scan chain $chain does not end" }
            set output [$stop findITerm QN]
            if {$output ne "NULL"} {
                set inverted [expr {!$inverted}]
            } else {
                set output [$stop findITerm Q]
            }
            set net [$output getNet]
        }
        puts $out "chain\t$chain\t$flops\t$stop\t$inverted"
    }
}

close $out
file rename -force $::env(TABLES_OUT).part $::env(TABLES_OUT)
puts "integration_timing: $::env(TABLES_OUT) written"
