# speed grades
# The only place where the two speed grades differ: the functional periods of the core and reference clocks, in ns.
# The core clock is the sample rate over 8 and the reference clock 23/256 of the sample rate; the register port runs
# at 25 MHz in both. The grade comes from the variable GRADE, which make passes on to synthesis, layout and the own
# checks, and which each sign-off configuration sets for its modes (840 in signoff/tical.toml, 920 in
# signoff/tical920.toml). An SDC read without it stops here rather than take either grade's periods.
array set grade_periods {
  840,clk_core 9.523
  840,clk_ref 13.25
  840,clk_reg 40.0
  920,clk_core 8.695
  920,clk_ref 12.098
  920,clk_reg 40.0
}
if {[info exists ::env(GRADE)]} {
  set grade $::env(GRADE)
} elseif {[info exists ::GRADE]} {
  set grade $::GRADE
} else {
  error "constraints/grade.sdc: GRADE is not set (840 or 920)"
}
if {![info exists grade_periods($grade,clk_core)]} {
  error "constraints/grade.sdc: no speed grade $grade (840 or 920)"
}
set core_period $grade_periods($grade,clk_core)
set ref_period $grade_periods($grade,clk_ref)
set reg_period $grade_periods($grade,clk_reg)
