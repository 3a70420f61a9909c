# Every flop but the test controller's and the reset synchronizers' becomes a scan flop

source [file dirname [info script]]/scan_rules.tcl

set block [ord::get_db_block]
lassign [scan_candidates] swaps left_out
set swapped 0
set inverted 0
# odb swaps masters only between equal pin lists, so each flop is made anew under its own name
foreach swap $swaps {
    lassign $swap inst scan_master needs_inverter
    set master [[ord::get_db] findMaster $scan_master]
    set name [$inst getName]
    set output_pin [expr {$needs_inverter ? "Q" : "QN"}]
    set output_net [[$inst findITerm $output_pin] getNet]
    set d_net [[$inst findITerm D] getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm D] connect $d_net
    [$inst findITerm CLK] connect $clock_net
    incr swapped
    if {!$needs_inverter} {
        if {$output_net != "NULL"} {
            [$inst findITerm QN] connect $output_net
        }
        continue
    }

    # The scan flop has only QN: an inverter behind it gives the old Q
    set qn_net [odb::dbNet_create $block ${name}_qn]
    [$inst findITerm QN] connect $qn_net
    regexp {_ASAP7_75t_(\w+)$} $scan_master -> vt
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_$vt] ${name}_q]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect $output_net
    incr inverted
}
global_connect
puts "scan_swap: $swapped flops swapped ($inverted with an inverter for Q), [llength $left_out] left plain: [lsort $left_out]"
