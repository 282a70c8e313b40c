# SPEED GRADES
# The numbers that follow core_clk, for each speed grade of the block. This is
# the one place where they stand: the SDCs of both modes, the flow (make reads
# this file through scripts/grade.tcl), the design files of each grade's
# sign-off configurations (written from it by scripts/grade_designs.py) and
# the own checks take them from here.
#
#   period_ps         core_clk period at SS, 0.63 V, 100 C
#   crossing_ps       set_max_delay between reg_clk and core_clk: one core period
#   bench_period_ns   core_clk period that the design files give the testbench
#   ram_mw            power of each 256x128 array for the IR analysis (the
#                     specification's 4 mW at 1,100 MHz, scaled with frequency)
#   regfile_mw        the same for each 128x64 register file (2 mW at 1,100 MHz)
#   slvt_budget_bank  SLVT share budget of each level in percent of the
#   slvt_budget_top   instances, below the 28% cap (Floorplan notes, Threshold
#                     voltage budget)
#   eco_setup_aim_ps  setup slack that the ECO stages' threshold swaps aim at
#
# The grade is WSF_GRADE: a Tcl variable that sign-off's mode sets, or the
# environment that make gives the flow. A reader without it stops.
set wsf_grades {
  1100 {
    period_ps 909 crossing_ps 909 bench_period_ns 0.909 ram_mw 4.0 regfile_mw 2.0
    slvt_budget_bank 2.0 slvt_budget_top 2.0 eco_setup_aim_ps 40.0
  }
  1200 {
    period_ps 833 crossing_ps 833 bench_period_ns 0.833 ram_mw 4.4 regfile_mw 2.2
    slvt_budget_bank 10.0 slvt_budget_top 10.0 eco_setup_aim_ps 10.0
  }
}

# wsf_grade_name: the grade in use, from the Tcl variable or the environment
proc wsf_grade_name {} {
  global wsf_grades
  if {[info exists ::WSF_GRADE]} {
    set grade $::WSF_GRADE
  } elseif {[info exists ::env(WSF_GRADE)]} {
    set grade $::env(WSF_GRADE)
  } else {
    error "WSF_GRADE is not set: give the speed grade ([join [dict keys $wsf_grades] {, }])"
  }
  if {![dict exists $wsf_grades $grade]} {
    error "WSF_GRADE $grade is not a speed grade ([join [dict keys $wsf_grades] {, }])"
  }
  return $grade
}

# wsf_grade KEY: one number of the grade in use
proc wsf_grade {key} {
  global wsf_grades
  set numbers [dict get $wsf_grades [wsf_grade_name]]
  if {![dict exists $numbers $key]} {
    error "speed grades have no number $key"
  }
  return [dict get $numbers $key]
}
