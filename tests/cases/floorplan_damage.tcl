# Damages a placed database for the floorplan check's negative case: one macro turned by 90 degrees
# and the first pass-through input pin moved to the north edge. The chain report's copy starts chain 0 on
# the APB ready flop.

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

set apb_flop ""
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && [string match {*u_apb*apb_pready*} [$inst getName]]} {
        set apb_flop [string map {. /} [$inst getName]]
        break
    }
}
if {$apb_flop eq ""} {
    error "floorplan_damage: no scan flop for apb_pready"
}
set input [open $::env(DAMAGE_CHAINS_IN)]
set output [open $::env(DAMAGE_CHAINS_OUT) w]
while {[gets $input line] >= 0} {
    if {[regexp {^0\s} $line]} {
        set fields [regexp -all -inline {\S+} $line]
        set line [format "%-5s %-5s %-6s %-9s %-40s %s" {*}[lreplace $fields 4 4 $apb_flop]]
    }
    puts $output $line
}
close $input
close $output
