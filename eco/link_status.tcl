set corners {SS FF}
source flow/libraries.tcl
source flow/stage_report.tcl
source flow/func_sdc.tcl
read_db $::env(ECO_BASE)
source flow/rc.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out $::env(FLOW_DIR)/final
file mkdir $out $::env(FLOW_DIR)/reports
set selftest [expr {[info exists ::env(ECO_SELFTEST)] ? $::env(ECO_SELFTEST) : ""}]

# ECO NETLIST
set cells {}
set rewires {}
set file [open $::env(ECO_NETLIST)]
foreach line [split [read $file] \n] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  set pins [dict create]
  foreach word [lrange $words 2 end] {
    if {![regexp {^([A-Z0-9]+)=(\S+)$} $word -> pin net]} {
      error "unparsed ECO line: $line"
    }
    dict set pins $pin $net
  }
  if {[lindex $words 0] eq "rewire"} {
    lappend rewires [list [lindex $words 1] $pins]
  } else {
    lappend cells [list [lindex $words 0] [lindex $words 1] $pins]
  }
}
close $file
puts "ECO [llength $cells] cells and [llength $rewires] rewired registers in $::env(ECO_NETLIST)"

# BASE OBJECTS BY QUERY
# Registers by their RTL name, the instance name up to the synthesis suffix.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.+)\$_[A-Z0-9_]+_$} $name -> rtl_name]} {
    dict set registers $rtl_name $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the base layout"
  }
  return [dict get $::registers $name]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc net_place {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [centre [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "net [$net getName] has no driver"
}

# Both polarities of each domain's synchronized reset, through the buffers and inverters after its last stage, whose
# QN is the inverse of the reset.
set reset_nets [dict create]
foreach {domain stage} {core u_core_reset.stage2 ring u_ring_reset.stage2} {
  set next [list [list [[[register $stage] findITerm QN] getNet] 1]]
  while {[llength $next]} {
    lassign [lindex $next 0] net inverted
    set next [lrange $next 1 end]
    dict lappend reset_nets [expr {$inverted ? "reset_n:$domain" : "reset:$domain"}] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend next [list [[[$iterm getInst] findITerm Y] getNet] $inverted]
      } elseif {[regexp {^INV} $master]} {
        lappend next [list [[[$iterm getInst] findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
}
dict for {key nets} $reset_nets {
  puts "ECO $key: [llength $nets] nets"
}

# Every other base net, resolved before any pin moves.
proc anchor {reference} {
  global block
  if {![regexp {^([a-z_]+):(.+)$} $reference -> kind name]} {
    return ""
  }
  switch $kind {
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "input $name has no single port buffer"
      }
      return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    pin {
      return [[$block findBTerm $name] getNet]
    }
    d - qn - clk {
      set net [[[register $name] findITerm [string toupper $kind]] getNet]
      if {$net eq "NULL"} {
        error "$reference is not connected"
      }
      return $net
    }
    reset - reset_n {
      return "reset"
    }
    leaf_of {
      set nets {}
      dict for {register_name inst} $::registers {
        if {[string match $name $register_name]} {
          set net [[$inst findITerm CLK] getNet]
          if {$net ni $nets} {
            lappend nets $net
          }
        }
      }
      if {![llength $nets]} {
        error "no register matches $name"
      }
      return [list leaves $nets]
    }
  }
  error "unknown base net $reference"
}
set anchors [dict create]
foreach cell $cells {
  dict for {pin reference} [lindex $cell 2] {
    set net [anchor $reference]
    if {$net ne ""} {
      dict set anchors $reference $net
    }
  }
}
foreach rewire $rewires {
  dict set anchors d:[lindex $rewire 0] [anchor d:[lindex $rewire 0]]
}

# FREE SPARES
# A spare is free while every input sits on a spare tie net and its output is open; a spare flip-flop's clock pin
# hangs on the nearest leaf of the core clock's tree.
set kinds {nand2 nand2 nor2 nor2 inv {inv1 inv3} buf {buf2 buf4} aoi21 aoi21 oai21 oai21 aoi22 aoi22 oai22 oai22
           xor2 xor2 xnor2 xnor2 dff dff}
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_c\d+r\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind] || $kind eq "tie"} continue
  set open 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$kind eq "dff" && [[$iterm getMTerm] getName] eq "CLK"} continue
      if {$net eq "NULL" || ![string match spare_*_tie_net_* [$net getName]]} {
        set open 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free $kind $inst
  }
}
dict for {kind insts} $free {
  puts "ECO free spares $kind: [llength $insts]"
}

# SPARE CHOICE
# Each cell takes the free spare of its kind nearest the mean place of what it connects to: the drivers of its base
# input nets, the registers whose pins it takes, and the spares already chosen for its neighbours. Cells tied only to
# other new cells wait for them. Two more passes choose each cell again with all its neighbours known.
set drivers [dict create]
set loads [dict create]
foreach cell $cells {
  lassign $cell kind name pins
  dict for {pin net} $pins {
    if {$pin in {Y QN}} {
      dict set drivers $net $name
    } else {
      dict lappend loads $net $name
    }
  }
}
foreach rewire $rewires {
  dict lappend loads [dict get [lindex $rewire 1] D] register:[lindex $rewire 0]
}
set chosen [dict create]
proc neighbour_places {cell} {
  global anchors drivers loads chosen
  lassign $cell kind name pins
  set places {}
  dict for {pin net} $pins {
    if {[dict exists $anchors $net] && [dict get $anchors $net] ne "reset" && [lindex [dict get $anchors $net] 0] ne "leaves"} {
      if {[regexp {^(clk|d):(.+)$} $net -> what register_name]} {
        lappend places [centre [register $register_name]]
      } else {
        lappend places [net_place [dict get $anchors $net]]
      }
      continue
    }
    set others {}
    if {[dict exists $drivers $net]} {
      lappend others [dict get $drivers $net]
    }
    if {[dict exists $loads $net]} {
      lappend others {*}[dict get $loads $net]
    }
    foreach other $others {
      if {$other eq $name} continue
      if {[regexp {^register:(.+)$} $other -> register_name]} {
        lappend places [centre [register $register_name]]
      } elseif {[dict exists $chosen $other]} {
        lappend places [centre [dict get $chosen $other]]
      }
    }
  }
  return $places
}
proc choose {cell} {
  global kinds free chosen
  lassign $cell kind name pins
  if {$kind eq "dff"} {
    return [choose_register $cell]
  }
  set places [neighbour_places $cell]
  if {![llength $places]} {
    return 0
  }
  set x 0
  set y 0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  set target [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
  if {[dict exists $chosen $name]} {
    set previous [dict get $chosen $name]
    dict lappend free [spare_kind $previous] $previous
    dict unset chosen $name
  }
  set best ""
  set best_distance 1e30
  foreach spare_kind [dict get $kinds $kind] {
    if {![dict exists $free $spare_kind]} continue
    foreach inst [dict get $free $spare_kind] {
      set d [distance $target [centre $inst]]
      if {$d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    error "no free spare for $kind $name"
  }
  set kind_of_best [spare_kind $best]
  dict set free $kind_of_best [lsearch -all -inline -not -exact [dict get $free $kind_of_best] $best]
  dict set chosen $name $best
  return 1
}
# A flip-flop takes the free spare nearest the driver of one of its clock nets, and that net, so that the leaf gains
# little wire and its other registers keep their clock arrival. Its data pins follow it.
set clock_choice [dict create]
proc clock_nets {reference} {
  set net [dict get $::anchors $reference]
  if {[lindex $net 0] eq "leaves"} {
    return [lindex $net 1]
  }
  return [list $net]
}
proc choose_register {cell} {
  global free chosen clock_choice
  lassign $cell kind name pins
  if {[dict exists $chosen $name]} {
    return 1
  }
  set best ""
  set best_distance 1e30
  foreach net [clock_nets [dict get $pins CLK]] {
    set place [net_place $net]
    foreach inst [dict get $free dff] {
      set d [distance $place [centre $inst]]
      if {$d < $best_distance} {
        set best [list $inst $net]
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    error "no free spare flip-flop for $name"
  }
  lassign $best inst net
  dict set free dff [lsearch -all -inline -not -exact [dict get $free dff] $inst]
  dict set chosen $name $inst
  dict set clock_choice $name $net
  return 1
}
proc spare_kind {inst} {
  regexp {^spare_c\d+r\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind
  return $kind
}
set waiting $cells
while {[llength $waiting]} {
  set left {}
  foreach cell $waiting {
    if {![choose $cell]} {
      lappend left $cell
    }
  }
  if {[llength $left] == [llength $waiting]} {
    error "[llength $left] cells connect to nothing placed"
  }
  set waiting $left
}
foreach pass {1 2} {
  foreach cell $cells {
    choose $cell
  }
}

# CONNECTIONS
# Spares and their tie nets are held from every change; the hold is lifted while their pins move.
set touched [dict create]
set new_nets [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}
proc eco_net {name} {
  global block new_nets
  if {![dict exists $new_nets $name]} {
    set net [$block findNet eco_$name]
    if {$net ne "NULL"} {
      error "net eco_$name is in the base layout"
    }
    dict set new_nets $name [odb::dbNet_create $block eco_$name]
  }
  return [dict get $new_nets $name]
}
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  touch $net
  $inst setDoNotTouch $held
}
proc nearest_net {nets place} {
  set best ""
  set best_distance 1e30
  foreach net $nets {
    set d [distance [net_place $net] $place]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}
set report [open $out/eco_cells.txt w]
foreach cell $cells {
  lassign $cell kind name pins
  set inst [dict get $chosen $name]
  set connections {}
  dict for {pin reference} $pins {
    if {$pin eq "CLK" && [dict exists $clock_choice $name]} {
      set net [dict get $clock_choice $name]
    } elseif {[dict exists $anchors $reference]} {
      set net [dict get $anchors $reference]
      if {$net eq "reset"} {
        set net [nearest_net [dict get $reset_nets $reference] [centre $inst]]
      }
    } else {
      set net [eco_net $reference]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[[$inst getMaster] getName] has no pin $pin"
    }
    move_pin $iterm $net
    lappend connections $pin=[$net getName]
  }
  lassign [centre $inst] x y
  puts $report [format "%-14s %-6s %-28s %7.2f %7.2f  %s" $name $kind [$inst getName] [expr {double($x) / $micron}] [expr {double($y) / $micron}] $connections]
}
foreach rewire $rewires {
  lassign $rewire register_name pins
  move_pin [[register $register_name] findITerm D] [eco_net [dict get $pins D]]
  puts $report "rewire $register_name D=eco_[dict get $pins D] (was [[dict get $anchors d:$register_name] getName])"
}

# SELF-TEST OF THE CLOCK CHECK
# With ECO_SELFTEST=wrong_leaf the first flag goes to the snapshot's leaf, which the check below must refuse.
if {$selftest eq "wrong_leaf"} {
  move_pin [[dict get $chosen flag_ll] findITerm CLK] [[[register u_cnt_core.snapshot\[79\]] findITerm CLK] getNet]
}

# CLOCK PINS
# Each new register must sit on its named net: the flags on the ungated leaf of the intake's port register, the
# snapshot bits on a leaf of the snapshot's clock gate, the copy bits on the ring_clk net of the ring's counter copy.
proc clock_source {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1} {
        error "clock net [$net getName] has no driver"
      }
      return port:[[lindex $bterms 0] getName]
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      return gate:[string map {\\ ""} [$inst getName]]
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return cell:[$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}
set wrong 0
foreach {group registers_named source} {
  flag u_intake.in_valid port:core_clk
  snap u_cnt_core.snapshot* gate:u_cnt_core.u_snapshot_gate.u_cell
  copy u_ring.u_counter_ring.copy* port:ring_clk
} {
  set expected {}
  dict for {register_name inst} $registers {
    if {[string match $registers_named $register_name]} {
      set net [[$inst findITerm CLK] getNet]
      if {[clock_source $net] ne $source} {
        puts "ERROR clock of $register_name comes from [clock_source $net], not $source"
        incr wrong
      }
      dict set expected [$net getName] $register_name
    }
  }
  foreach cell $cells {
    lassign $cell kind name pins
    if {$kind ne "dff" || ![string match ${group}_* $name]} continue
    set net [[[dict get $chosen $name] findITerm CLK] getNet]
    if {![dict exists $expected [$net getName]]} {
      puts "ERROR $name ([[dict get $chosen $name] getName]) is clocked by [$net getName], which clocks no register of $registers_named"
      incr wrong
    } else {
      puts "CHECK clock $name on [$net getName] from $source, as [dict get $expected [$net getName]]"
    }
  }
}
if {$wrong} {
  error "$wrong new registers off their named clock nets"
}

# SCAN
# Each new register joins a chain after a register on its own clock net, the nearest one whose output feeds a scan
# input, and takes its scan enable from the nearest leaf of the scan_en tree.
set scan_enables {}
set next [list [[$block findBTerm scan_en] getNet]]
while {[llength $next]} {
  set net [lindex $next 0]
  set next [lrange $next 1 end]
  set drives_enable 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend next [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      set drives_enable 1
    }
  }
  if {$drives_enable} {
    lappend scan_enables $net
  }
}
set stitched {}
foreach cell $cells {
  lassign $cell kind name pins
  if {$kind ne "dff"} continue
  set inst [dict get $chosen $name]
  set clock [[$inst findITerm CLK] getNet]
  set best ""
  set best_distance 1e30
  foreach iterm [$clock getITerms] {
    set neighbour [$iterm getInst]
    if {$neighbour eq $inst || [[$iterm getMTerm] getName] ne "CLK"} continue
    set output [$neighbour findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "SI" && [$load getInst] ne $neighbour} {
        set d [distance [centre $neighbour] [centre $inst]]
        if {$d < $best_distance} {
          set best [list $neighbour $load]
          set best_distance $d
        }
      }
    }
  }
  if {$best eq ""} {
    error "no chained register on [$clock getName] for $name"
  }
  lassign $best neighbour following
  set chain_net [[$neighbour findITerm QN] getNet]
  move_pin $following [[$inst findITerm QN] getNet]
  move_pin [$inst findITerm SI] $chain_net
  set enable [nearest_net $scan_enables [centre $inst]]
  move_pin [$inst findITerm SE] $enable
  puts $report "scan $name: [$neighbour getName] -> [$inst getName] -> [[$following getInst] getName], enable [$enable getName]"
  lappend stitched [$inst getName]
}
close $report

# USED SPARES
# The chain trace and the spare-cell check take this list: a used spare is a functional cell, an unused one a spare.
set file [open $out/used_spares.txt w]
foreach cell $cells {
  puts $file "[[dict get $chosen [lindex $cell 1]] getName] [lindex $cell 1]"
}
close $file
puts "ECO [dict size $chosen] spares used, [llength $stitched] registers stitched into chains, [dict size $new_nets] new nets"

if {$selftest ne ""} {
  error "self-test $selftest ran past its check"
}

# ROUTING
# Every net that gained or lost a pin loses its wires and is routed again; nothing else is released. Nets with one pin
# left, such as a tie net whose loads all moved, keep no wire.
global_route -start_incremental
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
puts "ECO $rerouted nets to route again"
detailed_route -output_drc $::env(FLOW_DIR)/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set file [open $::env(FLOW_DIR)/reports/eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
puts "ROUTE $markers router markers left"
if {$markers} {
  error "$markers router markers left after the ECO's routing"
}
set file [open $out/rerouted_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

# ROUTED DESIGN
write_db $out/fse_table_stage.odb
write_def $out/fse_table_stage.def
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $out/fse_table_stage.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/fse_table_stage.spef
read_spef $out/fse_table_stage.spef
read_functional_sdc held
set figures [stage_report eco]
set new_pins {}
foreach cell $cells {
  if {[lindex $cell 0] eq "dff"} {
    lappend new_pins [[dict get $chosen [lindex $cell 1]] findITerm D]
  }
}
foreach rewire $rewires {
  lappend new_pins [[register [lindex $rewire 0]] findITerm D]
}
set new_pins [lmap iterm $new_pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
foreach corner {SS FF} {
  report_checks -to $new_pins -path_delay min_max -corner $corner -group_path_count 12 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $::env(FLOW_DIR)/reports/eco_new_logic_$corner.rpt
}
proc worst {paths} {
  set worst 1e30
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
set setup [worst [find_timing_paths -to $new_pins -path_delay max -corner SS -group_path_count 100]]
set hold [worst [find_timing_paths -to $new_pins -path_delay min -corner FF -group_path_count 100]]
puts [format "TIMING new logic: setup at SS %.1f ps, hold at FF %.1f ps" $setup $hold]
if {[dict get $figures electrical]} {
  error "[dict get $figures electrical] pins over their slew or load limits (reports/eco_electrical.rpt)"
}
puts "CHECK electrical: no pin over its slew or load limit"
