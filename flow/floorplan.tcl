source flow/libraries.tcl

# READ NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
dict for {name views} $memories {
  read_lef [lindex $views 0]
}
read_verilog $::env(NETLIST)
link_design fse_table_stage
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# MACRO LIST CHECK
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {![dict exists $memories [$master getName]]} {
    error "[$inst getName] is a [$master getName], which the memory list does not hold"
  }
  lappend macros $inst
}

proc macros_of {macros master_name instance_pattern} {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $instance_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no $master_name instance matches $instance_pattern"
  }
  return $found
}

set histograms {}
foreach stream {ll ml of} {
  lappend histograms [macros_of $macros fakeregfile_64x64 "u_(hist|block)_$stream\\M"]
}
set tables {}
foreach stream {ll ml of} {
  foreach half {even odd} {
    lappend tables [macros_of $macros fakeram_256x64 "u_state_${stream}_$half\\M"]
  }
}
foreach buffer {0 1} {
  lappend tables [macros_of $macros fakeram7_256x34 "u_symtt_$buffer\\M"]
}
if {[llength $histograms] + [llength $tables] != [llength $macros]} {
  error "[llength $macros] macros, of which only [expr {[llength $histograms] + [llength $tables]}] have a place in the floorplan"
}

# OUTLINE
# The outline holds the cells of the first placed netlist, taps and macros at 54%.
# Without a placed area, the scan flops that the swap adds are counted on top of synthesis.
# The outline is frozen with the RTL (specification, RTL freeze): the die below must come out.
set placed_cell_area_um2 24179 ;# first placed netlist of the RTL, run 8 in runs/
set frozen_die_um {192.888 289.440}
set utilization 0.54
set aspect 1.5

set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
}
if {$placed_cell_area_um2 ne {}} {
  set cell_area $placed_cell_area_um2
} else {
  set cell_area [expr {$cell_area + $scan_growth}]
}

set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $micron / $micron}]
set tap_distance 25
set row_height 0.270
set site_width 0.054

# taps by rows, from a first guess
set core_area [expr {($cell_area + $macro_area) / $utilization}]
foreach step {1 2 3} {
  set width [expr {sqrt($core_area / $aspect)}]
  set rows [expr {$width * $aspect / $row_height}]
  set taps [expr {$rows * (2 + $width / $tap_distance)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}
set die_width [expr {$site_width * 4 * round(sqrt($core_area / $aspect) / $site_width / 4)}]
set die_height [expr {$row_height * 2 * round($die_width * $aspect / $row_height / 2)}]
puts [format "OUTLINE cells %.0f um2 (scan growth %.0f), macros %.0f um2, die %.2f x %.2f um" $cell_area $scan_growth $macro_area $die_width $die_height]
if {abs($die_width - [lindex $frozen_die_um 0]) > 0.001 || abs($die_height - [lindex $frozen_die_um 1]) > 0.001} {
  error [format "the outline would be %.3f x %.3f um, not the frozen %s um" $die_width $die_height $frozen_die_um]
}

# The core spans the die from west to east, so the outline keeps the 1.5 aspect exactly and the west pins sit on the row edge.
# It leaves one row free at the north and at the south edge: the row rails on the core's edges and their vias to the
# straps then stay inside the outline. The first row is flipped, so each rail keeps the net it had with the core on the die.
set core_inset $row_height
set core_box [list 0 $core_inset $die_width [expr {$die_height - $core_inset}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site asap7sc7p5t -flip_sites asap7sc7p5t
puts [format "OUTLINE core %s um, %d rows" $core_box [llength [$block getRows]]]
source $platform/openRoad/make_tracks.tcl
source flow/rc.tcl

# MACRO PLACEMENT
# The top histogram macro and the bottom table macros reach over the free rows, where place_macro would refuse them.
# As place_macro did, the south edge goes onto the 48 nm pitch of the M4 tracks: up, or down where up leaves the die.
set m4_pitch [expr {round(0.048 * $micron)}]
proc place_on_tracks {inst x y orientation} {
  global micron m4_pitch die_height
  set wanted [expr {round($y * $micron)}]
  set y [expr {($wanted + $m4_pitch - 1) / $m4_pitch * $m4_pitch}]
  if {$y + [[$inst getMaster] getHeight] > round($die_height * $micron)} {
    set y [expr {$wanted / $m4_pitch * $m4_pitch}]
  }
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $micron)}] $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "MACROS %s at %.3f %.3f %.3f %.3f um, %s" [$inst getName] \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
    [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}] $orientation]
}

