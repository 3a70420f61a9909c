# Threshold-voltage share of the standard cells in a database
#
# Reads CHECK_DB and counts the cells of each flavour by the kit's name suffix (_L, _SL, _R, _SRAM).
# Fails when SLVT exceeds CHECK_SLVT_LIMIT percent (35 unless given) or when a cell has no known flavour.

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "check_vt: FAIL input CHECK_DB is not set or does not exist"
    exit 1
}
set limit 35.0
if {[info exists ::env(CHECK_SLVT_LIMIT)]} {
    set limit $::env(CHECK_SLVT_LIMIT)
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Taps, fill and decap are counted too, since they are cells of a flavour like any other
set counts [dict create LVT 0 SLVT 0 RVT 0 SRAM 0]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set name [$master getName]
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts SLVT
    } elseif {[string match *_ASAP7_75t_L $name]} {
        dict incr counts LVT
    } elseif {[string match *_ASAP7_75t_R $name]} {
        dict incr counts RVT
    } elseif {[string match *_ASAP7_75t_SRAM $name]} {
        dict incr counts SRAM
    } else {
        lappend unknown $name
    }
}

set total 0
dict for {flavour count} $counts {
    incr total $count
}
if {$total == 0} {
    puts "check_vt: FAIL no standard cells in $::env(CHECK_DB)"
    exit 1
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
puts [format "check_vt: cells %d, LVT %d, SLVT %d, RVT %d, SRAM %d" $total [dict get $counts LVT] \
    [dict get $counts SLVT] [dict get $counts RVT] [dict get $counts SRAM]]
if {[llength $unknown] > 0} {
    puts "check_vt: FAIL cells of no known flavour: [lsort -unique $unknown]"
    exit 1
}
if {$share > $limit} {
    puts [format "check_vt: FAIL SLVT share %.2f%% (limit %.1f%%)" $share $limit]
    exit 1
}
puts [format "check_vt: PASS SLVT share %.2f%% (limit %.1f%%)" $share $limit]
