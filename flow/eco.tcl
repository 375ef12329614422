set corners {SS FF}
source flow/libraries.tcl
source flow/stage_report.tcl
source flow/scan_enable.tcl
source flow/func_sdc.tcl
read_db $::env(FLOW_DIR)/10_route.odb
source flow/rc.tcl

set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/11_eco_before.spef
read_spef $::env(FLOW_DIR)/11_eco_before.spef
read_functional_sdc
set before [stage_report 11_eco_before]

# ECO ROUND
# Only when the routed design misses setup, an electrical limit, or the hold target at FF: the last violations are
# mended in place and only their nets are routed again. Hold is repaired to 15 ps before routing, and detailed
# routing takes up to 4 ps of it at FF on short register-to-register and memory-input paths (run 11 in runs/), so
# the round also mends every hold path below that target.
set hold_target 15
# Setup is mended below the specification's release target at SS (+50 ps) with 5 ps to spare, as at global route.
set setup_target 55
set electrical [sta::max_slew_violation_count]
incr electrical [sta::max_capacitance_violation_count]
set failing [expr {[dict get $before failing_setup] + [dict get $before failing_hold] + $electrical}]
if {[dict get $before hold_wns_FF_ps] < $hold_target} {
  incr failing
}
if {[dict get $before setup_wns_ps] < $setup_target - 5} {
  incr failing
}
if {$failing} {
  remove_fillers
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  }
  global_route -start_incremental
  hold_scan_enable 0
  repair_design
  hold_scan_enable 1
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  with_slvt_logic {repair_timing -setup -setup_margin $setup_target}
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin $hold_target
  mend_scan_enable

  # Cells that the repair left as they were keep their places; new and resized cells are legalized around them.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [$inst getMaster] && [lindex [dict get $masters $name] 1] eq [$inst getLocation]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_connect

  # The wires of every net on a changed cell go, so the router takes them anew.
  set rerouted 0
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  global_route -end_incremental
  puts "ECO [llength $changed] cells new, resized or moved, $rerouted nets to route again"

  detailed_route -output_drc $reports/11_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement -verbose

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(FLOW_DIR)/11_eco.spef
  read_spef $::env(FLOW_DIR)/11_eco.spef
  read_functional_sdc
} else {
  puts "ECO nothing fails, so the routed design stands"
}
stage_report 11_eco

write_db $::env(FLOW_DIR)/11_eco.odb
write_def $::env(FLOW_DIR)/11_eco.def
