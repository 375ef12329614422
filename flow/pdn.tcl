source flow/libraries.tcl
read_db $::env(FLOW_DIR)/2_floorplan.odb
source flow/rc.tcl

set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps that also run over the macros, and an M8 and M9 mesh that carries the block pins.
# The core leaves a row free at the north and south edges. The M5 straps run on to the die's edges, over the macros'
# outer supply bars there, and so do the M9 straps, which are the block's supply pins. Offsets of the M6 and M8 straps
# count from the core's south edge; the inset is taken off, so that they keep their place in the die.
set micron [$block getDbUnitsPerMicron]
set inset [expr {double([[$block getCoreArea] yMin] - [[$block getDieArea] yMin]) / $micron}]
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_boundary
# The histogram macros draw about 10 mA each from one column. Their supply bars on M4 are 0.096 um wide (5 ohm/um),
# and the sign-off drop analysis feeds each bar at its middle, so with straps only every 5.4 um the current ran up
# to 3.5 um along the bar, then along two M5 straps of 3.9 ohm/um to few stacks: the worst drop of both rails was
# at these macros (run 10 in runs/). Three more M5 strap pairs at 2.7 um over the column, the middle pair astride
# the bars' middle, give each bar five vias per net and the column three more stacks at each M8 strap of a net.
set histogram_x {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeregfile_64x64"} continue
  set box [$inst getBBox]
  lappend histogram_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
}
if {[llength [lsort -unique -real $histogram_x]] != 1} {
  error "the histogram macros do not share one column: centres at $histogram_x"
}
set histogram_straps [format %.3f [expr {[lindex $histogram_x 0] - 0.096 - 2.7}]]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset $histogram_straps -number_of_straps 3 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset [expr {0.513 - $inset}]
# Each M8 strap sits between the M6 strap pairs, so the stacked vias from M5 pass no strap of the other net.
# M8 and M9 carry no signal, so each net has a strap every 10.8 um: the M5 straps then reach an M8 strap within
# 5.4 um, and the stacks between them are twice as many as at a 21.6 um pitch, where the static drop was 5.5% in
# the north-west, over the histogram logic and macros (run 10 in runs/).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset [expr {2.1 - $inset}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.1 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 run the same way, so the mesh lands on the M5 straps through stacked vias.
# Default via arrays break the V6 and V7 spacing rules, and V8 fails the GDS check without a wider pitch.
# A stack as long as the M8 strap is wide leaves M6 pads over the 0.64 um width limit (M6.W.2) and V7 rows past their M7 (V7.M7.EN.1), so six rows of cuts at most.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros' supply pins are M4 bars across their width; the M5 straps above them take vias down.
define_pdn_grid -name macros -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# BLOCK SUPPLY PINS
# The controller top joins the block on M9 alone, so the edge pins that the grid also leaves on lower layers go.
# Straps run to the die's edges leave a short pin at each end besides the whole strap: each pin keeps the strap only.
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      set boxes {}
      foreach box [$pin getBoxes] {
        set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[[$box getTechLayer] getName] eq "M9" && $shape ni $boxes} {
          lappend boxes $shape
        }
      }
      set kept {}
      foreach box $boxes {
        lassign $box - x0 y0 x1 y1
        set within 0
        foreach other $boxes {
          lassign $other - ox0 oy0 ox1 oy1
          if {$other ne $box && $ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1} { set within 1 }
        }
        if {!$within} { lappend kept $box }
      }
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $bterm]
      foreach box $kept {
        odb::dbBox_create $pin {*}$box
      }
      $pin setPlacementStatus FIRM
    }
  }
}

# CHECKS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "CHECK unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "CHECK supply pins all connected, grid checked"

write_db $::env(FLOW_DIR)/3_pdn.odb
write_def $::env(FLOW_DIR)/3_pdn.def
