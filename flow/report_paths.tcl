# Setup paths of one mode at one corner on a routed or placed block, by class (times in ps): the worst
# endpoints with their logic depth and the split of cell and wire delay, a summary for each pair of
# start and end unit, and the worst path through each port family. Run with CORNER, MODE_SDC,
# STAGE_INPUT_DB and REPORT_PATHS_OUT (the report file).

set flow_dir [file dirname [info script]]
source $flow_dir/corner_setup.tcl

set report [open $::env(REPORT_PATHS_OUT) w]
proc say {text} {
    global report
    puts $report $text
    puts "report_paths: $text"
}

# Unit of a path end: a port family, or the first level of the instance's name (two under u_regs)
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        regsub {\[[0-9]+\]$} $name {} name
        regsub {_(data|desc|dest|side|paddr|pwdata|prdata)$} $name {} family
        return "port:$name"
    }
    set parts [split [lindex [split $name /] 0] .]
    if {[lindex $parts 0] eq "u_regs" && [llength $parts] > 2} {
        return [join [lrange $parts 0 1] .]
    }
    if {[llength $parts] > 1} {
        return [lindex $parts 0]
    }
    return "top"
}

# Depth, cell and wire delay of a path's data part; the first point's arrival is the launch
proc path_split {path_end} {
    set points [get_property $path_end points]
    set cell 0.0
    set wire 0.0
    set depth 0
    set previous ""
    foreach point $points {
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set pin [get_property $point pin]
            set step [expr {$arrival - $previous}]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                set cell [expr {$cell + $step}]
                incr depth
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        set previous $arrival
    }
    set launch [get_property [lindex $points 0] arrival]
    return [list $depth $launch $cell $wire]
}

proc describe {path_end} {
    lassign [path_split $path_end] depth launch cell wire
    return [format "%8.1f %5d %8.1f %8.1f %8.1f  %s -> %s" [get_property $path_end slack] $depth $launch $cell $wire \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

set header [format "%8s %5s %8s %8s %8s  %s" slack depth launch cell wire "start -> end"]

# Every endpoint's worst path, worst first
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack \
    -slack_max 100]
if {[llength $ends] == 0} {
    error "report_paths: no setup path within 100 ps of failing"
}
set ends [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends]
set worst [get_property [lindex $ends 0] slack]
set total 0.0
set failing 0
foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
    }
}
say [format "setup at %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints, %d within 100 ps" $::env(CORNER) $worst $total \
    $failing [llength $ends]]

say "worst 40 endpoints (launch is the start's arrival, clock latency and clock-to-output included)"
say $header
foreach path_end [lrange $ends 0 39] {
    say [describe $path_end]
}

# Classes: pairs of start and end unit, over the endpoints within 100 ps
set classes {}
foreach path_end $ends {
    set key "[unit_of [get_property $path_end startpoint]] -> [unit_of [get_property $path_end endpoint]]"
    dict lappend classes $key $path_end
}
say "classes of endpoints within 100 ps: count, failing, worst path"
foreach key [lsort [dict keys $classes]] {
    set members [dict get $classes $key]
    set negative 0
    foreach path_end $members {
        if {[get_property $path_end slack] < 0} { incr negative }
    }
    say [format "%-44s %5d %5d  %s" $key [llength $members] $negative [describe [lindex $members 0]]]
}

# Port families: the worst path from each input and to each output
say "port paths: worst from each input port and to each output port family"
say $header
set families {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    regsub {\[[0-9]+\]$} $name {} family
    if {[lsearch -exact {clk pclk} $family] >= 0} { continue }
    dict lappend families $family $port
}
foreach family [lsort [dict keys $families]] {
    set ports [dict get $families $family]
    if {[get_property [lindex $ports 0] direction] eq "input"} {
        set paths [find_timing_paths -path_delay max -from $ports -group_path_count 1]
    } else {
        set paths [find_timing_paths -path_delay max -to $ports -group_path_count 1]
    }
    if {[llength $paths] == 0} {
        say [format "%-44s untimed" $family]
        continue
    }
    say [describe [lindex $paths 0]]
}
close $report
