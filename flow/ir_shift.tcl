# Power of the shift workload on the final layout, for the static IR drop
#
# Cell power at the typical corner (TT, 0.7 V, the corner of sign-off's own power check) from the
# switching activity of a gate-level scan shift simulation with random fill (tests/ir/
# shift_activity_tb.sv), with the routed parasitics, under the shift constraints, and each SRAM
# macro's power raised by the idle allowance (IR_SRAM_IDLE_MW). Writes power.rpt, sram.rpt,
# annotation.rpt and instances.tsv (every instance's power, in the columns of sign-off's power
# table) to IR_DIR; flow/ir_solve.tcl solves the grid with the table.
#
# Environment: LAYOUT_THREADS, IR_DB, IR_SPEF, IR_VCD, IR_VCD_SCOPE, IR_SDC, IR_DIR, IR_SRAM_IDLE_MW

set_thread_count $::env(LAYOUT_THREADS)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
}
foreach master {fakeram_256x64 fakeram7_256x34 fakeram7_256x32} {
    read_liberty $lib_dir/$master.lib
}

read_db $::env(IR_DB)
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(IR_SPEF)
read_vcd -scope $::env(IR_VCD_SCOPE) $::env(IR_VCD)

set dir $::env(IR_DIR)
with_output_to_variable annotation {report_activity_annotation}
set file [open $dir/annotation.rpt w]
puts $file $annotation
close $file
puts "ir_shift: activity annotation"
puts $annotation

with_output_to_variable power {report_power -digits 6}
set file [open $dir/power.rpt w]
puts $file $power
close $file
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]} {
    error "ir_shift: no Total line in report_power"
}
puts [format "ir_shift: power internal %.3f mW switching %.3f mW leakage %.3f mW total %.3f mW" \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]

# In shift Liberty gives each SRAM macro only its clock pin and leakage, so every macro also gets
# the idle allowance of IR_SRAM_IDLE_MW. It is added to the macro's internal power, so that the
# columns of the table still add up to its total.
set idle_watts [expr {$::env(IR_SRAM_IDLE_MW) * 1e-3}]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
if {[llength $macros] == 0} {
    error "ir_shift: no macros in the database"
}

set table [open $dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sram [open $dir/sram.rpt w]
puts $sram [format "%-32s %12s %12s %12s" macro liberty_mw added_mw counted_mw]
set table_watts 0.0
set found 0
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    lassign [sta::instance_power $inst [sta::cmd_scene]] inst_internal inst_switching inst_leakage inst_total
    if {$name in $macros} {
        set counted [expr {$inst_total + $idle_watts}]
        puts $sram [format "%-32s %12.6f %12.6f %12.6f" $name [expr {$inst_total * 1e3}] [expr {$idle_watts * 1e3}] \
            [expr {$counted * 1e3}]]
        set inst_internal [expr {$inst_internal + $idle_watts}]
        set inst_total $counted
        incr found
    }
    puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] $inst_internal $inst_switching \
        $inst_leakage $inst_total] \t]
    set table_watts [expr {$table_watts + $inst_total}]
}
close $table
close $sram
if {$found != [llength $macros]} {
    error "ir_shift: power of $found of [llength $macros] macros read"
}
set expected [expr {$total + $found * $idle_watts}]
if {abs($table_watts - $expected) > 1e-5 * $expected} {
    error "ir_shift: the instance table adds up to [expr {$table_watts * 1e3}] mW, not [expr {$expected * 1e3}] mW"
}
puts [format "ir_shift: %d macros counted with %s mW idle power each, table total %.3f mW" $found \
    $::env(IR_SRAM_IDLE_MW) [expr {$table_watts * 1e3}]]
puts "ir_shift: done"
