# Macro rows along the north and south edges, in facing pairs around shared pin channels

# Pins of a fakeram are all on its west edge (M4) in R0, and on its east edge in MY, so a pair is
# MY, channel, R0. Backs of neighbouring pairs abut, since they carry no pins.
set channel_width 14.0
set end_margin 15.0
set macro_halo 1.0
# origins on the site grid and the M5 track grid in x, on the M4 track grid in y (pins on tracks)
set x_step 0.432
set y_step 0.048

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc macro_by_path {path} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [flat_name [$inst getName]] eq "$path/u_macro"} {
            return $inst
        }
    }
    error "macros: no macro at $path"
}

proc macro_width {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

proc unit_area {pattern} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [flat_name [$inst getName]]]} {
            set master [$inst getMaster]
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    return $area
}

# Puts a list of {path orientation gap_before} west to east from x, at the row's y
proc place_row {items x y} {
    global x_step placed_macros
    foreach item $items {
        lassign $item path orientation gap
        set inst [macro_by_path $path]
        set x [expr {$x + $gap}]
        set origin_x [snap_up $x $x_step]
        place_macro -macro_name [$inst getName] -location [list $origin_x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        lappend placed_macros [list $path $orientation $origin_x $y [macro_width $inst] [macro_height $inst]]
        set x [expr {$origin_x + [macro_width $inst]}]
    }
    return $x
}

set core [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [$core xMax]]
set core_height [ord::dbu_to_microns [$core yMax]]
set placed_macros {}

# North row: the descriptor store as two facing pairs, the flush engine west of it and the APB
# registers east of it (their flops shift in group 3, the east slice), each free stretch as wide as
# its unit's cell area asks
set descriptor_pairs {
    {u_chain/u_desc_b0_lo MY 0} {u_chain/u_desc_b0_hi R0 channel}
    {u_chain/u_desc_b1_lo MY 0} {u_chain/u_desc_b1_hi R0 channel}
}
set store_width 0.0
foreach item $descriptor_pairs {
    set store_width [expr {$store_width + [macro_width [macro_by_path [lindex $item 0]]]}]
}
set store_width [expr {$store_width + 2 * $channel_width}]
set north_free [expr {$core_width - 2 * $end_margin - $store_width}]
set flush_area [unit_area u_flush/*]
set registers_area [unit_area u_regs*]
set west_free [expr {$north_free * $flush_area / ($registers_area + $flush_area)}]
set north_y [snap [expr {$core_height - [macro_height [macro_by_path u_chain/u_desc_b0_lo]]}] $y_step]
set row [string map [list channel $channel_width] $descriptor_pairs]
set north_end [place_row $row [expr {$end_margin + $west_free}] $north_y]
puts [format "macros: north free stretches %.1f um (flush, %.0f um2) and %.1f um (registers, %.0f um2)" \
    $west_free $flush_area [expr {$core_width - $end_margin - $north_end}] $registers_area]

# South row, west to east: the deadline macro facing east into the sweeper's free stretch, which takes
# the transport, TX and connect pins, then the context store (two pairs) and the destination-state pair
set south_row [string map [list channel $channel_width] {
    {u_ctx/u_mem_b0_lo MY 0} {u_ctx/u_mem_b0_hi R0 channel}
    {u_ctx/u_mem_b1_lo MY 0} {u_ctx/u_mem_b1_hi R0 channel}
    {u_chain/u_state_b0 MY 0} {u_chain/u_state_b1 R0 channel}
}]
set south_width [expr {3 * $channel_width}]
foreach item $south_row {
    set south_width [expr {$south_width + [macro_width [macro_by_path [lindex $item 0]]]}]
}
set sweep_start [place_row [list [list u_sweep/u_deadline MY 0]] $end_margin 0.0]
# each origin snaps up by less than a step
set south_start [expr {$core_width - $end_margin - $south_width - [llength $south_row] * $x_step}]
set south_end [place_row $south_row $south_start 0.0]
if {$south_end > $core_width - $end_margin} {
    error "macros: the south row ends at $south_end um, inside the east margin"
}
set sweep_free [expr {$south_start - $sweep_start}]
puts [format "macros: south free stretch %.1f um" $sweep_free]
if {$sweep_free < $channel_width} {
    error "macros: the south row leaves $sweep_free um for the sweeper"
}

set report [open $::env(REPORT_DIR)/macros.rpt w]
puts $report [format "%-24s %-4s %9s %9s %7s %7s" macro orient x y width height]
foreach macro $placed_macros {
    puts $report [format "%-24s %-4s %9.3f %9.3f %7.3f %7.3f" {*}$macro]
}
puts $report [format "channel %.1f um, end margins %.1f um, halo %.1f um" $channel_width $end_margin $macro_halo]
close $report
foreach macro $placed_macros {
    puts [format "macros: %-24s %-4s at %9.3f %9.3f" {*}[lrange $macro 0 3]]
}
