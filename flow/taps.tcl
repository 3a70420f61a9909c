# Well taps and end caps, rows cut around the macros

set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Edge rows stay free of logic until fill. Their outer VSS rails lie on the die edge, where no via from the
# M5 straps can land, so those rails are fed only along M1 and M2 from far away. A clock buffer in the top
# row between two north macros dropped 26 mV on VSS there. The blockages fill the gaps between the taps and
# end caps of the two rows, and the fill stage removes them.
set block [ord::get_db_block]
set die_top [[$block getDieArea] yMax]
set edge_blockages 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] != 0 && [$box yMax] != $die_top} { continue }
    set fixed {}
    foreach inst [$block getInsts] {
        set inst_box [$inst getBBox]
        if {[$inst_box yMin] != [$box yMin] || [$inst_box xMax] <= [$box xMin] || [$inst_box xMin] >= [$box xMax]} { continue }
        lappend fixed [list [$inst_box xMin] [$inst_box xMax]]
    }
    set x [$box xMin]
    foreach span [lsort -integer -index 0 $fixed] {
        lassign $span x0 x1
        if {$x0 > $x} {
            odb::dbBlockage_create $block $x [$box yMin] $x0 [$box yMax]
            incr edge_blockages
        }
        set x [expr {max($x, $x1)}]
    }
    if {$x < [$box xMax]} {
        odb::dbBlockage_create $block $x [$box yMin] [$box xMax] [$box yMax]
        incr edge_blockages
    }
}
puts "taps: edge rows kept free of logic by $edge_blockages placement blockages"
