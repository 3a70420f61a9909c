# Signal pins from the frozen pin table of release 1.0's layout

# The chip integrator has placed release 1.0's abstract, so every signal pin keeps the layer, place and
# size that the table gives, whatever the macros and the netlist do. PIN_TABLE names another table.
source [file join [file dirname [info script]] pin_table.tcl]
set pin_table [file join [file dirname [info script]] pins.tsv]
if {[info exists ::env(PIN_TABLE)]} {
    set pin_table $::env(PIN_TABLE)
}
set table_rows [read_pin_table $pin_table]

# The netlist's signal ports and the table must name the same ports
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set missing [lmap name $ports {expr {[dict exists $table_rows $name] ? [continue] : $name}}]
set extra [lmap name [dict keys $table_rows] {expr {$name in $ports ? [continue] : $name}}]
if {[llength $missing] > 0 || [llength $extra] > 0} {
    error "pins: [llength $missing] ports of the netlist missing from $pin_table (such as [lrange $missing 0 4]),\
        [llength $extra] in the table that the netlist lacks (such as [lrange $extra 0 4])"
}

# Each pin at its row, then read back in database units
set units [[$block getTech] getDbUnitsPerMicron]
set differ {}
foreach name $ports {
    set row [dict get $table_rows $name]
    set bterm [$block findBTerm $name]
    if {[dict get $row direction] ne [$bterm getIoType]} {
        error "pins: $name is [dict get $row direction] in the table and [$bterm getIoType] in the netlist"
    }
    lassign [pin_table_box $row $units] x0 y0 x1 y1 layer
    set centre [list [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}]]
    set size [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
    place_pin -pin_name $name -layer $layer -location $centre -pin_size $size

    if {[pin_boxes $bterm] ne [list [pin_table_box $row $units]]} {
        lappend differ "$name placed [pin_boxes $bterm], table [pin_table_box $row $units]"
    }
}
if {[llength $differ] > 0} {
    error "pins: [llength $differ] pins differ from $pin_table after placement, such as [lrange $differ 0 2]"
}
puts "pins: [llength $ports] placed from $pin_table, each equal to its row"
