# Kit, libraries, netlist and constraints for every layout stage

set_thread_count 8

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram_256x64 fakeram7_256x34 fakeram7_256x32}

# LEF, unless a stage's database brings it
if {![info exists ::env(STAGE_INPUT_DB)]} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
}

# Liberty at SS, LVT first
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}

# Design: the netlist at the first stage, the previous stage's database after it
if {[info exists ::env(STAGE_INPUT_DB)]} {
    read_db $::env(STAGE_INPUT_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design eru
}
read_sdc $::env(FLOW_SDC)

# 5% OCV as sign-off counts it; the macros have a typical view only, so their delays take another 10%
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*}]

# Wire values and the layers that signals may use
source $platform_dir/setRC.tcl
# the platform leaves M8 and M9 without resistance, which only the grid uses
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
if {[info exists ::env(STAGE_INPUT_DB)]} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICGx*DC*}

# Hierarchical names in the netlist use '.'; patterns here are written with '/'
proc flat_name {name} {
    return [string map {. /} $name]
}
