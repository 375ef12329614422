set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set memory_list [open $::env(MEMORY_LIST)]
foreach line [split [read $memory_list] \n] {
  if {[llength $line] == 3} {
    read_lef [lindex $line 1]
  }
}
close $memory_list
read_def $::env(CHECK_DEF)
source flow/libraries.tcl
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set violations 0
proc violation {text} {
  puts "VIOLATION $text"
  incr ::violations
}
proc um {value} {
  expr {double($value) / $::micron}
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$height / $width}]
if {abs($aspect - 1.5) > 0.01} {
  violation [format "outline is %.1f x %.1f um, aspect %.3f, not 1.5" $width $height $aspect]
}
# The core spans the die from west to east and leaves one row free at the north and south edges, for the rails.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
if {[$core xMin] != [$die xMin] || [$core xMax] != [$die xMax] \
    || [$core yMin] - [$die yMin] != $row_height || [$die yMax] - [$core yMax] != $row_height} {
  violation [format "core %.3f %.3f %.3f %.3f um is not the die less one row of %.3f um at the north and south edges" \
    [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] [um $row_height]]
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
# Before repair the buffers of the placed netlist are missing, so the floor sits lower than the ceiling.
if {$utilization < 48.0 || $utilization > 58.0} {
  violation [format "utilization %.1f%%, outside 48%% to 58%% around the 54%% target" $utilization]
}

# MACROS
# Histogram macros: a column in the north-west, pins to the west.
# Table macros: the south-west, at least 14 um from the west edge, pins to the east into channels of 15 um or more.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} { incr west } else { incr east }
  }
  if {$west && $east} { return mixed }
  return [expr {$west ? "west" : "east"}]
}
set histograms {}
set tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {$master eq "fakeregfile_64x64" && [regexp {u_(hist|block)_(ll|ml|of)\M} [$inst getName]]} {
    lappend histograms $inst
  } elseif {$master in {fakeram_256x64 fakeram7_256x34} && [regexp {u_state_|u_symtt_} [$inst getName]]} {
    lappend tables $inst
  } else {
    violation "macro [$inst getName] ($master) has no place in the floorplan"
  }
}
if {[llength $histograms] != 3 || [llength $tables] != 8} {
  violation "[llength $histograms] histogram and [llength $tables] table macros, not 3 and 8"
}
foreach inst $histograms {
  set box [$inst getBBox]
  if {[um [$box xMax]] > $width / 2 || [um [$box yMax]] < $height / 2} {
    violation "[$inst getName] lies outside the north-west quarter"
  }
  if {[$inst getOrient] ne "R0" || [pin_edge $inst] ne "west"} {
    violation "[$inst getName] is [$inst getOrient] with pins [pin_edge $inst], not facing west"
  }
}
set histogram_bottom [tcl::mathfunc::min [$die yMax] {*}[lmap inst $histograms {[$inst getBBox] yMin}]]
foreach inst $tables {
  set box [$inst getBBox]
  if {[$box yMax] > $histogram_bottom || [um [$box yMin]] > $height / 2 || [um [$box xMax]] > 0.7 * $width} {
    violation "[$inst getName] lies outside the south-west, below the histogram column"
  }
  if {[um [expr {[$box xMin] - [$die xMin]}]] < 14.0} {
    violation [format "%s is %.1f um from the west edge, under 14" [$inst getName] [um [expr {[$box xMin] - [$die xMin]}]]]
  }
  if {[$inst getOrient] ne "MY" || [pin_edge $inst] ne "east"} {
    violation "[$inst getName] is [$inst getOrient] with pins [pin_edge $inst], not facing east"
  }
  set channel [expr {[$box xMax] + round(15.0 * $micron)}]
  foreach other [concat $histograms $tables] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < $channel && [$other_box xMax] > [$box xMax] \
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      violation "[$other getName] stands in the 15 um channel east of [$inst getName]"
    }
  }
}

# PINS
# Edges, layers and the order of flow/pin_order.txt.
set order [open flow/pin_order.txt]
set edge {}
set listed {}
foreach line [split [read $order] \n] {
  if {[string match #* $line] || [llength $line] == 0} continue
  if {$line in {west north}} {
    set edge $line
    continue
  }
  if {[llength $line] == 3} {
    lassign $line bus first last
    set step [expr {$first <= $last ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend listed [list $edge "$bus\[$bit\]"]
    }
  } else {
    lappend listed [list $edge $line]
  }
}
close $order
set layers [dict create west {M4 M6} north {M5 M7}]
set previous [dict create west {} north {}]
foreach entry $listed {
  lassign $entry edge name
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    violation "pin $name of flow/pin_order.txt is no port"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    violation "port $name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side [expr {$x < 0.5 ? "west" : $y > $height - 0.5 ? "north" : $x > $width - 0.5 ? "east" : "south"}]
  if {$side ne $edge} {
    violation "pin $name is on the $side edge, not $edge"
    continue
  }
  if {$layer ni [dict get $layers $edge]} {
    violation "pin $name is on $layer, not [dict get $layers $edge]"
  }
  set along [expr {$edge eq "west" ? -$y : $x}]
  if {[dict get $previous $edge] ne {} && $along <= [lindex [dict get $previous $edge] 0]} {
    violation "pin $name is out of order after [lindex [dict get $previous $edge] 1]"
  }
  dict set previous $edge [list $along $name]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          violation "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName], not M9"
        }
      }
    }
  } elseif {[lsearch -exact -index 1 $listed [$bterm getName]] < 0} {
    violation "port [$bterm getName] is missing from flow/pin_order.txt"
  }
}

