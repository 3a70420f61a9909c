# Functional mode for sign-off, 937.5 MHz grade

set constraints [file dirname [info script]]
source [file join $constraints eru_grade_937.sdc]
source [file join $constraints eru_func_mode.sdc]
