source flow/libraries.tcl
source flow/strict_sdc.tcl
read_db $::env(FLOW_DIR)/4_spare_cells.odb
source flow/rc.tcl

# CONSTRAINTS
# Both modes must read cleanly; their endpoints are checked once the chains are stitched.
read_strict_sdc constraints/shift.sdc
read_strict_sdc constraints/func.sdc

# MACRO CHECKS
set block [ord::get_db_block]
# Macros stand in the die; the outer ones reach over the free rows beyond the core.
set die [$block getDieArea]
set grid [[ord::get_db] getTech]
set manufacturing_grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro [$inst getName] is not fixed in place"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "macro [$inst getName] leaves the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $manufacturing_grid || $y % $manufacturing_grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
puts "CHECK [llength $macros] macros inside the die, on grid, apart"

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.62
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(FLOW_DIR)/5_global_place.odb
write_def $::env(FLOW_DIR)/5_global_place.def
