set corners {SS FF}
source flow/libraries.tcl
source flow/stage_report.tcl
source flow/scan_enable.tcl
source flow/func_sdc.tcl
read_db $::env(FLOW_DIR)/7_detail_place.odb
read_sdc constraints/func.sdc
source flow/rc.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# FLOW MODE
# Sign-off holds scan_en and test_mode by case analysis in each mode. Left free here, the shift paths get hold repair with the functional ones.
set mode_ports [get_ports {scan_en test_mode}]
unset_case_analysis $mode_ports

# PORT BUFFERS
# Every switching port gets a buffer of its own by its pin, so the outside driver and load meet one known cell.
buffer_ports -inputs -outputs

# CLOCK WIRES
# The tree runs on M5 and above; the platform's estimate for clock wires is more than twice M5's resistance.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well ahead of the flops that read them.
# Their clock pins leave the clock nets for the build and are hung on the register tree afterwards.
set held {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend held [list $iterm $net]
        $iterm disconnect
      }
    }
  }
}
puts "CTS [llength $held] SRAM clock pins held off the tree"

# SRAM CLOCK GATES
# A macro behind a gate of its wrapper would be clocked one gate delay after the flops, which costs hold on its inputs.
# Such gates leave the clock nets for the build, and take their clock afterwards from the input of the nearest ungated
# leaf buffer, so that the gate stands in for a leaf buffer and the macro sees the flops' latency.
proc drives_macro_only {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set macros 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
    incr macros
  }
  return [expr {$macros > 0}]
}
set held_gates {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^ICG} [[$inst getMaster] getName]] && [drives_macro_only $inst]} {
        lappend held_gates [list $iterm $net]
        $iterm disconnect
        # The gate drives the macro's clock pin alone, and the tree has no buffer behind it: at one drive the
        # state-table gate's output reached 320.2 ps of slew at SS against the limit of 320 (run 23).
        $inst swapMaster [$db findMaster ICGx3_ASAP7_75t_L]
      }
    }
  }
}
puts "CTS [llength $held_gates] SRAM clock gates held off the tree"

# SPARE FLIP-FLOPS
# Their clock pins leave the clock net for the build and are hung afterwards on the nearest leaf net of the tree, the
# net of a leaf buffer or clock gate that clocks registers, so that a spare's clock arrives with the registers around
# it. As sinks of the build, the 188 spare flip-flops, spread over their grid, gave the tree 287 more buffers and one
# more level, and the port registers 58 ps more clock insertion at SS (run 32 in runs/); and with most registers
# behind clock gates, the nearest ungated leaf lay 20 um away for half of them and up to 124 um. A spare that an ECO
# puts into a register group takes that group's leaf net instead, which is a change of metal only. The spares are
# held from every change (flow/spare_cells.tcl), so the hold is lifted while their clock pins are moved.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm CLK]
    lappend spare_flops [list $inst [$iterm getNet]]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch 1
  }
}

# TREES
# LVT buffers, as the flops. Skew and clock-pin slew bounds come from the router's own options in CTS_ARGS.
set tree_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
set_cts_config -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 24 -sink_clustering_max_diameter 30
clock_tree_synthesis {*}$tree_args

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a copy of the nearest ungated leaf buffer, fed from that buffer's input, so the macro sees the flops' latency.
proc is_register {master} {
  return [regexp {^(SDFH|DFF)} [$master getName]]
}
proc tree_leaves {net} {
  set leaves {}
  set next [list $net]
  while {[llength $next]} {
    set net [lindex $next 0]
    set next [lrange $next 1 end]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^BUF} [$master getName]]} {
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[is_register $master]} {
        set drives_registers 1
      }
    }
    set driver [$net getFirstOutput]
    if {$drives_registers && $driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

set index 0
foreach entry $held {
  lassign $entry iterm clock_net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e30
  foreach leaf [tree_leaves $clock_net] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set macro [$iterm getInst]
  set box [$macro getBBox]
  set outward [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -2 * $micron : 2 * $micron}]
  set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$pin_x + $outward}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "CTS %s/%s on a copy of %s, %.1f um away" [$macro getName] [[$iterm getMTerm] getName] [$nearest getName] [expr {double($best) / $micron}]]
  incr index
}

foreach entry $held_gates {
  lassign $entry iterm clock_net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e30
  foreach leaf [tree_leaves $clock_net] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "no ungated leaf buffer for [[$iterm getInst] getName]"
  }
  $iterm connect [[$nearest findITerm A] getNet]
  puts [format "CTS %s from the input of %s, %.1f um away" [[$iterm getInst] getName] [$nearest getName] [expr {double($best) / $micron}]]
}

