# Constraints for synthesis and layout, 1.09375 GHz grade

set constraints [file dirname [info script]]
source [file join $constraints eru_grade_1094.sdc]
source [file join $constraints eru_flow_mode.sdc]
