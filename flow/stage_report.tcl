# Prints one line of figures for a stage, and keeps the worst paths and the clock report beside it.
proc stage_report {stage} {
  set reports $::env(FLOW_DIR)/reports
  file mkdir $reports
  set block [ord::get_db_block]

  # TIMING BY CORNER
  set figures [list setup_wns_ps [format %.1f [worst_slack -max]] setup_tns_ps [format %.1f [total_negative_slack -max]]]
  foreach corner [sta::corners] {
    set name [$corner name]
    lappend figures hold_wns_${name}_ps [format %.1f [worst_slack -min -corner $name]]
  }
  lappend figures failing_setup [sta::endpoint_violation_count max] failing_hold [sta::endpoint_violation_count min]
  # Pins over the Liberty slew or load limits, at any loaded corner; sign-off holds both at zero.
  lappend figures electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_clock_skew -digits 1 > $reports/${stage}_clocks.rpt
  report_clock_latency -digits 1 >> $reports/${stage}_clocks.rpt

  # CELLS AND AREA
  set micron [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set fixed 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      set fixed [expr {$fixed + $size}]
    } elseif {![string match FILLER* [$master getName]] && ![$master isFiller]} {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  lappend figures cells $cells cell_area_um2 [format %.0f $area] utilization_pct [format %.1f [expr {100.0 * ($area + $fixed) / $core_area}]]

  set line "STAGE $stage $figures"
  puts $line
  set file [open $reports/${stage}_summary.txt w]
  puts $file $line
  close $file
  return $figures
}
