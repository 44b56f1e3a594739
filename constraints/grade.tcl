# Speed grades

# dp_clk period of each grade, in ps
# The four-kernel derivative, k4, runs at the 1228.8 MHz grade's period.
# The grade comes from GRADE, which make exports and sign-off sets as a
# mode variable. Every other clock, budget and uncertainty is the same at
# both grades, because the band sources and the DAC interface keep their
# outside delays in ns.
set grade_periods {
    1228 813.8
    1474 678.17
    k4 813.8
}

# Select the grade
if {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
} elseif {[info exists ::GRADE]} {
    set grade $::GRADE
} else {
    error "constraints: GRADE is not set, so the dp_clk period is unknown"
}
if {![dict exists $grade_periods $grade]} {
    error "constraints: grade '$grade' is none of [dict keys $grade_periods]"
}
set dp_period [dict get $grade_periods $grade]
