# Reading the frozen pin table

# Rows of the table by port name, each a dict of its columns
proc read_pin_table {path} {
    set handle [open $path]
    set columns {}
    set rows [dict create]
    while {[gets $handle line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#"} { continue }
        set fields [split $line "\t"]
        if {$columns eq {}} {
            set columns $fields
            foreach column {name direction layer x y orientation x0 y0 x1 y1} {
                if {$column ni $columns} {
                    error "pin table $path has no column $column"
                }
            }
            continue
        }
        if {[llength $fields] != [llength $columns]} {
            error "pin table $path: the row of [lindex $fields 0] has [llength $fields] fields, not [llength $columns]"
        }
        set row [dict create]
        foreach column $columns value $fields {
            dict set row $column $value
        }
        if {[dict get $row orientation] ne "N"} {
            error "pin table $path: [dict get $row name] has orientation [dict get $row orientation], not N"
        }
        if {[dict exists $rows [dict get $row name]]} {
            error "pin table $path names [dict get $row name] twice"
        }
        dict set rows [dict get $row name] $row
    }
    close $handle
    if {[dict size $rows] == 0} {
        error "pin table $path has no rows"
    }
    return $rows
}

# A row's shape as {xMin yMin xMax yMax layer} in database units. With orientation N the shape is
# the location plus the row's rectangle.
proc pin_table_box {row units} {
    set box {}
    foreach location {x y x y} corner {x0 y0 x1 y1} {
        lappend box [expr {round(([dict get $row $location] + [dict get $row $corner]) * $units)}]
    }
    return [concat $box [dict get $row layer]]
}

# A port's shapes in the same form, one element per shape
proc pin_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    return $boxes
}
