# Damages a placed database for the floorplan check's negative case: one macro turned by 90 degrees
# and the first pass-through input pin moved to the north edge

read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
    }
}

set die [$block getDieArea]
set bterm [$block findBTerm {rxp_valid}]
foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
        odb::dbBox_destroy $box
    }
    set layer [[$block getTech] findLayer M5]
    set x [expr {([$die xMax] + [$die xMin]) / 2}]
    odb::dbBox_create $bpin $layer [expr {$x - 12}] [expr {[$die yMax] - 48}] [expr {$x + 12}] [$die yMax]
}

write_db $::env(DAMAGE_OUT)
