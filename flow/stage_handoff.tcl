# Liberty model at one corner, or one mode's constraints, of the routed block for the parent

source [file join [file dirname [info script]] handoff_setup.tcl]

set out $::env(HANDOFF_OUT)
switch $::env(HANDOFF_VIEW) {
    liberty {
        # The model comes from the functional constraints without the ports' driving cell. The
        # parent times its own drivers, and the model would otherwise count a BUFx2 into every arc.
        rename set_driving_cell handoff_set_driving_cell
        proc set_driving_cell {args} {}
        read_sdc $::env(MODE_SDC)
        rename set_driving_cell {}
        rename handoff_set_driving_cell set_driving_cell
        set_propagated_clock [all_clocks]

        write_timing_model -library_name eru_$process -cell_name eru $out
    }
    sdc {
        # The timer writes back what it holds, so that the file stands alone: port budgets
        # against their reference registers and case values resolved, nothing sourced
        read_sdc $::env(MODE_SDC)
        set_propagated_clock [all_clocks]

        write_sdc $out
    }
    default {
        error "unknown view $::env(HANDOFF_VIEW)"
    }
}
puts "handoff: wrote $out"
