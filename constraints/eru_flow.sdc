# Constraints for synthesis and layout, 937.5 MHz grade

set constraints [file dirname [info script]]
source [file join $constraints eru_grade_937.sdc]
source [file join $constraints eru_flow_mode.sdc]
