# SCAN ORDER BY LEAF
# The chains are stitched by location after global placement (flow/scan_chains.tcl), before the clock tree exists.
# Each chain then crosses from one leaf of the tree to another every few flops, and a hop between two leaves meets
# hold at FF only with delay cells: on run 44's layout three quarters of the hold buffers sat on scan hops, almost all
# between leaves, and some on a flop output that also feeds functional logic, where they cost setup. Once the tree
# is built, scan_order_by_leaf keeps each chain's flops, its first flop and its last flop, and orders the flops in
# between by leaf: the leaves of a chain in snake order of their centres (north to south in bands, west to east and
# back), and the flops of a leaf in the same snake order. Only SI pins move; buffers left without a load are removed.
# The chain lengths, the ports and the chain ends (never a crossing receiver) stay as stitched.

proc scan_leaf_snake_key {x y band} {
  set row [expr {$y / $band}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

proc scan_snake_sort {items band} {
  # items: {x y payload}; north first, then alternately west to east and east to west
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    lassign [scan_leaf_snake_key $x $y $band] row along
    lappend keyed [list $row $along $payload]
  }
  return [lmap entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# The instance that drives an SI pin's value, through buffers and pairs of inverters: a scan flop, or a port.
proc scan_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL"} { return [list NULL $inverted] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [list port [$bterm getName]] $inverted] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list NULL $inverted] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [$driver getMTerm] ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
      return [list $inst $inverted]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      return [list NULL $inverted]
    }
  }
  return [list NULL $inverted]
}

proc scan_order_by_leaf {chain_count} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set flop_band [expr {round(2.7 * $micron)}]
  set leaf_band [expr {round(10.8 * $micron)}]

  # Each scan flop's source on its SI pin; the spare flops' SI pins are tied and have none.
  set next {}
  set heads {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lassign [scan_source [$inst findITerm SI]] source inverted
    if {$source eq "NULL" || $inverted} {
      error "scan order: the SI pin of [$inst getName] has no flop or port behind buffers"
    }
    if {[lindex $source 0] eq "port"} {
      dict set heads [lindex $source 1] $inst
    } else {
      if {[dict exists $next [$source getName]]} {
        error "scan order: [$source getName] feeds two SI pins"
      }
      dict set next [$source getName] $inst
    }
  }

  set cross_before 0
  set cross_after 0
  set moved 0
  set old_nets {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set port "scan_in\[$index\]"
    if {![dict exists $heads $port]} { error "scan order: no flop behind $port" }
    set chain [list [dict get $heads $port]]
    while {[dict exists $next [[lindex $chain end] getName]]} {
      lappend chain [dict get $next [[lindex $chain end] getName]]
    }
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set middle [lrange $chain 1 end-1]

    # Leaves of the chain, each with its flops and centre.
    set leaves {}
    foreach inst $middle {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend leaves $leaf $inst
    }
    set groups {}
    dict for {leaf flops} $leaves {
      set sx 0
      set sy 0
      foreach inst $flops {
        lassign [$inst getLocation] x y
        incr sx $x
        incr sy $y
      }
      set n [llength $flops]
      set ordered [scan_snake_sort [lmap inst $flops { list {*}[$inst getLocation] $inst }] $flop_band]
      lappend groups [list [expr {$sx / $n}] [expr {$sy / $n}] $ordered]
    }
    set order [list $first]
    foreach flops [scan_snake_sort $groups $leaf_band] {
      lappend order {*}$flops
    }
    lappend order $last
    if {[llength $order] != [llength $chain]} {
      error "scan order: chain $index has [llength $chain] flops, the new order [llength $order]"
    }

    foreach list [list $chain $order] counter {cross_before cross_after} {
      set previous ""
      foreach inst $list {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} { incr $counter }
        set previous $leaf
      }
    }

    # Stitch: each flop after the first takes the QN net of the flop before it.
    for {set k 1} {$k < [llength $order]} {incr k} {
      set inst [lindex $order $k]
      set want [[[lindex $order [expr {$k - 1}]] findITerm QN] getNet]
      set si [$inst findITerm SI]
      if {[$si getNet] ne $want} {
        lappend old_nets [$si getNet]
        $si disconnect
        $si connect $want
        incr moved
      }
    }
    # scan_out's buffer still reads the last flop, which stayed last.
  }

  # Buffers and inverters that drove only SI pins are left without a load: each is removed, then its own driver if
  # that is left without a load in turn. Spare cells and clock nets are never touched.
  set removed 0
  set queue $old_nets
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1 || [$net getSigType] eq "CLOCK"} continue
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || [string match spare_* [$inst getName]] ||
        ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} { lappend queue $input }
  }
  puts "SCAN order by leaf: $moved SI pins moved in $chain_count chains; hops between leaves $cross_before before, $cross_after after; $removed unloaded buffers removed"
  return [list $cross_before $cross_after]
}
