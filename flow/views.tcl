# Timing model and abstract of the routed block, for the controller top.
# One corner a session (CORNER = SS, TT or FF): with several loaded, the fast view would take the slow clock-to-output.
# The files go to VIEWS_OUT as the router writes them; the views rule of the Makefile stamps them after.
set corner $::env(CORNER)
set out $::env(VIEWS_OUT)
set corners [list $corner]
source flow/libraries.tcl
set final $::env(FLOW_DIR)/final
read_db $final/fse_table_stage.odb
set ::clock_tree_built 1

# The model would count the ports' driving cell into every arc, so the SDC's set_driving_cell is skipped here; the top gives its own drivers.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source flow/rc.tcl
# ASAP7 has one set of extraction rules, so the final stage writes one SPEF, which serves every corner.
# With one corner in the session, read_spef annotates it. The SDC follows, so that its port budgets count from the
# routed tree's registers (flow/func_sdc.tcl).
read_spef $final/fse_table_stage.spef
read_sdc constraints/func.sdc

# TIMING MODEL
write_timing_model -library_name fse_table_stage_$corner $out/fse_table_stage_$corner.lib

# ABSTRACT
# Written once, with the slow corner's session. Each layer that the block uses is blocked over the die.
if {$corner eq "SS"} {
  set lef $out/fse_table_stage.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The blanket would also cover the supply pins on the top supply layer, so that the top's straps on them would
  # land in an obstruction. On that layer the obstruction is the outline less the supply pins.
  proc subtract {rects cut} {
    lassign $cut cx0 cy0 cx1 cy1
    set kept {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
        lappend kept $rect
        continue
      }
      if {$cx0 > $x0} { lappend kept [list $x0 $y0 $cx0 $y1] }
      if {$cx1 < $x1} { lappend kept [list $cx1 $y0 $x1 $y1] }
      set mx0 [expr {max($x0, $cx0)}]
      set mx1 [expr {min($x1, $cx1)}]
      if {$cy0 > $y0} { lappend kept [list $mx0 $y0 $mx1 $cy0] }
      if {$cy1 < $y1} { lappend kept [list $mx0 $cy1 $mx1 $y1] }
    }
    return $kept
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set supply_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend supply_pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set file [open $lef]
  set text [read $file]
  close $file
  set dbu [$block getDbUnitsPerMicron]
  dict for {layer boxes} $supply_pins {
    set open [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    foreach box $boxes {
      set open [subtract $open $box]
    }
    set rects {}
    foreach rect [lsort -real -index 0 [lsort -real -index 1 $open]] {
      lappend rects "     RECT  [join [lmap value $rect { format %g [expr {double($value) / $dbu}] }] { }] ;"
    }
    set lines {}
    set in_obs 0
    set skip 0
    set done 0
    foreach line [split [string trimright $text \n] \n] {
      if {$line eq "  OBS"} { set in_obs 1 }
      if {$skip && [string match "     RECT *" $line]} continue
      set skip 0
      if {$in_obs && $line eq "    LAYER $layer ;"} {
        # Where the pins leave nothing of the layer, the layer leaves the obstruction.
        if {[llength $rects]} { lappend lines $line {*}$rects }
        set skip 1
        set done 1
        continue
      }
      lappend lines $line
    }
    if {!$done} {
      error "the abstract has no obstruction on $layer, the layer of the supply pins"
    }
    set text "[join $lines \n]\n"
    puts "ABSTRACT $layer obstruction: outline less [llength $boxes] supply pins, [llength $open] rectangles"
  }
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
}
