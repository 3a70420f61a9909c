# Floorplan and scan targets on a placed database
#
# Reads CHECK_DB (a placed database), CHECK_CHAINS (the stitch stage's chain report), CHECK_SETUP (the
# flow settings that set the routing layers) and the pin table beside it. Prints one line per target
# and exits 1 on any miss, or when something it needs is missing.

set failures 0
set checked 0

proc result {name ok detail} {
    global failures checked
    incr checked
    if {$ok} {
        puts "check_floorplan: PASS $name $detail"
    } else {
        puts "check_floorplan: FAIL $name $detail"
        incr failures
    }
}

foreach variable {CHECK_DB CHECK_CHAINS CHECK_SETUP} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        puts "check_floorplan: FAIL input $variable is not set or does not exist"
        exit 1
    }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "check_floorplan: FAIL input no block in $::env(CHECK_DB)"
    exit 1
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# Outline: 1.6:1, long side east-west
set aspect [expr {$core_width / $core_height}]
result outline_aspect [expr {abs($aspect - 1.6) <= 0.04}] [format "core %.3f x %.3f um, aspect %.3f (1.6 +- 0.04)" $core_width $core_height $aspect]

# Starting utilization: standard cells (taps aside) and macros over the core, at the floorplan stage
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "floorplan"} {
    result utilization [expr {abs($utilization - 52.0) <= 1.0}] [format "%.2f%% at the floorplan (52 +- 1)" $utilization]
} else {
    result utilization [expr {$utilization >= 51.0 && $utilization <= 70.0}] [format "%.2f%% after placement (51 to 70)" $utilization]
}

# Macros: eleven, in the north and south rows, R0 or MY only, clear of the pass-through ends
result macro_count [expr {[llength $macros] == 11}] "[llength $macros] macros (11)"
set rows_ok 1
set orient_ok 1
set ends_ok 1
set row_detail {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        set orient_ok 0
        lappend row_detail "$name:$orient"
    }
    set north [expr {abs([um [$box yMax]] - $core_y1) < 0.5}]
    set south [expr {abs([um [$box yMin]] - $core_y0) < 0.5}]
    if {!$north && !$south} {
        set rows_ok 0
        lappend row_detail "$name:not-on-an-edge"
    }
    if {[um [$box xMin]] < $core_x0 + 15.0 - 0.01 || [um [$box xMax]] > $core_x1 - 15.0 + 0.01} {
        set ends_ok 0
        lappend row_detail "$name:in-an-end-band"
    }
}
result macro_orientation $orient_ok "R0 or MY only, none rotated $row_detail"
result macro_rows $rows_ok "every macro on the north or south core edge"
result macro_keepout_ends $ends_ok "west and east 15 um free of macros"

# Channels: facing pin edges of neighbouring macros in a row are 14 um apart or more
set channel_ok 1
set channel_detail {}
foreach row {north south} {
    set spans {}
    foreach inst $macros {
        set box [$inst getBBox]
        set in_row [expr {$row eq "north" ? abs([um [$box yMax]] - $core_y1) < 0.5 : abs([um [$box yMin]] - $core_y0) < 0.5}]
        if {$in_row} {
            lappend spans [list [um [$box xMin]] [um [$box xMax]] [$inst getOrient] [$inst getName]]
        }
    }
    set spans [lsort -real -index 0 $spans]
    for {set i 0} {$i + 1 < [llength $spans]} {incr i} {
        lassign [lindex $spans $i] left_x0 left_x1 left_orient left_name
        lassign [lindex $spans [expr {$i + 1}]] right_x0 right_x1 right_orient right_name
        # kit pins sit on the west edge in R0 and on the east edge in MY
        if {$left_orient eq "MY" && $right_orient eq "R0"} {
            set gap [expr {$right_x0 - $left_x1}]
            if {$gap < 14.0 - 0.01} {
                set channel_ok 0
            }
            lappend channel_detail [format "%s|%s %.2f" $left_name $right_name $gap]
        }
    }
}
result macro_channels [expr {$channel_ok && [llength $channel_detail] >= 5}] "facing pairs and channel widths: $channel_detail"

# Pin sides
proc pin_edge {bterm} {
    global die_x1 die_y1
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x0 [um [$box xMin]]
            set x1 [um [$box xMax]]
            set y0 [um [$box yMin]]
            set y1 [um [$box yMax]]
            if {$x0 <= 0.01} { return west }
            if {$x1 >= $die_x1 - 0.01} { return east }
            if {$y1 >= $die_y1 - 0.01} { return north }
            if {$y0 <= 0.01} { return south }
        }
    }
    return none
}

