# Static IR drop of a workload's instance powers on the routed grid, solved as sign-off solves it
#
# Environment: IR_THREADS, IR_DEF, IR_POWER (instance power table), IR_SUPPLY_V, IR_DIR, IR_CASES

set_thread_count $::env(IR_THREADS)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram_256x64 fakeram7_256x34 fakeram7_256x32} {
    read_lef $lef_dir/$master.lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sheet and cut resistances
#
# The technology LEF has none. The kit's wire values give kohm per um of a minimum-width wire and
# kohm per cut, and M8 and M9 take the flow's values. They go into the layers directly, in ohms
# per square and per cut, because no Liberty is read here: the solver would add any power that it
# computes from Liberty to the table's.
set wire_values [dict create M8 8.4e-3 M9 8.9e-3]
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
        if {![dict exists $wire_values $layer]} {
            dict set wire_values $layer $kohm
        }
    }
}
close $rc_file
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {![dict exists $wire_values $layer]} {
        error "ir_solve: no resistance for $layer in $platform_dir/setRC.tcl"
    }
    set tech_layer [$tech findLayer $layer]
    set ohms [expr {[dict get $wire_values $layer] * 1000.0}]
    if {[$tech_layer getType] eq "ROUTING"} {
        set ohms [expr {$ohms * [$tech_layer getWidth] / double([$tech getDbUnitsPerMicron])}]
    }
    $tech_layer setResistance $ohms
    puts [format "ir_solve: %s %.4f ohm" $layer $ohms]
}

set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY_V)
set_pdnsim_net_voltage -net VSS -voltage 0

# Instance powers
#
# The table names instances as sign-off's does, without the escapes of the database's names.
set table [open $::env(IR_POWER)]
if {[gets $table] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "ir_solve: $::env(IR_POWER) has no header line"
}
set watts [dict create]
set table_watts 0.0
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        error "ir_solve: unparsed line '$line'"
    }
    dict set watts [lindex $fields 0] [lindex $fields 5]
    set table_watts [expr {$table_watts + [lindex $fields 5]}]
}
close $table

set set_watts 0.0
set powered 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts $name]} {
        continue
    }
    set power [dict get $watts $name]
    dict unset watts $name
    if {$power == 0} {
        continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set set_watts [expr {$set_watts + $power}]
    incr powered
}
if {[dict size $watts] > 0} {
    error "ir_solve: [dict size $watts] instances of the table are not in the layout, such as [lindex [dict keys $watts] 0]"
}
if {abs($set_watts - $table_watts) > 1e-9} {
    error "ir_solve: set [expr {$set_watts * 1e3}] mW of the table's [expr {$table_watts * 1e3}] mW"
}
puts [format "ir_solve: %d instances powered, %.3f mW" $powered [expr {$set_watts * 1e3}]]

set dir $::env(IR_DIR)
foreach case $::env(IR_CASES) {
    foreach net {VDD VSS} {
        file delete $dir/$case/$net.voltage.csv
        analyze_power_grid -net $net -vsrc $dir/$case/$net.vsrc -voltage_file $dir/$case/$net.voltage.csv
        if {![file exists $dir/$case/$net.voltage.csv]} {
            error "ir_solve: no voltage file for $net in case $case"
        }
    }
}
puts "ir_solve: done"
