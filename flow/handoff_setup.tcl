# Kit at one corner, the signed-off database and its parasitics, for the hand-off views

set_thread_count $::env(LAYOUT_THREADS)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
# One corner a session: with several loaded, a fast view would take the slow clock-to-output and
# hide hold misses at the parent
set process $::env(CORNER)
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
}
foreach master {fakeram_256x64 fakeram7_256x34 fakeram7_256x32} {
    read_liberty $lib_dir/$master.lib
}

read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Where one net drives several inputs of a gate, the layout tool's delays differ from sign-off's
# unless told otherwise. The setting is the tool's own, so it is kept with the tool's files.
source $::env(HANDOFF_DELAYS)

# The views describe the routed block, so port budgets count from the tree's mean arrival
set ::clock_tree_built 1
