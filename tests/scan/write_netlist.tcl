# Netlist of a stitched layout database, without the physical-only cells

read_db $::env(NETLIST_DB)

# Taps, fill and decap have no signal pins and no simulation model
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {$signal_pins == 0 && ![$master isBlock]} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "write_netlist: [llength $physical] physical-only masters left out: $physical"
