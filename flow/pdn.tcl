# Power grid: rails M1/M2, straps M5 over cells and macros, sparse M6/M7, dense M8/M9 under the bumps

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Pitches are whole multiples of each layer's track pitch; M5 also of the site width
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
# M5 and M7 straps come every 2.16 um and 3.2 um per rail, twice as dense as release 1.2's, so that the
# storm at 1.09375 GHz stays within its drop at every bump alignment. M6 leaves its tracks to the pass-through.
add_pdn_stripe -grid core_grid -layer M5 -width 0.120 -spacing 0.960 -pitch 2.160 -offset 1.080
add_pdn_stripe -grid core_grid -layer M6 -width 0.544 -spacing 5.856 -pitch 12.800 -offset 3.200
add_pdn_stripe -grid core_grid -layer M6 -width 0.544 -pitch 12.800 -offset 0.600 -number_of_straps 1 -nets VDD
add_pdn_stripe -grid core_grid -layer M6 -width 0.544 -pitch 12.800 -offset 136.600 -number_of_straps 1 -nets VSS
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 1.056 -pitch 3.200 -offset 3.200
# No signal uses M8 or M9: each rail gets a 1.52 um strap every 5.04 um, at the wide-wire spacing
add_pdn_stripe -grid core_grid -layer M8 -width 1.520 -spacing 1.000 -pitch 5.040 -offset 1.000
add_pdn_stripe -grid core_grid -layer M9 -width 1.520 -spacing 1.000 -pitch 5.040 -offset 1.000

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# pdngen's default cut arrays break the V6 and V8 spacing rules
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# Macros: their M4 supply stripes meet the M5 straps
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macro_grid -layer M5 -width 0.120 -spacing 0.960 -pitch 2.160 -offset 0.540
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}

pdngen

# Bumps and their feed points, by the rule that the IR sweep also uses
source $flow_dir/bump_feeds.tcl

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set straps [bump_straps $block]

# Writes the feed points for bumps shifted by (shift, shift), and returns the bump count of each rail
proc write_sources {path shift} {
    global die_width die_height straps
    return [write_bump_sources $path $straps $die_width $die_height $shift $shift]
}

file mkdir $::env(POWER_SOURCES_DIR)
foreach {name shift} [list eru_power_sources.toml 0.0 eru_power_sources_shifted.toml [expr {$bump_pitch / 2}]] {
    set counts [write_sources $::env(POWER_SOURCES_DIR)/$name $shift]
    puts "pdn: $name: [join $counts { }] (rail, bumps, feed points)"
}

# Every shape of both rails, macros' pins included, reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS
