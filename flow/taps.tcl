# Well taps and end caps, rows cut around the macros

set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
