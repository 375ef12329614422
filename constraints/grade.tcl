# CLOCK GRADES
# The block is built once and signed off at two clock grades (specification, Clock grades). GRADE names the grade:
# 1067 for 1066.7 MHz (the CK of LPDDR5X-8533), 800 for 800 MHz. It is read from the Tcl variable GRADE, else from
# the environment; with neither the SDC stops, so no tool reads a grade that nobody chose.
# Per grade: the core clock's period, the partitions' budgets outside the block on the sequence link (36% of the
# period) and on the descriptor and table stream (40%), and the bound on crossings and asynchronous inputs (one core
# period). All in ps. The ring, ring_clk, scan shift and the hold budgets are the same in both grades.
if {[info exists ::GRADE]} {
  set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
  set grade $::env(GRADE)
} else {
  error "GRADE is not set: name the clock grade, 1067 or 800"
}
switch -- $grade {
  1067 {
    set core_period 937.5
    set seq_budget 337.5
    set stream_budget 375
    set crossing_bound 937.5
  }
  800 {
    set core_period 1250
    set seq_budget 450
    set stream_budget 500
    set crossing_bound 1250
  }
  default {
    error "GRADE $grade is not a clock grade: 1067 or 800"
  }
}