# Leaf nets: those that clock core_clk registers of the design, with their driver's place. The spares stay on the
# core clock's tree: run 50 hung two of them on a ring_clk leaf near the ring node, which the spare-cell check fails.
set core_registers {}
foreach cell [all_registers -clock core_clk -edge_triggered] {
  dict set core_registers [[sta::sta_to_db_inst $cell] getName] 1
}
set leaf_nets {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![is_register [$inst getMaster]]} continue
  if {![dict exists $core_registers [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaf_nets $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  dict set leaf_nets $net [[$driver getInst] getLocation]
}
set farthest 0
foreach entry $spare_flops {
  lassign $entry inst clock_net
  lassign [$inst getLocation] pin_x pin_y
  set nearest ""
  set best 1e30
  dict for {net place} $leaf_nets {
    lassign $place x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  if {$nearest eq ""} {
    error "no leaf net for spare [$inst getName]"
  }
  $inst setDoNotTouch 0
  [$inst findITerm CLK] connect $nearest
  $inst setDoNotTouch 1
  set farthest [expr {max($farthest, $best)}]
}
puts [format "CTS %d spare flip-flops on the nearest of %d leaf nets, at most %.1f um from the leaf's driver" \
  [llength $spare_flops] [dict size $leaf_nets] [expr {double($farthest) / $micron}]]
global_connect

# SCAN ORDER
# With the leaves known, each chain is ordered by leaf between its fixed first and last flops (flow/scan_order.tcl).
source flow/scan_order.tcl
scan_order_by_leaf 16

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only now, on the tree's estimated wires.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_functional_sdc
set_propagated_clock [all_clocks]
stage_report 8_cts_tree

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. The buffers that placement gave it go, and a tree is built by place:
# a leaf buffer for each 8 um tile of sinks, a middle buffer for each 40 um tile of leaves, and a root at the die's centre.
set scan_net [[$block findBTerm scan_en] getNet]
set sinks {}
set old_buffers {}
set next [list $scan_net]
while {[llength $next]} {
  set net [lindex $next 0]
  set next [lrange $next 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend next [[$inst findITerm Y] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne $scan_net && ![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

proc buffer_tiles {pins tile master prefix} {
  set block [ord::get_db_block]
  set tile [expr {round($tile * [$block getDbUnitsPerMicron])}]
  set groups {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    dict lappend groups "[expr {$x / $tile}] [expr {$y / $tile}]" [list $iterm $x $y]
  }
  set inputs {}
  set index 0
  dict for {key members} $groups {
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 1]
      incr y [lindex $member 2]
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    [$buffer findITerm Y] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}
set leaves [buffer_tiles $sinks 8 [$db findMaster BUFx4_ASAP7_75t_L] scan_en_leaf]
set middles [buffer_tiles $leaves 40 [$db findMaster BUFx8_ASAP7_75t_L] scan_en_middle]
set root [buffer_tiles $middles 1000 [$db findMaster BUFx16f_ASAP7_75t_L] scan_en_root]
[lindex $root 0] connect $scan_net
puts "CTS scan_en tree: [llength $sinks] sinks, [llength $leaves] leaf and [llength $middles] middle buffers under one root, [llength $old_buffers] placement buffers removed"

# Design repair buffers the tree for slew and load; timing repair then finds it held (a rebuffering of a leaf net put
# one inverter before 416 scan enables in run 18).
repair_design
hold_scan_enable 1

# REPAIR
# Setup at the slow corner with room for routing, hold at both corners with a margin for extraction.
# Setup is repaired with the mode ports held as in functional mode, so no repair buffers the scan_en tree (run 18);
# hold is repaired with them free, for the shift paths too.
set_case_analysis 0 $mode_ports
with_slvt_logic {repair_timing -setup -setup_margin 15}
unset_case_analysis $mode_ports
repair_timing -hold -hold_margin 15

# SCAN INPUTS
# The core scan inputs get no delay buffers of their own. Their hold at FF once read several ps worse in sign-off
# than here, because this flow chose the port budgets' reference register on a tree whose wires had no parasitics
# (run 27 in runs/). With the SDC read after the parasitics (flow/func_sdc.tcl), the flow reads these inputs as
# sign-off does, and hold repair mends them like any other input (run 31 in runs/ sets both readings side by side).
mend_scan_enable
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
read_functional_sdc
stage_report 8_cts

write_db $::env(FLOW_DIR)/8_cts.odb
write_def $::env(FLOW_DIR)/8_cts.def
