source flow/libraries.tcl
read_db $::env(FLOW_DIR)/4_scan_swap.odb

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SPARE CELLS
# A cluster of spare cells stands at each point of a regular grid over the die, so that a logic fix after the base
# layers are made finds gates, inverters, buffers and flip-flops within 30 um of any logic (specification, Spare cells).
# The cells go in now, fixed, before global placement, so the placer packs the logic around them; every later stage
# keeps them, and none of its repair, resizing or buffering steps may touch them (dont_touch).
set pitch 24.0
set origin 12.0
set columns 8
set grid_rows 12
# Keep-outs: the macros' halo, as the taps and the macro grid keep it, and a band along the west edge, where the port
# buffers of the sequence link and streams stand, and along the north edge, where those of the ring and scan pins do.
set halo 2.0
set port_band 4.0
# A cluster may move this far from its grid point to leave a keep-out. A grid point over a macro or its halo that has
# no free place within that reach gets no cluster, since no logic stands there and its neighbours cover the channels
# beside the macro; for any other grid point the stage stops.
set reach [expr {$pitch / 2}]

# Each cluster: kind, cell, count. Regular-Vt cells as most of the logic, the design's scan flip-flop, and in every
# fourth cluster the design's clock gate.
set cluster_cells {
  nand2 NAND2x1_ASAP7_75t_R  4
  nor2  NOR2x1_ASAP7_75t_R   4
  inv1  INVx1_ASAP7_75t_R    3
  inv3  INVx3_ASAP7_75t_R    2
  buf2  BUFx2_ASAP7_75t_R    2
  buf4  BUFx4_ASAP7_75t_R    2
  aoi21 AOI21x1_ASAP7_75t_R  2
  oai21 OAI21x1_ASAP7_75t_R  2
  aoi22 AOI22x1_ASAP7_75t_R  2
  oai22 OAI22x1_ASAP7_75t_R  2
  xor2  XOR2x2_ASAP7_75t_R   2
  xnor2 XNOR2x2_ASAP7_75t_R  1
  dff   SDFHx1_ASAP7_75t_R   2
}
set gate_cells {icg ICGx1_ASAP7_75t_L 1}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
# One tie cell for every 16 inputs at most, so a tie net stays short and lightly loaded.
set tie_fanout 16
set cluster_rows 4

# The flip-flops start on the core clock's net. The clock tree stage takes them off it for the build and hangs each on
# the nearest leaf net afterwards (flow/cts.tcl), so the tree does not balance them and the timer sees a clocked
# register with a constant input instead of an unclocked one. Their scan enable and scan input are tied low, so they
# stay outside the chains. The spare clock gate's clock is tied low with its enables: it draws no clock power until an
# ECO connects it.
set core_clock [[$block findBTerm core_clk] getNet]

foreach {kind name count} [concat $cluster_cells $gate_cells] {
  if {[$db findMaster $name] eq "NULL"} {
    error "spare cell $name is not in the libraries"
  }
}

# FREE SITES BY QUERY
# Every row with its occupied intervals: taps, macros with their halo, and the keep-out bands.
set die [$block getDieArea]
set die_height [$die yMax]
# The taps cut the rows at the macros, so a row is the set of segments at one height.
set segments [dict create]
set orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
  set row_height [$box dy]
  set site [[$row getSite] getWidth]
}
set rows {}
foreach y [lsort -integer [dict keys $segments]] {
  lappend rows [list $y [dict get $segments $y] [dict get $orients $y]]
}

proc um {value} {
  return [expr {round($value * $::micron)}]
}
set blocked {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? [um $halo] : 0}]
  lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend blocked [list [$die xMin] [$die yMin] [expr {[$die xMin] + [um $port_band]}] [$die yMax]]
lappend blocked [list [$die xMin] [expr {[$die yMax] - [um $port_band]}] [$die xMax] [$die yMax]]

