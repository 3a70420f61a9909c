# Routing demand map from the global route's guides: for each layer, the wire length that the guides
# carry along the layer's direction over the track length that the layer offers, in tiles of 10 um,
# north up. A guide of n gcells counts n - 1 gcells of wire, centre to centre.

proc write_congestion_map {guide_path report_path {tile_um 10.0}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set tile [ord::microns_to_dbu $tile_um]
    set columns [expr {int(ceil(double([$die xMax] - [$die xMin]) / $tile))}]
    set rows [expr {int(ceil(double([$die yMax] - [$die yMin]) / $tile))}]
    set layers {M2 M3 M4 M5 M6 M7}

    set demand {}
    set channel [open $guide_path]
    while {[gets $channel line] >= 0} {
        if {[scan $line "%d %d %d %d %s" x1 y1 x2 y2 layer] != 5 || $layer ni $layers} { continue }
        set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
        if {$horizontal} {
            lassign [list $x1 $x2 [expr {$y2 - $y1}] [expr {($y1 + $y2) / 2 - [$die yMin]}] [$die xMin]] low high across middle origin
        } else {
            lassign [list $y1 $y2 [expr {$x2 - $x1}] [expr {($x1 + $x2) / 2 - [$die xMin]}] [$die yMin]] low high across middle origin
        }
        # the wire runs from the centre of the first gcell to the centre of the last, over its tiles
        set start [expr {$low + $across / 2 - $origin}]
        set end [expr {$high - $across / 2 - $origin}]
        for {set index [expr {$start / $tile}]} {$index * $tile < $end} {incr index} {
            set part [expr {min($end, ($index + 1) * $tile) - max($start, $index * $tile)}]
            if {$part <= 0} { continue }
            set key [expr {$horizontal ? "$layer,$index,[expr {$middle / $tile}]" : "$layer,[expr {$middle / $tile}],$index"}]
            dict incr demand $key $part
        }
    }
    close $channel

    set report [open $report_path w]
    puts $report "Routing demand over track supply by tile of $tile_um um, percent, from the guides in $guide_path"
    foreach layer $layers {
        set pitch [[$tech findLayer $layer] getPitch]
        # each tile offers tile/pitch tracks, each one tile long
        set supply [expr {double($tile) * $tile / $pitch}]
        puts $report "\n$layer ([string tolower [[$tech findLayer $layer] getDirection]])"
        set peak 0
        for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
            set line ""
            for {set column 0} {$column < $columns} {incr column} {
                set used [expr {[dict exists $demand $layer,$column,$row] ? [dict get $demand $layer,$column,$row] : 0}]
                set percent [expr {round(100.0 * $used / $supply)}]
                set peak [expr {max($peak, $percent)}]
                append line [format "%4d" $percent]
            }
            puts $report $line
        }
        puts $report "highest tile: $peak%"
    }
    close $report
}
