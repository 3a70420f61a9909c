# Picture of the routed layout, drawn by OpenROAD from the final DEF: signal wires over the cells

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram_256x64 fakeram7_256x34 fakeram7_256x32} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# The supply grid would cover everything else, and vias add only noise at this scale
set hidden {}
foreach layer {M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
    lappend hidden -display_option [list "Layers/$layer" false]
}
save_image {*}$hidden -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -width 1600 $::env(PICTURE_PNG)
