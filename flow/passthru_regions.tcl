# Pass-through stage 1 in the west margin, stage 2 in the east margin, next to their pins

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set margin_width [expr {$end_margin - $macro_halo}]

proc is_register {inst} {
    return [expr {[[$inst getMaster] findMTerm CLK] != "NULL"}]
}

# Registers that a port's net reaches through buffers and inverters only
proc port_registers {port_name} {
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $port_name] getNet]]
    for {set level 0} {$level < 4 && [llength $nets] > 0} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[is_register $inst]} {
                    lappend found $inst
                    continue
                }
                set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
                if {$cell == "NULL" || !([$cell is_buffer] || [$cell is_inverter])} { continue }
                if {[$iterm isInputSignal]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[$iterm isOutputSignal]} {
                    lappend next [[$inst findITerm A] getNet]
                }
            }
        }
        set nets [lsort -unique $next]
    }
    return [lsort -unique $found]
}

foreach {side pattern x0} [list west rxp_* 0.0 east dma_* [expr {$die_width - $margin_width}]] {
    set region [odb::dbRegion_create $block passthru_$side]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x0] 0 \
        [ord::microns_to_dbu [expr {$x0 + $margin_width}]] [ord::microns_to_dbu $die_height]
    set group [odb::dbGroup_create $region passthru_$side]
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} { continue }
        foreach inst [port_registers [$bterm getName]] {
            if {[$inst getGroup] == "NULL"} {
                $group addInst $inst
                incr count
            }
        }
    }
    puts "passthru_regions: $count registers in the $side margin"
}
