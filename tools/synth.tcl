# gatesyn script: synthesis of the eru block in ASAP7 at the SS corner
#
# Run from the project's root: gatesyn tools/synth.tcl files=F.f out=DIR sdc=FILE [tracker_depth=N] [threads=N]

foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} { error "synth.tcl: expected key=value, got '$word'" }
    set option($key) $value
}
foreach key {files out sdc} {
    if {![info exists option($key)]} { error "synth.tcl: $key= is missing" }
}
if {![info exists option(tracker_depth)]} { set option(tracker_depth) 32 }
if {![info exists option(threads)]} { set option(threads) 8 }
set_thread_count $option(threads)

# Libraries: LVT first (its time unit, ps, holds), SLVT beside it, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {LVT SLVT} {
    lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x34.lib $lib_dir/fakeram7_256x32.lib

# Barred cells: the platform's small drives, scan flops (the layout swaps them in), and every flop
# without a scan twin, so flops map to LVT DFFHQNx1 to x3. The reset synchronizers are not scanned and
# keep their asynchronous flop, DFFASRHQNx1, in LVT. Clock gates stay as instantiated and none is inferred.
set barred {
    *x1p*_ASAP7* *xp*_ASAP7* SDF*
    DFFHQx4_* DFFLQ* DHL* DLL*
    DFF*_ASAP7_75t_SL
}
read_liberty -dont_use $barred {*}$libraries

# Sources from the file list, one path a line
set list_file [open $option(files) r]
set sources {}
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $list_file
read_rtl -top eru -parameter TRACKER_DEPTH=$option(tracker_depth) {*}$sources

# Registers keep their names, values and polarity, for the equivalence check and signoff's rtl check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design eru

# The root clock gates are always enabled in functional mode: keep them as instantiated
set_dont_touch [get_cells {u_test.u_group_gate_0 u_test.u_group_gate_1 u_test.u_group_gate_2 u_test.u_group_gate_3 u_test.u_pclk_mux}]

read_sdc -read_dir /opt/signoff $option(sdc)

file mkdir $option(out)
synthesize -stages $option(out)/stages
report_results
report_worst_slack -max
report_worst_slack -min
report_checks -group_path_count 10 -format end
report_checks
report_cell_usage -flat
write_netlist $option(out)/eru.v
