# Static IR drop of one rail at many bump alignments, on one load of the routed database
#
# Environment: IR_SWEEP_MODE (plan, solve or feeds), IR_SWEEP_DB (.odb, or .def read with the kit's
# LEF), IR_SWEEP_OUT. Plan: IR_SWEEP_STEP_UM. Solve: IR_SWEEP_NET, IR_SWEEP_PLACES, IR_SWEEP_POWER,
# IR_SWEEP_MACRO_MW, IR_SWEEP_SUPPLY_V. Feeds: IR_SWEEP_PLACES.

set_thread_count 1
source [file dirname [info script]]/bump_feeds.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[string match *.def $::env(IR_SWEEP_DB)]} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach master {fakeram_256x64 fakeram7_256x34 fakeram7_256x32} {
        read_lef $platform_dir/lef/$master.lef
    }
    read_def $::env(IR_SWEEP_DB)
} else {
    read_db $::env(IR_SWEEP_DB)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set straps [bump_straps $block]
set out $::env(IR_SWEEP_OUT)
file mkdir [file dirname $out]

# Feed points of a rail at (dx, dy), as one sorted key
proc feed_key {net_name dx dy} {
    global straps die_width die_height
    set points {}
    foreach bump [bump_feeds $straps $die_width $die_height $net_name $dx $dy] {
        foreach point [lindex $bump 2] {
            lappend points [format {%d:%.4f} [lindex $point 2] [lindex $point 1]]
        }
    }
    return [lsort $points]
}

# Planning: every alignment over one pitch at which a feed point of some bump lands on or leaves a
# strap (x) or the die (y), for each rail. A whole pitch maps each array onto itself, so events are
# taken modulo the pitch. Along x nothing changes between events, so each gap is solved once, at
# its middle. Along y the points slide along the straps, so each gap is also sampled every
# IR_SWEEP_STEP_UM. Places with the same feed points share one solve (group).
proc modulo {value pitch} {
    return [expr {fmod(fmod($value, $pitch) + $pitch, $pitch)}]
}

proc axis_places {events pitch step} {
    set sorted {}
    foreach event [lsort -real $events] {
        set event [format %.4f $event]
        if {$event == $pitch} { set event 0.0000 }
        if {$event ni $sorted} { lappend sorted $event }
    }
    set sorted [lsort -real $sorted]
    set places {}
    foreach event $sorted next [concat [lrange $sorted 1 end] [expr {[lindex $sorted 0] + $pitch}]] {
        lappend places [list $event event]
        set gap [expr {$next - $event}]
        set count [expr {$step > 0 ? max(1, int(ceil($gap / $step))) : 2}]
        for {set index 1} {$index < $count} {incr index} {
            lappend places [list [format %.4f [modulo [expr {$event + $gap * $index / $count}] $pitch]] between]
        }
    }
    return $places
}

if {$::env(IR_SWEEP_MODE) eq "plan"} {
    lassign [bump_origin $die_width $die_height] first_x first_y
    set half [expr {$bump_pitch / 2}]
    set file [open $out w]
    puts $file "net\tdx\tdy\tx_kind\ty_kind\tgroup\tbumps\tfeeds"
    foreach net_name {VDD VSS} parity {0 1} {
        set origin_x [expr {$first_x + $half * $parity}]
        set origin_y [expr {$first_y + $half * $parity}]
        set x_events {}
        set y_events {}
        foreach strap [dict get $straps $net_name] {
            lassign $strap x0 x1 y0 y1
            set x [expr {($x0 + $x1) / 2}]
            foreach side {-1 1} {
                lappend x_events [modulo [expr {$x - $origin_x + $side * $pad_size / 2}] $bump_pitch]
            }
            foreach edge [list [expr {max($y0, 0.0)}] [expr {min($y1, $die_height)}]] {
                foreach offset $pad_points {
                    lappend y_events [modulo [expr {$edge - $origin_y - $offset}] $bump_pitch]
                }
            }
        }
        set groups {}
        foreach x_place [axis_places $x_events $bump_pitch 0] {
            lassign $x_place dx x_kind
            foreach y_place [axis_places $y_events $bump_pitch $::env(IR_SWEEP_STEP_UM)] {
                lassign $y_place dy y_kind
                set bumps [bump_feeds $straps $die_width $die_height $net_name $dx $dy]
                set key [feed_key $net_name $dx $dy]
                if {![dict exists $groups $key]} { dict set groups $key [dict size $groups] }
                puts $file [join [list $net_name $dx $dy $x_kind $y_kind [dict get $groups $key] [llength $bumps] \
                    [expr {[llength $key]}]] "\t"]
            }
        }
        puts "ir_sweep: $net_name [llength [lsort -unique $x_events]] x events, [llength [lsort -unique $y_events]] y events,\
            [dict size $groups] feed sets"
    }
    close $file
    puts "ir_sweep: plan written to $out"
    puts "ir_sweep: done"
    exit 0
}

# Feed files: one [power] sources file in the folder IR_SWEEP_OUT for each line of IR_SWEEP_PLACES
# (name, dx, dy)
if {$::env(IR_SWEEP_MODE) eq "feeds"} {
    file mkdir $out
    set places_file [open $::env(IR_SWEEP_PLACES)]
    while {[gets $places_file line] >= 0} {
        lassign $line name dx dy
        write_bump_sources $out/$name.toml $straps $die_width $die_height $dx $dy flow/ir_sweep.tcl
        puts "ir_sweep: wrote $out/$name.toml"
    }
    close $places_file
    puts "ir_sweep: done"
    exit 0
}

# Solving: one rail, one workload, the places listed in IR_SWEEP_PLACES (group, dx, dy a line)
set net_name $::env(IR_SWEEP_NET)
set supply $::env(IR_SWEEP_SUPPLY_V)
set net [$block findNet $net_name]
if {$net eq "NULL"} {
    error "ir_sweep: no net $net_name"
}

# Sheet and cut resistances as sign-off sets them: the platform's per-length values times each
# layer's minimum width, in ohms to three decimals. A layer without a value takes the one of the
# nearest layer of its kind below it (M8 and M9 that of M7, V9 that of V8), and V0 none.
set rc_file [open $platform_dir/setRC.tcl]
set per_length {}
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^set_layer_rc\s+-(?:layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
        dict set per_length $layer $value
    }
}
close $rc_file
if {[dict size $per_length] == 0} {
    error "ir_sweep: no layer resistance in $platform_dir/setRC.tcl"
}
# For sizing a grid change, IR_SWEEP_LAYER_SCALE (layer and factor pairs) scales the resistance of named layers
set layer_scale [expr {[info exists ::env(IR_SWEEP_LAYER_SCALE)] ? $::env(IR_SWEEP_LAYER_SCALE) : {}}]
foreach {name factor} $layer_scale {
    if {[$tech findLayer $name] eq "NULL" || ![string is double -strict $factor] || $factor <= 0} {
        error "ir_sweep: bad layer scale $name $factor"
    }
}
set last(ROUTING) {}
set last(CUT) 0.0
foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$type ni {ROUTING CUT}} { continue }
    set name [$layer getName]
    if {[dict exists $per_length $name]} {
        set kilo_ohms [dict get $per_length $name]
        set ohms [expr {$type eq "ROUTING" ? $kilo_ohms * 1e3 * [ord::dbu_to_microns [$layer getWidth]] : $kilo_ohms * 1e3}]
        set last($type) [format %.3f $ohms]
    }
    if {$last($type) eq ""} {
        error "ir_sweep: no resistance for $name"
    }
    set ohms $last($type)
    if {[dict exists $layer_scale $name]} {
        set ohms [format %.4f [expr {$ohms * [dict get $layer_scale $name]}]]
    }
    $layer setResistance $ohms
    puts "ir_sweep: $name $ohms ohm"
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Instance powers: the workload's table, and each SRAM's allowance in IR_SWEEP_MACRO_MW (master
# and milliwatts pairs, * for any master) on top of it
set macro_mw $::env(IR_SWEEP_MACRO_MW)
set power_file [open $::env(IR_SWEEP_POWER)]
set header [split [gets $power_file] "\t"]
if {[lindex $header 0] ne "instance" || [lindex $header 5] ne "total_w"} {
    error "ir_sweep: $::env(IR_SWEEP_POWER) has no instance and total_w columns"
}
set watts {}
set line_number 1
while {[gets $power_file line] >= 0} {
    incr line_number
    set fields [split $line "\t"]
    lassign $fields name master
    set value [lindex $fields 5]
    if {[llength $fields] != 6 || ![string is double -strict $value]} {
        error "ir_sweep: unparsed line $line_number of $::env(IR_SWEEP_POWER): $line"
    }
    dict set watts $name $value
}
close $power_file

set macros {}
set total 0.0
set added 0.0
set found 0
set macros_found 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        if {[dict exists $macro_mw $master]} {
            dict set macros $name [dict get $macro_mw $master]
        } elseif {[dict exists $macro_mw *]} {
            dict set macros $name [dict get $macro_mw *]
        } else {
            error "ir_sweep: no SRAM allowance for $name ($master)"
        }
    }
    if {![dict exists $watts $name]} { continue }
    set value [dict get $watts $name]
    if {[dict exists $macros $name]} {
        set value [expr {$value + [dict get $macros $name] * 1e-3}]
        set added [expr {$added + [dict get $macros $name] * 1e-3}]
        incr macros_found
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $value
    set total [expr {$total + $value}]
    incr found
    dict unset watts $name
}
if {[dict size $watts] > 0} {
    error "ir_sweep: [dict size $watts] instances of the power table not in the layout, first [lindex [dict keys $watts] 0]"
}
puts [format "ir_sweep: %d instance powers, %.3f mW with %.3f mW of SRAM allowance on %d macros" $found \
    [expr {$total * 1e3}] [expr {$added * 1e3}] [dict size $macros]]
