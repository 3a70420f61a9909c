# Slack of the two one-cycle paths on the routed block at one corner (times in the SDC unit, ps): the chain walk (a high
# descriptor macro's read data to the next read's address and enable) and the tracker check (into the
# dependency vectors)

set flow_dir [file dirname [info script]]
source $flow_dir/corner_setup.tcl

proc worst_path {label from to} {
    set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
    if {[llength $paths] == 0} {
        error "report_loops: no $label path found"
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "report_loops: %s slack %.1f ps, %s -> %s" $label [get_property $path slack] $start $end]
    report_checks -path_delay max -from $from -to $to -format full_clock_expanded -digits 3
}

# Chain walk
set desc_high [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *u_chain*u_desc_b*_hi*]
set desc_all [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *u_chain*u_desc_b*]
set desc_read_pins {}
foreach cell $desc_all {
    foreach pattern {addr_in* ce_in} {
        set desc_read_pins [concat $desc_read_pins [get_pins -of_objects $cell -filter "lib_pin_name =~ $pattern"]]
    }
}
worst_path "chain walk" $desc_high $desc_read_pins

# Tracker check
set dependency_regs [get_cells -hierarchical -filter "is_sequential == true" {*u_tracker*context_dep* *u_tracker*dest_dep*}]
worst_path "tracker check" [all_registers -clock_pins] [get_pins -of_objects $dependency_regs -filter "direction == input"]
