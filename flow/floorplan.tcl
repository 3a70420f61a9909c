# Outline from the scan netlist: cells plus macros at 52% of the core, 1.6:1, long side east-west

set target_utilization 0.52
set aspect 1.6
set site_width 0.054
set row_height 0.270
# height on a multiple of rows and of the M4 track pitch, so that north macros keep their pins on tracks
set height_step 2.160

source [file dirname [info script]]/scan_rules.tcl

# Cell area as the scan netlist will have it
lassign [scan_candidates] swaps left_out
set scan_master_area 0.0
set plain_master_area 0.0
foreach swap $swaps {
    lassign $swap inst scan_master needs_inverter
    set plain_master_area [expr {$plain_master_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * $row_height}]
    set master [[ord::get_db] findMaster $scan_master]
    set scan_master_area [expr {$scan_master_area + [ord::dbu_to_microns [$master getWidth]] * $row_height}]
    if {$needs_inverter} {
        set scan_master_area [expr {$scan_master_area + 0.162 * $row_height}]
    }
}

set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set scan_cell_area [expr {$cell_area - $plain_master_area + $scan_master_area}]

# Core box
set core_area [expr {($scan_cell_area + $macro_area) / $target_utilization}]
set core_width_raw [expr {sqrt($core_area * $aspect)}]
set core_height [expr {round($core_width_raw / $aspect / $height_step) * $height_step}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set utilization [expr {($scan_cell_area + $macro_area) / ($core_width * $core_height)}]

set lines {}
lappend lines [format "netlist cells           %8d   area %9.1f um2" $cell_count $cell_area]
lappend lines [format "flops to scan           %8d   area %9.1f -> %9.1f um2" [llength $swaps] $plain_master_area $scan_master_area]
lappend lines [format "flops left unscanned    %8d" [llength $left_out]]
lappend lines [format "scan netlist cells      %8s   area %9.1f um2" "" $scan_cell_area]
lappend lines [format "macros                  %8d   area %9.1f um2" $macro_count $macro_area]
lappend lines [format "core at %.0f%%            %8s   area %9.1f um2" [expr {100 * $target_utilization}] "" $core_area]
lappend lines [format "core (snapped)          %8s   %.3f x %.3f um = %.1f um2, aspect %.3f" "" \
    $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_width / $core_height}]]
lappend lines [format "utilization (snapped)   %8s   %.2f%%" "" [expr {100 * $utilization}]]
foreach line $lines { puts "floorplan: $line" }
set report [open $::env(REPORT_DIR)/floorplan.rpt w]
puts $report "Outline from the scan netlist ($::env(NETLIST))"
foreach line $lines { puts $report $line }
puts $report "unscanned flops: [lsort $left_out]"
close $report

# The die is the core: pins sit on the core edge and no ring is used
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
