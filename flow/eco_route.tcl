# ECO routing: the touched nets' wires are destroyed and routed again, every other wire is kept

set flow_dir [file dirname [info script]]
source $flow_dir/backend_setup.tcl
source $flow_dir/eco_wiring.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)

# Touched nets, from release 1.1's routed DEF against this stage's input written out as DEF, so that
# both sides carry the same name escapes
write_def $stage_dir/9_3_input.def
set start [read_def_layout $::env(ECO_START_DEF)]
set input [read_def_layout $stage_dir/9_3_input.def]
set touched [touched_nets $start $input]
set removed [removed_nets $start $input]

# Nets that the edit stage lists as touched (lines of kind and name) join them, where they still exist
set listed 0
set unknown {}
if {[file exists $report_dir/eco_nets.rpt]} {
    set channel [open $report_dir/eco_nets.rpt]
    foreach line [split [read $channel] "\n"] {
        if {[llength $line] != 2 || [lindex $line 0] eq "removed"} { continue }
        set name [lindex $line 1]
        if {[$block findNet $name] == "NULL"} {
            lappend unknown $name
            continue
        }
        incr listed
        if {![dict exists $touched $name]} {
            dict set touched $name listed
        }
    }
    close $channel
    puts "eco_route: eco_nets.rpt lists $listed nets of this database and [llength $unknown] others"
}

set report [open $report_dir/9_3_touched.rpt w]
puts $report "# net reason use (reasons: new net, pins changed, cells moved or resized, wiring changed, listed by the edit stage)"
set counts {}
dict for {name reason} $touched {
    dict incr counts $reason
    puts $report "$name $reason [dict get $input use $name]"
}
foreach name $removed {
    puts $report "$name removed"
}
close $report
puts "eco_route: [dict size $touched] touched nets ($counts), [llength $removed] removed"

# Global routing as release 1.1's, with its tracks held back for detailed routing
foreach {layer share} {M2 0.25 M3 0.2 M4 0.05 M5 0.1 M6 0.0 M7 0.1} {
    set_global_routing_layer_adjustment $layer $share
}

proc overflow_count {path} {
    if {![file exists $path]} { return 0 }
    set channel [open $path]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

# Destroys the wires of the named nets inside an incremental global route, which routes them again
proc reroute_nets {names congestion_report} {
    set block [ord::get_db_block]
    set destroyed 0
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net != "NULL" && [$net getWire] != "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    # Markers of an earlier route stay in the report when this one stores none, so they go first
    set category [$block findMarkerCategory "Global route"]
    if {$category != "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
    file delete $congestion_report
    global_route -end_incremental -congestion_report_file $congestion_report
    return $destroyed
}

set congestion_report $report_dir/9_3_congestion.rpt
set destroyed [reroute_nets [dict keys $touched] $congestion_report]
set overflow [overflow_count $congestion_report]
puts "eco_route: wires of $destroyed touched nets destroyed, $overflow gcell edges over capacity"

# Where the new routes overflow, the nets through those gcells are routed again, their wires destroyed
# where they still have any. On the edit stage's layout two such rounds took 2 edges to none.
for {set round 1} {$overflow > 0 && $round <= 5} {incr round} {
    set channel [open $congestion_report]
    set neighbours [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
    close $channel
    set neighbours [lmap source $neighbours { string range $source 4 end }]
    set destroyed [reroute_nets $neighbours $congestion_report]
    set overflow [overflow_count $congestion_report]
    puts "eco_route: round $round, wires of $destroyed nets at the overflow destroyed, $overflow gcell edges over capacity"
}
if {$overflow > 0} {
    puts "eco_route: STOP with $overflow gcell edges over capacity ($congestion_report)"
    exit 1
}
estimate_parasitics -global_routing
timing_summary eco_route_global

# Pins that the router found no access point for, from this stage's log since the given offset
proc access_failures {log_path offset} {
    set channel [open $log_path]
    seek $channel $offset
    set text [read $channel]
    close $channel
    set pins {}
    foreach pattern {{Pin (\S+) does not have access point} {No access point for (\S+?)\.?$}} {
        foreach {- pin} [regexp -all -line -inline $pattern $text] {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# A detailed route of an ECO can stop with DRT-1231 on pins of nets that were not touched: their
# wires are destroyed too and the route runs again
set route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit $::env(DRT_TIME_LIMIT_S)]
set log_path $::env(STAGE_LOG)
for {set attempt 1} {1} {incr attempt} {
    set offset [file size $log_path]
    if {![catch {detailed_route {*}$route_args -output_drc $report_dir/9_3_violations.rpt -verbose 1} message]} {
        break
    }
    set failed_nets {}
    foreach pin [access_failures $log_path $offset] {
        set slash [string last / $pin]
        set instance [$block findInst [string map {/ .} [string range $pin 0 [expr {$slash - 1}]]]]
        if {$instance == "NULL"} {
            set instance [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        }
        if {$instance == "NULL"} { continue }
        set iterm [$instance findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
            lappend failed_nets [[$iterm getNet] getName]
        }
    }
    set failed_nets [lsort -unique $failed_nets]
    if {$attempt > 3 || [llength $failed_nets] == 0} {
        error "eco_route: detailed route failed on attempt $attempt: $message"
    }
    puts "eco_route: attempt $attempt stopped ($message) on pins of [llength $failed_nets] nets: $failed_nets"
    reroute_nets $failed_nets $congestion_report
}
puts "eco_route: detailed route ended after $attempt attempts"

# Rerouted long nets can break antenna rules again. The kit has no diode cell, so the router's own
# cure, which bridges on higher metal, is run again until none is left.
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $report_dir/9_3_antennas.rpt]
    puts "eco_route: $antennas antenna violations after routing round $round"
    if {$antennas == 0} { break }
    detailed_route {*}$route_args -output_drc $report_dir/9_3_violations.rpt -verbose 1
}
if {$antennas > 0} {
    error "eco_route: $antennas antenna violations left ($report_dir/9_3_antennas.rpt)"
}

set check_report $report_dir/9_3_check.rpt
detailed_route -check_only -output_drc $check_report
set channel [open $check_report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "eco_route: $violations violations left by the router"

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
timing_summary eco_route_detailed

write_db $stage_dir/9_3_1_route.odb
write_def $stage_dir/9_3_1_route.def
if {$violations > 0} {
    puts "eco_route: STOP with $violations violations ($check_report)"
    exit 1
}