# HISTOGRAM MACROS
# A column in the north-west from the die's north edge, pins facing west. seq_intake and chunk_hist sit between it and the sequence link pins.
set histogram_setback 25.056
set stack_gap 0.5
set top $die_height
foreach inst $histograms {
  set height [expr {double([[$inst getMaster] getHeight]) / $micron}]
  place_on_tracks $inst $histogram_setback [expr {$top - $height}] R0
  set top [expr {double([[$inst getBBox] yMin]) / $micron - $stack_gap}]
}
set histogram_bottom [expr {$top + $stack_gap}]

# TABLE MACROS
# Columns in the south-west, from the die's south edge up and from the west edge east, pins facing east.
# The setback leaves a tapped row strip west of the group; each channel holds the wrappers and drain registers.
set table_setback 16.2
set channel 18.36
set group_gap 16.2
set room [expr {$histogram_bottom - $group_gap}]
set west $table_setback
set bottom 0.0
set column {}
set columns {}
foreach inst $tables {
  set height [expr {double([[$inst getMaster] getHeight]) / $micron}]
  if {[llength $column] && $bottom + $height > $room} {
    lappend columns $column
    set column {}
    set bottom 0.0
  }
  lappend column $inst
  set bottom [expr {$bottom + $height + $stack_gap}]
}
lappend columns $column
foreach column $columns {
  set column_width 0.0
  foreach inst $column {
    set column_width [expr {max($column_width, double([[$inst getMaster] getWidth]) / $micron)}]
  }
  set east [expr {$site_width * ceil(($west + $column_width) / $site_width)}]
  set bottom 0.0
  foreach inst $column {
    set width [expr {double([[$inst getMaster] getWidth]) / $micron}]
    place_on_tracks $inst [expr {$east - $width}] $bottom MY
    set bottom [expr {double([[$inst getBBox] yMax]) / $micron + $stack_gap}]
  }
  set west [expr {$east + $channel}]
}
set group_east [expr {$west - $channel}]
if {$group_east > 0.7 * $die_width} {
  error [format "table macros reach %.1f um of a %.1f um wide die" $group_east $die_width]
}
puts [format "MACROS %d table columns, group %.1f um wide, histogram column from %.1f um" [llength $columns] $group_east $histogram_bottom]

foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# PINS
proc pin_names {bus first last} {
  set names {}
  set step [expr {$first <= $last ? 1 : -1}]
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

set order [open flow/pin_order.txt]
set edge {}
set edges [dict create west {} north {}]
foreach line [split [read $order] \n] {
  if {[string match #* $line] || [llength $line] == 0} continue
  if {$line in {west north}} {
    set edge $line
  } elseif {[llength $line] == 3} {
    dict lappend edges $edge {*}[pin_names {*}$line]
  } else {
    dict lappend edges $edge $line
  }
}
close $order

foreach name [concat {*}[dict values $edges]] {
  if {[$block findBTerm $name] eq "NULL"} {
    error "flow/pin_order.txt names $name, which is no port"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni [concat {*}[dict values $edges]]} {
    error "port [$bterm getName] has no place in flow/pin_order.txt"
  }
}

# west: north to south over the whole edge, alternating M4 and M6
set names [dict get $edges west]
set pitch [expr {($die_height - 4.0) / [llength $names]}]
set y [expr {$die_height - 2.0 - $pitch / 2}]
set index 0
foreach name $names {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
  incr index
}

# north: west to east over the middle half, alternating M5 and M7
set names [dict get $edges north]
set pitch [expr {$die_width / 2 / [llength $names]}]
set x [expr {$die_width / 4 + $pitch / 2}]
set index 0
foreach name $names {
  set layer [expr {$index % 2 ? "M7" : "M5"}]
  place_pin -pin_name $name -layer $layer -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $pitch}]
  incr index
}

# SAVE
report_design_area
write_db $::env(FLOW_DIR)/2_floorplan.odb
write_def $::env(FLOW_DIR)/2_floorplan.def
