# Worst setup and hold slack of each port, of the block or of the model in its wrapper

foreach lib $::env(PORTS_LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(PORTS_NETLIST)
link_design $::env(PORTS_TOP)
if {$::env(PORTS_SPEF) ne ""} {
    read_spef $::env(PORTS_SPEF)
}

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_sdc $::env(PORTS_SDC)

proc picoseconds {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

# Arrivals are read only once the whole design is timed
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]

# Rising clock arrival at each register that a port budget counts from, early and late
if {$::env(PORTS_REFERENCES) ne ""} {
    set sdc [open $::env(PORTS_SDC)]
    set text [read $sdc]
    close $sdc
    set out [open $::env(PORTS_REFERENCES) w]
    puts $out "pin\tearly_ps\tlate_ps"
    set references {}
    foreach {all pin} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict set references $pin 1
    }
    foreach pin [dict keys $references] {
        set early [get_property [get_pins $pin] arrival_min_rise]
        set late [get_property [get_pins $pin] arrival_max_rise]
        puts $out "$pin\t$early\t$late"
    }
    close $out
}

# Clock ports carry the tree, not data
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Written aside and moved at the end, so that a session that stops leaves no table
set out [open $::env(PORTS_OUT).part w]
puts $out "port\tdirection\tsetup_ps\tsetup_kind\thold_ps\thold_kind"
set ports 0
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} { continue }
    set direction [get_property $port direction]
    set row [list $name $direction]
    foreach side {max min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
        } else {
            set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
        }
        if {![llength $ends]} {
            lappend row none none
            continue
        }
        set end [lindex $ends 0]
        # A path under set_max_delay is a bound, not a check against the clock
        set kind [expr {[$end is_path_delay] ? "bound" : [string map {" " _} [$end check_role]]}]
        lappend row [picoseconds [$end slack]] $kind
    }
    puts $out [join $row \t]
    incr ports
}
close $out
file rename -force $::env(PORTS_OUT).part $::env(PORTS_OUT)
puts "port_slacks: $ports ports, worst setup [format %.3f $worst_setup] ps, worst hold [format %.3f $worst_hold] ps"
