# Static IR drop of the shift workload on the final layout
#
# Cell power at the typical corner (TT, 0.7 V, the corner of sign-off's own power check) from the
# switching activity of a gate-level scan shift simulation with random fill (tests/ir/
# shift_activity_tb.sv), with the routed parasitics, under the shift constraints, and each SRAM
# macro's power raised by the idle allowance (IR_SRAM_IDLE_MW). Each rail is
# then solved on the layout's own grid, fed at the bump feed points of each case in IR_CASES (the
# flow's bump arrays, and the arrays shifted by half a pitch), whose sources scripts/ir_sources.py
# wrote to IR_DIR/CASE/NET.vsrc. Writes power.rpt, sram.rpt and annotation.rpt to IR_DIR and
# NET.voltage.csv to IR_DIR/CASE; scripts/ir_report.py judges the drop.
#
# Environment: LAYOUT_THREADS, IR_DB, IR_SPEF, IR_VCD, IR_VCD_SCOPE, IR_SDC, IR_DIR, IR_CASES,
# IR_SRAM_IDLE_MW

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

# Layer resistances as in the flow: the platform's, with M8 and M9 from the extraction rules
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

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
# the idle allowance of IR_SRAM_IDLE_MW before the solve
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
with_output_to_variable macro_power {report_power -instances [get_cells $macros] -digits 6}
set file [open $dir/sram.rpt w]
puts $file [format "%-32s %12s %12s %12s" macro liberty_mw added_mw counted_mw]
set found 0
foreach line [split $macro_power "\n"] {
    if {![regexp {^\s*\S+\s+\S+\s+\S+\s+([-+.0-9eE]+)\s+(\S+)\s*$} $line -> watts name]} { continue }
    if {$name ni $macros} { continue }
    set counted [expr {$watts + $idle_watts}]
    set_pdnsim_inst_power -inst $name -power $counted
    puts $file [format "%-32s %12.6f %12.6f %12.6f" $name [expr {$watts * 1e3}] [expr {$idle_watts * 1e3}] [expr {$counted * 1e3}]]
    incr found
}
close $file
if {$found != [llength $macros]} {
    error "ir_shift: power of $found of [llength $macros] macros read"
}
puts "ir_shift: $found macros counted with $::env(IR_SRAM_IDLE_MW) mW idle power each"

foreach case $::env(IR_CASES) {
    foreach net {VDD VSS} {
        file delete $dir/$case/$net.voltage.csv
        analyze_power_grid -net $net -vsrc $dir/$case/$net.vsrc -voltage_file $dir/$case/$net.voltage.csv
        if {![file exists $dir/$case/$net.voltage.csv]} {
            error "ir_shift: no voltage file for $net in case $case"
        }
    }
}
puts "ir_shift: done"
