# Abstract LEF of the routed block for the parent

read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set digits [expr {int(ceil(log10($dbu)))}]
set supply_layer $::env(HANDOFF_SUPPLY_LAYER)

set die [$block getDieArea]
set origin_x [$die xMin]
set origin_y [$die yMin]

proc microns {value} {
    return [format "%.${::digits}f" [expr {double($value) / $::dbu}]]
}

proc rect_line {x1 y1 x2 y2} {
    return "RECT [microns [expr {$x1 - $::origin_x}]] [microns [expr {$y1 - $::origin_y}]]\
        [microns [expr {$x2 - $::origin_x}]] [microns [expr {$y2 - $::origin_y}]] ;"
}

# Region minus the union of rectangles, as rectangles: cut into slabs at every edge, keep the
# uncovered cells, join them up each column and then across columns of equal extent
proc subtract_rects {region rects} {
    lassign $region rx1 ry1 rx2 ry2
    set xs [list $rx1 $rx2]
    set ys [list $ry1 $ry2]
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        foreach x [list $x1 $x2] { if {$x > $rx1 && $x < $rx2} { lappend xs $x } }
        foreach y [list $y1 $y2] { if {$y > $ry1 && $y < $ry2} { lappend ys $y } }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]

    set open {}
    set done {}
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set cx1 [lindex $xs $i]
        set cx2 [lindex $xs [expr {$i + 1}]]
        set spans {}
        set start ""
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set cy1 [lindex $ys $j]
            set cy2 [lindex $ys [expr {$j + 1}]]
            set covered 0
            foreach rect $rects {
                lassign $rect x1 y1 x2 y2
                if {$x1 <= $cx1 && $x2 >= $cx2 && $y1 <= $cy1 && $y2 >= $cy2} {
                    set covered 1
                    break
                }
            }
            if {!$covered && $start eq ""} { set start $cy1 }
            if {$covered && $start ne ""} {
                lappend spans [list $start $cy1]
                set start ""
            }
        }
        if {$start ne ""} { lappend spans [list $start [lindex $ys end]] }

        set next {}
        foreach span $spans {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
            } else {
                dict set next $span $cx1
            }
        }
        dict for {span x1} $open {
            if {![dict exists $next $span]} { lappend done [list $x1 [lindex $span 0] $cx1 [lindex $span 1]] }
        }
        set open $next
    }
    dict for {span x1} $open {
        lappend done [list $x1 [lindex $span 0] [lindex $xs end] [lindex $span 1]]
    }
    return $done
}

# Routing layers up to the top supply layer
set layers {}
set supply_level 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} { continue }
    lappend layers [list [$layer getRoutingLevel] [$layer getName]]
    if {[$layer getName] eq $supply_layer} { set supply_level [$layer getRoutingLevel] }
}
if {$supply_level == 0} {
    error "no routing layer $supply_layer"
}
set obstructed {}
foreach entry [lsort -integer -index 0 $layers] {
    if {[lindex $entry 0] <= $supply_level} { lappend obstructed [lindex $entry 1] }
}

# An obstruction reaches as far as any shape, since some wires end a few nanometres past the die.
# On the supply layer that is as far as its straps.
proc extend {region x1 y1 x2 y2} {
    lassign $region rx1 ry1 rx2 ry2
    return [list [expr {min($rx1, $x1)}] [expr {min($ry1, $y1)}] [expr {max($rx2, $x2)}] [expr {max($ry2, $y2)}]]
}
set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set bbox [$block getBBox]
set region [extend $die_rect [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
set supply_region $die_rect
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $supply_layer} { continue }
            set supply_region [extend $supply_region [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
}

set lef [open $::env(HANDOFF_OUT) w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
set name [$block getName]
puts $lef "MACRO $name"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $name 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

# Pins as placed, supply pins only on the supply layer, where the parent's grid meets them. No antenna
# statements: the kit has no antenna rules, and its cells and macros no antenna areas.
set signals 0
set supplies 0
set supply_rects {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set use [$bterm getSigType]
    set supply [expr {$use in {POWER GROUND}}]
    set ports {}
    foreach bpin [$bterm getBPins] {
        set shapes {}
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply && $layer ne $supply_layer} { continue }
            lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {[llength $shapes]} { lappend ports $shapes }
    }
    if {![llength $ports]} {
        error "pin [$bterm getName] has no shape[expr {$supply ? " on $supply_layer" : ""}]"
    }
    puts $lef "  PIN [$bterm getName]"
    puts $lef "    DIRECTION [$bterm getIoType] ;"
    puts $lef "    USE $use ;"
    foreach shapes $ports {
        puts $lef "    PORT"
        set current ""
        foreach shape [lsort -index 0 $shapes] {
            lassign $shape layer x1 y1 x2 y2
            if {$layer ne $current} {
                puts $lef "      LAYER $layer ;"
                set current $layer
            }
            puts $lef "        [rect_line $x1 $y1 $x2 $y2]"
            if {$supply} { lappend supply_rects [list $x1 $y1 $x2 $y2] }
        }
        puts $lef "    END"
    }
    puts $lef "  END [$bterm getName]"
    if {$supply} { incr supplies } else { incr signals }
}

# Every layer below the supply layer is taken whole; on the supply layer the parent may reach the
# supply pins and nothing between them
puts $lef "  OBS"
foreach layer $obstructed {
    puts $lef "    LAYER $layer ;"
    if {$layer eq $supply_layer} {
        set rects [subtract_rects $supply_region $supply_rects]
    } else {
        set rects [list $region]
    }
    foreach rect $rects {
        puts $lef "      [rect_line {*}$rect]"
    }
}
puts $lef "  END"
puts $lef "END $name\n\nEND LIBRARY"
close $lef

puts "handoff_lef: $signals signal pins, $supplies supply pins on $supply_layer,\
    obstructions on [join $obstructed {, }], wrote $::env(HANDOFF_OUT)"