# SCAN CHAINS
# 16 chains from scan_in[i] to scan_out[i]: 0 to 14 on core_clk, 15 on ring_clk.
set clock_of {}
foreach clock {core_clk ring_clk} {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    dict set clock_of [sta::sta_to_db_inst $cell] $clock
  }
}
# The scan input that a net reaches through buffers and inverters, nearest first: the routed netlist's repair puts
# inverters as well as buffers between a flop and the next one's scan input.
proc follow {net} {
  set nets [list $net]
  for {set depth 0} {$depth <= 40 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list $inst $depth]
        }
        if {[regexp {^(BUF|HB|INV)} $master] && [set out [[$inst findITerm Y] getNet]] ne "NULL"} {
          lappend next $out
        }
      }
    }
    set nets $next
  }
  return {}
}
set chained 0
set on_chain {}
for {set chain 0} {$chain < 16} {incr chain} {
  set expected [expr {$chain < 15 ? "core_clk" : "ring_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last {}
  while {[set found [follow $net]] ne {}} {
    set flop [lindex $found 0]
    incr length
    dict set clocks [expr {[dict exists $clock_of $flop] ? [dict get $clock_of $flop] : "none"}] 1
    set net [[$flop findITerm QN] getNet]
    set last $flop
    dict set on_chain [$flop getName] $chain
    if {$length > 100000} break
  }
  set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set reaches 0
  if {$last ne {}} {
    set nets [list [[$last findITerm QN] getNet]]
    for {set step 0} {$step < 40 && [llength $nets] && !$reaches} {incr step} {
      set next {}
      foreach through $nets {
        if {$through eq $output} { set reaches 1; break }
        foreach iterm [$through getITerms] {
          if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]] \
              && [set out [[[$iterm getInst] findITerm Y] getNet]] ne "NULL"} {
            lappend next $out
          }
        }
      }
      set nets $next
    }
  }
  if {!$length || !$reaches} {
    violation "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] ($length flops)"
  }
  if {[dict keys $clocks] ne [list $expected]} {
    violation "chain $chain holds flops of [dict keys $clocks], not $expected only"
  }
  incr chained $length
}
# Spare flip-flops stay outside the chains, with their scan input and enable tied low (specification, Spare cells).
# CHECK_USED_SPARES may name the list of spares an ECO has taken, one "<spare instance> <ECO cell>" a line: its spare
# flip-flops are registers, counted with the chained flops.
set used {}
if {[info exists ::env(CHECK_USED_SPARES)] && $::env(CHECK_USED_SPARES) ne ""} {
  if {[catch {open $::env(CHECK_USED_SPARES)} list_file]} {
    violation "used spares list $::env(CHECK_USED_SPARES) cannot be read"
  } else {
    set number 0
    foreach line [split [read $list_file] \n] {
      incr number
      if {[llength $line] == 0} continue
      if {[llength $line] != 2} {
        violation "used spares list line $number is unparsed: $line"
        continue
      }
      set name [lindex $line 0]
      if {![string match spare_* $name] || [$block findInst $name] eq "NULL"} {
        violation "used spare $name is no spare instance of the design"
      }
      dict set used $name 1
    }
    close $list_file
    if {![dict size $used]} {
      violation "used spares list $::env(CHECK_USED_SPARES) lists no spare"
    }
  }
}
set scan_flops 0
set spare_flops 0
set used_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[dict exists $used [$inst getName]]} {
    incr used_flops
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      violation "used spare flop [$inst getName] is on no chain"
    }
  } elseif {[string match spare_* [$inst getName]]} {
    incr spare_flops
    foreach pin {SI SE} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || ![string match spare_*_tie_net_* [$net getName]]} {
        violation "spare flop [$inst getName] has its $pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not tied low"
      }
    }
  } else {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  violation "chains hold $chained of $scan_flops scan flops"
}

# ROUTING LAYERS
# Signals from M1 to M7, supply on M8 and M9 too.
set settings [open flow/rc.tcl]
set text [read $settings]
close $settings
if {![regexp -- {set_routing_layers -signal M(\d)-M(\d) -clock M(\d)-M(\d)} $text -> low high clock_low clock_high] || $high > 7 || $clock_high > 7 || $low < 1 || $clock_low < 1} {
  violation "flow/rc.tcl does not keep signal and clock routing within M1 to M7"
}

puts [format "CHECK outline %.1f x %.1f um, core %.2f to %.2f um, utilization %.1f%%, %d macros, %d pins, %d chains with %d flops, %d spare flops outside%s" \
  $width $height [um [$core yMin]] [um [$core yMax]] $utilization [expr {[llength $histograms] + [llength $tables]}] [llength $listed] 16 $chained $spare_flops \
  [expr {[dict size $used] ? ", $used_flops used spare flops chained" : ""}]]
if {$violations} {
  puts "CHECK $violations violations"
  exit 1
}
puts "CHECK floorplan and scan targets met"