# Occupied intervals of each row, from every blocked box that overlaps it.
set taken [dict create]
foreach entry $rows {
  lassign $entry y
  dict set taken $y {}
}
proc add_taken {x1 y1 x2 y2} {
  global rows taken row_height
  set y0 [lindex $rows 0 0]
  set first [expr {max(0, ($y1 - $y0) / $row_height - 1)}]
  set last [expr {min([llength $rows] - 1, ($y2 - $y0) / $row_height + 1)}]
  for {set index $first} {$index <= $last} {incr index} {
    set y [lindex $rows $index 0]
    if {$y < $y2 && $y + $row_height > $y1} {
      dict lappend taken $y [list $x1 $x2]
    }
  }
}
foreach box $blocked {
  add_taken {*}$box
}

proc row_index {y} {
  global rows
  set index 0
  foreach entry $rows {
    if {[lindex $entry 0] == $y} {
      return $index
    }
    incr index
  }
  return -1
}
proc segment_free {row x width} {
  global taken
  lassign $row y segments
  set inside 0
  foreach segment $segments {
    lassign $segment x_min x_max
    if {$x >= $x_min && $x + $width <= $x_max} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach interval [dict get $taken $y] {
    lassign $interval a b
    if {$x < $b && $a < $x + $width} {
      return 0
    }
  }
  return 1
}

# CLUSTER CONTENTS
# Cells are dealt to the cluster's rows, widest first, each to the row with the least width so far.
proc cluster_list {with_gate} {
  global cluster_cells gate_cells
  set cells {}
  foreach {kind name count} [concat $cluster_cells [expr {$with_gate ? $gate_cells : {}}]] {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $kind $index $name]
    }
  }
  return $cells
}
proc deal {cells} {
  global db cluster_rows
  set widths [lrepeat $cluster_rows 0]
  set dealt [lrepeat $cluster_rows {}]
  set keyed [lmap cell $cells { list [[$db findMaster [lindex $cell 2]] getWidth] $cell }]
  foreach entry [lsort -integer -decreasing -index 0 $keyed] {
    lassign $entry width cell
    set least 0
    for {set row 1} {$row < $cluster_rows} {incr row} {
      if {[lindex $widths $row] < [lindex $widths $least]} {
        set least $row
      }
    }
    lset widths $least [expr {[lindex $widths $least] + $width}]
    lset dealt $least end+1 $cell
  }
  return [list $widths $dealt]
}

# A cluster fits where each of its rows has a free segment of its width, centred on one x.
proc fits {first_row centre widths} {
  global rows site cluster_rows
  set starts {}
  for {set row 0} {$row < $cluster_rows} {incr row} {
    set entry [lindex $rows [expr {$first_row + $row}]]
    if {$entry eq ""} {
      return {}
    }
    set width [lindex $widths $row]
    set x [expr {(($centre - $width / 2) / $site) * $site}]
    if {![segment_free $entry $x $width]} {
      return {}
    }
    lappend starts $x
  }
  return $starts
}