set side_rules {
    rxp_* west dma_* east
    host_* north cpl_* north apb_* north test_mode north scan_* north clk north rst_n north pclk north presetn north
    tev_* south tx_* south conn_* south
}
set side_ok 1
set side_detail {}
set pin_y {}
set unmatched {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set expected ""
    foreach {pattern edge} $side_rules {
        if {[string match $pattern $name]} {
            set expected $edge
            break
        }
    }
    if {$expected eq ""} {
        lappend unmatched $name
        continue
    }
    set edge [pin_edge $bterm]
    if {$edge ne $expected} {
        set side_ok 0
        if {[llength $side_detail] < 5} {
            lappend side_detail "$name:$edge"
        }
    }
    if {[string match rxp_* $name] || [string match dma_* $name]} {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        dict set pin_y $name [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
result pin_sides [expr {$side_ok && [llength $unmatched] == 0}] "misplaced: $side_detail unmatched: $unmatched"

# Pins equal to the frozen pin table, shape for shape
source [file join [file dirname [info script]] pin_table.tcl]
set pin_table [file join [file dirname [info script]] pins.tsv]
if {[catch {read_pin_table $pin_table} table_rows]} {
    puts "check_floorplan: FAIL input $table_rows"
    exit 1
}
set units [[$block getTech] getDbUnitsPerMicron]
set table_equal 0
set table_detail {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    if {![dict exists $table_rows $name]} {
        lappend table_detail "$name:not-in-table"
        continue
    }
    if {[pin_boxes $bterm] eq [list [pin_table_box [dict get $table_rows $name] $units]]} {
        incr table_equal
    } else {
        lappend table_detail "$name:[pin_boxes $bterm]"
    }
    dict unset table_rows $name
}
foreach name [dict keys $table_rows] {
    lappend table_detail "$name:not-in-layout"
}
result pin_table [expr {[llength $table_detail] == 0}] \
    "$table_equal pins equal to their rows in $pin_table, [llength $table_detail] differ: [lrange $table_detail 0 4]"

# Pass-through bit i at the same height on both edges
set height_ok 1
set pairs 0
dict for {name y} $pin_y {
    if {![string match rxp_* $name]} { continue }
    set partner [string map {rxp_data dma_data rxp_side dma_side rxp_valid dma_valid} $name]
    incr pairs
    if {![dict exists $pin_y $partner] || [dict get $pin_y $partner] != $y} {
        set height_ok 0
    }
}
result passthru_heights [expr {$height_ok && $pairs == 577}] "$pairs pairs at equal height (577)"

# Routing layers in the flow settings: signals M1 to M7 at most
set setup [open $::env(CHECK_SETUP)]
set text [read $setup]
close $setup
set layers_ok [regexp {set_routing_layers\s+-signal\s+M(\d)-M(\d)} $text match low high]
if {$layers_ok} {
    set layers_ok [expr {$high <= 7}]
    result routing_layers $layers_ok "signals on M$low to M$high (top M7)"
} else {
    result routing_layers 0 "no set_routing_layers -signal line in $::env(CHECK_SETUP)"
}

# Scan chains: sixteen, four per group, lengths within one flop
set report [open $::env(CHECK_CHAINS)]
set chains {}
while {[gets $report line] >= 0} {
    if {[regexp {^(\d+)\s+(\d+)\s+(\d+)\s+(odd|even)\s+(\S+)\s+(\S+)} $line match chain group length parity first last]} {
        lappend chains [list $chain $group $length $first]
    }
}
close $report
set per_group [dict create 0 0 1 0 2 0 3 0]
set lengths {}
foreach chain $chains {
    lassign $chain index group length first
    if {[dict exists $per_group $group]} {
        dict incr per_group $group
    }
    lappend lengths $length
}
set chains_ok [expr {[llength $chains] == 16}]
dict for {group count} $per_group {
    if {$count != 4} {
        set chains_ok 0
    }
}
if {[llength $lengths] > 0} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
} else {
    set spread -1
}
result scan_chains [expr {$chains_ok && $spread >= 0 && $spread <= 1}] "[llength $chains] chains, per group $per_group, length spread $spread"

# No chain starts on an APB-clock register, since the scan inputs are timed on clk. The APB clock nets are
# those that pclk reaches through any gate but a register or a clock gate.
set pclk_nets {}
set pclk_port [$block findBTerm pclk]
if {$pclk_port ne "NULL" && [$pclk_port getNet] ne "NULL"} {
    set frontier [list [$pclk_port getNet]]
    set pclk_nets $frontier
    for {set level 0} {$level < 6 && [llength $frontier] > 0} {incr level} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} { continue }
                set master [[$iterm getInst] getMaster]
                if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} { continue }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [lsearch -exact $pclk_nets [$output getNet]] < 0} {
                        lappend pclk_nets [$output getNet]
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
}
set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        dict set scan_flops [string map {. /} [$inst getName]] $inst
    }
}
set bad_starts {}
foreach chain $chains {
    lassign $chain index group length first
    if {![dict exists $scan_flops $first]} {
        lappend bad_starts "chain $index: no scan flop $first"
        continue
    }
    set clock_net [[[dict get $scan_flops $first] findITerm CLK] getNet]
    if {$clock_net ne "NULL" && [lsearch -exact $pclk_nets $clock_net] >= 0} {
        lappend bad_starts "chain $index: $first is on pclk"
    }
}
set starts_ok [expr {[llength $pclk_nets] > 1 && [llength $chains] == 16 && [llength $bad_starts] == 0}]
result scan_chain_starts $starts_ok \
    "[expr {[llength $chains] - [llength $bad_starts]}] of [llength $chains] chains start on a clk register ([llength $pclk_nets] APB clock nets)[expr {[llength $bad_starts] ? ", [join [lrange $bad_starts 0 3] {, }]" : ""}]"

puts "check_floorplan: $checked checked, $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]
