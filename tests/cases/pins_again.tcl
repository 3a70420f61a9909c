# Places the pins of a floorplan database again, from the table that PIN_TABLE names

read_db $::env(PINS_DB)
source flow/pins.tcl