proc place_cluster {name cx cy with_gate} {
  global db block rows row_height site cluster_rows reach micron tie_master tie_fanout core_clock
  lassign [deal [cluster_list $with_gate]] widths dealt
  # the candidate places, nearest first: whole rows up and down, and steps of five sites east and west
  set centre_row -1
  set best 1e30
  set index 0
  foreach entry $rows {
    set distance [expr {abs([lindex $entry 0] + $cluster_rows * $row_height / 2 - $cy)}]
    if {$distance < $best} {
      set best $distance
      set centre_row $index
    }
    incr index
  }
  set step [expr {5 * $site}]
  set limit [um $reach]
  set candidates {}
  for {set dy [expr {-$limit / $row_height}]} {$dy <= $limit / $row_height} {incr dy} {
    for {set dx [expr {-$limit / $step}]} {$dx <= $limit / $step} {incr dx} {
      set ox [expr {$dx * $step}]
      set oy [expr {$dy * $row_height}]
      if {abs($ox) + abs($oy) > $limit} continue
      lappend candidates [list [expr {abs($ox) + abs($oy)}] $dx $dy]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance dx dy
    set first_row [expr {$centre_row + $dy}]
    if {$first_row < 0} continue
    set starts [fits $first_row [expr {$cx + $dx * $step}] $widths]
    if {![llength $starts]} continue
    # PLACE
    set inputs {}
    set placed {}
    for {set row 0} {$row < $cluster_rows} {incr row} {
      lassign [lindex $rows [expr {$first_row + $row}]] y segments orient
      set x [lindex $starts $row]
      foreach cell [lindex $dealt $row] {
        lassign $cell kind index master_name
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        add_taken $x $y [expr {$x + [$master getWidth]}] [expr {$y + $row_height}]
        set x [expr {$x + [$master getWidth]}]
        lappend placed $inst
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          if {$kind eq "dff" && [[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $core_clock
          } else {
            lappend inputs $iterm
          }
        }
      }
    }
    # TIES
    # One tie cell for each group of inputs, in the free sites nearest the cluster's first row end.
    set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
    for {set tie 0} {$tie < $ties} {incr tie} {
      set tie_inst [odb::dbInst_create $block $tie_master ${name}_tie_$tie]
      set net [odb::dbNet_create $block ${name}_tie_net_$tie]
      [$tie_inst findITerm L] connect $net
      foreach iterm [lrange $inputs [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      set row [expr {$tie % $cluster_rows}]
      lassign [lindex $rows [expr {$first_row + $row}]] y segments orient
      set x [expr {[lindex $starts $row] + [lindex $widths $row] + ($tie / $cluster_rows) * [$tie_master getWidth]}]
      set spot {}
      for {set shift 0} {$shift < 200} {incr shift} {
        foreach candidate_x [list [expr {$x + $shift * $site}] [expr {[lindex $starts $row] - [$tie_master getWidth] - $shift * $site}]] {
          if {[segment_free [lindex $rows [expr {$first_row + $row}]] $candidate_x [$tie_master getWidth]]} {
            set spot $candidate_x
            break
          }
        }
        if {$spot ne ""} break
      }
      if {$spot eq ""} {
        error "no free site for tie cell $tie of $name"
      }
      $tie_inst setOrient $orient
      $tie_inst setLocation $spot $y
      $tie_inst setPlacementStatus FIRM
      add_taken $spot $y [expr {$spot + [$tie_master getWidth]}] [expr {$y + $row_height}]
      lappend placed $tie_inst
    }
    # Connected, they are held from every later change.
    foreach inst $placed {
      $inst setDoNotTouch 1
    }
    return [list [expr {double($dx * $step) / $micron}] [expr {double($dy * $row_height) / $micron}] $placed]
  }
  return {}
}

# GRID
set clusters 0
set skipped 0
set spare_area 0.0
set moved 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set name [format "spare_c%dr%02d" $column $row]
    set cx [um [expr {$origin + $column * $pitch}]]
    set cy [um [expr {$origin + $row * $pitch}]]
    set with_gate [expr {$column % 2 == 0 && $row % 2 == 0}]
    set over ""
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {$cx >= [$box xMin] - [um $halo] && $cx <= [$box xMax] + [um $halo] && $cy >= [$box yMin] - [um $halo] && $cy <= [$box yMax] + [um $halo]} {
        set over [$inst getName]
      }
    }
    set result [place_cluster $name $cx $cy $with_gate]
    if {![llength $result] && $over ne ""} {
      puts [format "SPARE %s: grid point over macro %s, no free place within %.1f um, no cluster" $name $over $reach]
      incr skipped
      continue
    }
    if {![llength $result]} {
      error [format "no free place for cluster %s within %.1f um of (%.1f, %.1f) um" $name $reach \
        [expr {double($cx) / $micron}] [expr {double($cy) / $micron}]]
    }
    lassign $result dx dy placed
    if {$dx != 0 || $dy != 0} {
      incr moved
      puts [format "SPARE %s moved %.2f um east, %.2f um north of its grid point to leave a keep-out" $name $dx $dy]
    }
    foreach inst $placed {
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    }
    incr clusters
  }
}
global_connect

# CHECKS
set count 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  incr count
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "spare input [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
    if {[$net getName] ne [$core_clock getName] && ![string match spare_*_tie_net_* [$net getName]]} {
      error "spare input [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
puts [format "SPARE %d clusters on a %.0f um grid (%d moved, %d grid points over macros), %d cells, %.1f um2" $clusters $pitch $moved $skipped $count $spare_area]

write_db $::env(FLOW_DIR)/4_spare_cells.odb
write_def $::env(FLOW_DIR)/4_spare_cells.def