if {$found == 0 || [dict size $macros] == 0 || $macros_found != [dict size $macros]} {
    error "ir_sweep: powers of $found instances and $macros_found of [dict size $macros] macros read"
}

# The solver feeds a net at its pins, so the grid's own pins become plain wires and each place's
# feed points become the pin's boxes, a square of the strap's width on the strap
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
    set port [odb::dbBTerm_create $net ir_sweep_source]
}
set m9 [$tech findLayer M9]
set rail_straps [dict get $straps $net_name]

set results [open $out w]
puts $results [join {group dx dy bumps feeds pins cell_drop_v cell x y macro_drop_v macro macro_x macro_y solve_s} "\t"]
set folder [file dirname $out]
set stem [file rootname $out]
set worst -1.0
set places_file [open $::env(IR_SWEEP_PLACES)]
while {[gets $places_file line] >= 0} {
    lassign $line group dx dy
    set pin [odb::dbBPin_create $port]
    set feeds 0
    set bumps [bump_feeds $straps $die_width $die_height $net_name $dx $dy]
    foreach bump $bumps {
        foreach point [lindex $bump 2] {
            lassign $point x y index
            lassign [lindex $rail_straps $index] x0 x1 y0 y1
            set half_width [expr {($x1 - $x0) / 2}]
            odb::dbBox_create $pin $m9 [ord::microns_to_dbu $x0] [ord::microns_to_dbu [expr {max($y0, $y - $half_width)}]] \
                [ord::microns_to_dbu $x1] [ord::microns_to_dbu [expr {min($y1, $y + $half_width)}]]
            incr feeds
        }
    }
    $pin setPlacementStatus FIRM

    set voltage_file $stem.voltage.csv
    file delete $voltage_file
    set start [clock milliseconds]
    analyze_power_grid -net $net_name -voltage_file $voltage_file
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    if {![file exists $voltage_file]} {
        error "ir_sweep: no voltage file for $net_name at ($dx, $dy)"
    }

    # Worst pin among cells and among macros
    set voltages [open $voltage_file]
    gets $voltages
    set pins 0
    set cell {-1.0 {} 0 0}
    set macro {-1.0 {} 0 0}
    while {[gets $voltages line] >= 0} {
        lassign [split $line ","] name terminal layer x y volts
        set name [string map {\\ {}} $name]
        if {![string is double -strict $volts]} {
            error "ir_sweep: unparsed line in the voltage file at ($dx, $dy): $line"
        }
        set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
        set kind [expr {[dict exists $macros $name] ? "macro" : "cell"}]
        if {$drop > [lindex [set $kind] 0]} {
            set $kind [list $drop $name $x $y]
        }
        incr pins
    }
    close $voltages
    if {$pins == 0} {
        error "ir_sweep: empty voltage file at ($dx, $dy)"
    }
    puts $results [join [list $group $dx $dy [llength $bumps] $feeds $pins {*}$cell {*}$macro $seconds] "\t"]
    flush $results

    # Keep the voltages of this process's worst place for the drop map
    set place_worst [expr {max([lindex $cell 0], [lindex $macro 0])}]
    if {$place_worst > $worst} {
        set worst $place_worst
        file rename -force $voltage_file $stem.worst.csv
        write_bump_sources $stem.worst.toml $straps $die_width $die_height $dx $dy flow/ir_sweep.tcl
    } else {
        file delete $voltage_file
    }
    odb::dbBPin_destroy $pin
}
close $places_file
close $results
puts "ir_sweep: done"
