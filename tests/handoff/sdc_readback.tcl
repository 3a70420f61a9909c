# One mode's hand-off constraints read back on the hand-off netlist and parasitics at one corner

foreach lib $::env(READBACK_LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design eru

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Every warning between the markers is a name that matches nothing or a command that failed
puts "sdc_readback: reading $::env(READBACK_SDC)"
if {[catch {read_sdc $::env(READBACK_SDC)} message]} {
    puts "sdc_readback: ERROR $message"
    exit 1
}
puts "sdc_readback: read"

# Loads come from the constraints, so the parasitics are read after them
read_spef $::env(READBACK_SPEF)

# Each class of check_setup apart, with the objects it names
foreach {kind flag} {endpoints -unconstrained_endpoints clocks -no_clock loops -loops generated -generated_clocks
        inputs -no_input_delay outputs -no_output_delay multiple -multiple_clock} {
    puts "sdc_readback: check $kind"
    check_setup -verbose $flag
    puts "sdc_readback: end $kind"
}

puts "sdc_readback: setup [format %.3f [worst_slack -max]] ps, hold [format %.3f [worst_slack -min]] ps"
