# Clock skew within each shift group at one corner, against the specification's 80 ps
#
# Run by the layout tool with CORNER (SS or FF), STAGE_INPUT_DB, MODE_SDC (the shift constraints),
# LAYOUT_THREADS and, to change the limit, GROUP_SKEW_LIMIT_PS. Every register that a group clock
# reaches counts, the APB registers behind the pclk mux in group 3 too; macros and clock gates do not.
# Skew is the spread of the rising-edge arrivals at the clock pins, late and early taken apart, and
# the larger of the two counts. A group with no register fails.

set script_dir [file dirname [info script]]
source $script_dir/../flow/corner_setup.tcl
source $script_dir/../flow/clock_taps.tcl

set limit 80.0
if {[info exists ::env(GROUP_SKEW_LIMIT_PS)]} {
    set limit $::env(GROUP_SKEW_LIMIT_PS)
}

set arrivals [shift_group_arrivals]
set failed 0
puts [format "group_skew: %-5s %9s %10s %10s %10s %10s %7s" group registers "late ps" "early ps" "skew ps" "limit ps" result]
foreach group {0 1 2 3} {
    if {![dict exists $arrivals $group]} {
        puts [format "group_skew: %-5s %9d %10s %10s %10s %10.1f %7s" $group 0 - - - $limit FAIL]
        set failed 1
        continue
    }
    set late {}
    set early {}
    foreach item [dict get $arrivals $group] {
        lassign $item late_time early_time
        lappend late $late_time
        lappend early $early_time
    }
    set late_spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
    set early_spread [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
    set skew [expr {max($late_spread, $early_spread)}]
    set result [expr {$skew <= $limit ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} { set failed 1 }
    # group g rises 1250 ps after group g-1, so its latency is the arrival less g tester periods
    set edge [expr {1250.0 * $group}]
    puts [format "group_skew: %-5s %9d %10s %10s %10.1f %10.1f %7s" $group [llength $late] \
        [format "%.0f-%.0f" [expr {[tcl::mathfunc::min {*}$late] - $edge}] [expr {[tcl::mathfunc::max {*}$late] - $edge}]] \
        [format "%.0f-%.0f" [expr {[tcl::mathfunc::min {*}$early] - $edge}] [expr {[tcl::mathfunc::max {*}$early] - $edge}]] \
        $skew $limit $result]
}

if {$failed} {
    puts "group_skew: FAIL at $::env(CORNER) ($::env(STAGE_INPUT_DB))"
    exit 1
}
puts "group_skew: PASS at $::env(CORNER) ($::env(STAGE_INPUT_DB))"
