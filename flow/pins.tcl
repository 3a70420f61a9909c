# Pins by interface: pass-through west to east, host side north, transport side south

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {[llength $names] == 0} {
        error "pins: no port matches $pattern"
    }
    return [lsort -dictionary $names]
}

proc on_track {value offset pitch} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Spreads the pins evenly over x0..x1 of the north or south edge, on M5
proc place_along {edge names x0 x1} {
    global die_height placed_pins
    set y [expr {$edge eq "north" ? $die_height : 0.0}]
    set step [expr {($x1 - $x0) / [llength $names]}]
    set x [expr {$x0 + $step / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list [on_track $x 0.012 0.048] $y] -force_to_die_boundary
        lappend placed_pins [list $name $edge]
        set x [expr {$x + $step}]
    }
}

# Free stretches of an edge between macros, as {x0 x1} west to east, kept a halo away from them
proc free_stretches {edge} {
    global die_width die_height macro_halo
    set spans {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        set touches [expr {$edge eq "north" ? [ord::dbu_to_microns [$box yMax]] >= $die_height - 0.01 : [$box yMin] == 0}]
        if {$touches} {
            lappend spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
        }
    }
    set free {}
    set x 0.0
    foreach span [lsort -real -index 0 $spans] {
        lassign $span left right
        if {$left - $macro_halo - $x > 1.0} {
            lappend free [list $x [expr {$left - $macro_halo}]]
        }
        set x [expr {max($x, $right + $macro_halo)}]
    }
    if {$die_width - $x > 1.0} {
        lappend free [list $x $die_width]
    }
    return $free
}

set placed_pins {}

# Pass-through: bit i at the same height west and east, over the whole edge. Rows over the macro rows
# take M6, which the macros leave free; the middle band takes M4.
set inputs [concat [ports rxp_data*] [ports rxp_side*] [ports rxp_valid]]
set outputs [concat [ports dma_data*] [ports dma_side*] [ports dma_valid]]
if {[llength $inputs] != [llength $outputs]} {
    error "pins: [llength $inputs] pass-through inputs against [llength $outputs] outputs"
}
set macro_row_top 0.0
set macro_row_bottom $die_height
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {[$box yMin] == 0} {
        set macro_row_top [expr {max($macro_row_top, [ord::dbu_to_microns [$box yMax]])}]
    } else {
        set macro_row_bottom [expr {min($macro_row_bottom, [ord::dbu_to_microns [$box yMin]])}]
    }
}
set step [expr {$die_height / [llength $inputs]}]
foreach input $inputs output $outputs {
    set y [expr {$step * ([lsearch -exact $inputs $input] + 0.5)}]
    if {$y > $macro_row_top && $y < $macro_row_bottom} {
        set layer M4
        set y [on_track $y 0.012 0.048]
    } else {
        set layer M6
        set y [on_track $y 0.016 0.064]
    }
    place_pin -pin_name $input -layer $layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $output -layer $layer -location [list $die_width $y] -force_to_die_boundary
    lappend placed_pins [list $input west] [list $output east]
}

# North: host and completion over the flush stretch west of the descriptor store, APB over the
# register stretch east of it, the core clock and test controls over the first descriptor channel
set north [free_stretches north]
puts "pins: north free stretches $north"
set last [expr {[llength $north] - 1}]
set stretch_pins(0) [concat [ports cpl_*] [ports host_*]]
set stretch_pins(1) [list clk rst_n test_mode scan_en]
set stretch_pins($last) [concat [ports pclk] [ports presetn] [ports apb_*]]
for {set index 2} {$index < $last} {incr index} {
    set stretch_pins($index) {}
}

# Scan ports of group g go to the free stretch nearest the middle of its quarter of the width, on the
# side facing it, since the group's chains start and end there
set slice [expr {$die_width / 4}]
foreach group {0 1 2 3} {
    set middle [expr {$slice * ($group + 0.5)}]
    set best 0
    set best_distance 1e9
    for {set index 0} {$index <= $last} {incr index} {
        lassign [lindex $north $index] x0 x1
        set distance [expr {$middle < $x0 ? $x0 - $middle : ($middle > $x1 ? $middle - $x1 : 0)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    set names {}
    foreach chain {0 1 2 3} {
        set bit [expr {4 * $group + $chain}]
        lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    lassign [lindex $north $best] x0 x1
    if {$middle < ($x0 + $x1) / 2} {
        set stretch_pins($best) [concat $names $stretch_pins($best)]
    } else {
        set stretch_pins($best) [concat $stretch_pins($best) $names]
    }
}
for {set index 0} {$index <= $last} {incr index} {
    if {[llength $stretch_pins($index)] > 0} {
        place_along north $stretch_pins($index) {*}[lindex $north $index]
    }
}

# South: transport, connect and TX over the sweeper's stretch
set south [free_stretches south]
puts "pins: south free stretches $south"
set widest {}
foreach stretch $south {
    if {$widest eq {} || [lindex $stretch 1] - [lindex $stretch 0] > [lindex $widest 1] - [lindex $widest 0]} {
        set widest $stretch
    }
}
lassign $widest south_x0 south_x1
place_along south [concat [ports tev_*] [ports conn_*] [ports tx_*]] $south_x0 $south_x1

# Every port placed once
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[lsearch -exact -index 0 $placed_pins [$bterm getName]] < 0 && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "pins: no place for [llength $unplaced] ports, such as [lrange $unplaced 0 4]"
}
puts "pins: [llength $placed_pins] placed"
