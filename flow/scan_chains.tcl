source flow/libraries.tcl
source flow/strict_sdc.tcl
read_db $::env(FLOW_DIR)/5_global_place.odb
read_strict_sdc constraints/func.sdc
source flow/rc.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SCAN FLOPS BY CLOCK
# Spare flip-flops (flow/spare_cells.tcl) stay outside the chains: their scan pins are tied low until an ECO uses them.
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}
set core_flops [scan_flops core_clk]
set ring_flops [scan_flops ring_clk]
set flop_count 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr flop_count
    }
  }
}
puts "SCAN $spare_flops spare flops outside the chains"
if {[llength $core_flops] + [llength $ring_flops] != $flop_count} {
  error "[llength $core_flops] core and [llength $ring_flops] ring flops, but $flop_count scan flops in all"
}

# ORDER BY LOCATION
# Core flops are cut into 15 vertical stripes of equal count, west to east, as the scan ports run on the north edge.
# Each chain snakes from north to south through bands of a few rows: by x within a band (lsort is stable), band by band.
set band [expr {round(2.7 * $micron)}]
proc snake {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}
proc by_x {flops} {
  set keyed [lmap inst $flops { list [lindex [$inst getLocation] 0] $inst }]
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

set chains {}
set sorted [by_x $core_flops]
set core_chains 15
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $sorted] / $core_chains}]
  set last [expr {($chain + 1) * [llength $sorted] / $core_chains - 1}]
  lappend chains [snake [lrange $sorted $first $last] $band]
}
lappend chains [snake $ring_flops $band]

# CHAIN ENDS
# A chain must not end on a flop that receives a crossing or an asynchronous input: the scan output would then carry an unsynchronized value.
set asynchronous_ports {core_rst_n ring_rst_n}
proc receives_crossing {inst own_flops} {
  foreach pin [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {[get_ports -quiet $name] ne ""} {
      if {$name in $::asynchronous_ports} {
        return 1
      }
      continue
    }
    set source [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$source getMaster] isBlock]} continue
    if {$source ni $own_flops} {
      return 1
    }
  }
  return 0
}

set index 0
foreach chain $chains {
  set own [expr {$index < $core_chains ? $core_flops : $ring_flops}]
  set end [expr {[llength $chain] - 1}]
  while {$end > 0 && [receives_crossing [lindex $chain $end] $own]} {
    incr end -1
  }
  if {$end < [llength $chain] - 1} {
    set last [lindex $chain $end]
    set chain [concat [lreplace $chain $end $end] [list $last]]
    puts "SCAN chain $index: [$last getName] takes the end from a crossing receiver"
  }
  lset chains $index $chain
  incr index
}

# STITCH
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach chain $chains {
  set input [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $input
    set input [[$inst findITerm QN] getNet]
  }

  # scan_out was tied low in the RTL; its port buffer now reads the last flop
  set output [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [$output getFirstOutput]
  set driver_inst [$driver getInst]
  if {[string match TIE* [[$driver_inst getMaster] getName]]} {
    $driver disconnect
    set driver_inst [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    [$driver_inst findITerm Y] connect $output
  }
  set tie_net [[$driver_inst findITerm A] getNet]
  [$driver_inst findITerm A] disconnect
  [$driver_inst findITerm A] connect $input
  lassign [[lindex $chain end] getLocation] x y
  $driver_inst setLocation $x $y
  $driver_inst setPlacementStatus PLACED

  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "SCAN chain $index: [llength $chain] flops, scan_in\[$index\] to scan_out\[$index\]"
  incr index
}
global_connect

# CONSTRAINT CHECKS
# With the chains stitched, every endpoint of both modes must be constrained.
check_constraints $::env(FLOW_DIR)/reports/check_setup_func.rpt
read_strict_sdc constraints/shift.sdc
check_constraints $::env(FLOW_DIR)/reports/check_setup_shift.rpt

write_db $::env(FLOW_DIR)/6_scan_chains.odb
write_def $::env(FLOW_DIR)/6_scan_chains.def
write_verilog $::env(FLOW_DIR)/6_scan_chains.v
