# Functional mode for sign-off, 1.09375 GHz grade

set constraints [file dirname [info script]]
source [file join $constraints eru_grade_1094.sdc]
source [file join $constraints eru_func_mode.sdc]
