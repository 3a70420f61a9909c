# Outline frozen with the RTL: 4,117 sites by 512 rows, 1.6:1 with the long side east-west. The
# derivation from the frozen netlist is in the specification; the netlist is only held to it here.

set target_utilization 0.52
set utilization_tolerance 0.01
set site_width 0.054
set row_height 0.270
set core_sites 4117
set core_rows 512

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

# Frozen core box, and the netlist's starting utilization in it
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set utilization [expr {($scan_cell_area + $macro_area) / ($core_width * $core_height)}]
set core_area_at_target [expr {($scan_cell_area + $macro_area) / $target_utilization}]

set lines {}
lappend lines [format "netlist cells           %8d   area %9.1f um2" $cell_count $cell_area]
lappend lines [format "flops to scan           %8d   area %9.1f -> %9.1f um2" [llength $swaps] $plain_master_area $scan_master_area]
lappend lines [format "flops left unscanned    %8d" [llength $left_out]]
lappend lines [format "scan netlist cells      %8s   area %9.1f um2" "" $scan_cell_area]
lappend lines [format "macros                  %8d   area %9.1f um2" $macro_count $macro_area]
lappend lines [format "core at %.0f%% would be  %8s   area %9.1f um2" [expr {100 * $target_utilization}] "" $core_area_at_target]
lappend lines [format "core (frozen)           %8s   %.3f x %.3f um = %.1f um2, aspect %.3f" "" \
    $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_width / $core_height}]]
lappend lines [format "utilization (frozen)    %8s   %.2f%%" "" [expr {100 * $utilization}]]
foreach line $lines { puts "floorplan: $line" }
set report [open $::env(REPORT_DIR)/floorplan.rpt w]
puts $report "Scan netlist in the frozen outline ($::env(NETLIST))"
foreach line $lines { puts $report $line }
puts $report "unscanned flops: [lsort $left_out]"
close $report

# A netlist that no longer fits the frozen outline calls for a new one
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    puts "floorplan: ERROR the netlist fills [format %.2f [expr {100 * $utilization}]]% of the frozen outline,\
        more than one point from [expr {round(100 * $target_utilization)}]%; derive a new outline"
    exit 1
}

# The die is the core: pins sit on the core edge and no ring is used
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
