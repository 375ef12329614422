# The router's setup repair can rebuild the scan_en tree with a single inverter before a group of scan enables,
# which then shift in functional mode (run 18, run 20). After each repair, every inverter that feeds only the
# scan_en tree and scan enable pins becomes a buffer of about its drive, so the tree holds buffers alone.
proc scan_enable_buffer {master} {
  set db [ord::get_db]
  regexp {^(?:CKINVDC|INV)x(\d+)\w*_ASAP7_75t_(\w+)$} [$master getName] -> drive vt
  foreach size {2 3 4 5 6f 8 10 12 16f 24} {
    if {[string trimright $size f] >= $drive} break
  }
  foreach name [list BUFx${size}_ASAP7_75t_$vt BUFx[string trimright $size f]_ASAP7_75t_$vt BUFx${size}_ASAP7_75t_L] {
    set buffer [$db findMaster $name]
    if {$buffer ne "NULL"} {
      return $buffer
    }
  }
  error "no buffer for [$master getName]"
}

proc tree_only {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} continue
    if {[[$iterm getMTerm] getName] ne "SE"} {
      return 0
    }
  }
  return 1
}

proc mend_scan_enable {} {
  set block [ord::get_db_block]
  set mended 0
  set next [list [[$block findBTerm scan_en] getNet]]
  while {[llength $next]} {
    set net [lindex $next 0]
    set next [lrange $next 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {[regexp {^(INV|CKINV)} [$master getName]] && [tree_only $out]} {
        $inst swapMaster [scan_enable_buffer $master]
        incr mended
      }
      lappend next $out
    }
  }
  puts "SCAN_EN $mended inverters in the scan_en tree replaced by buffers"
  return $mended
}

# The nets of the scan_en tree: scan_en itself and every net behind a buffer or inverter that it reaches.
proc scan_enable_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set next [list [[$block findBTerm scan_en] getNet]]
  while {[llength $next]} {
    set net [lindex $next 0]
    set next [lrange $next 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# Timing repair leaves the tree's nets alone while they are held. Design repair must reach them, since it is what
# buffers the root net across the die for slew: held through it, the root drove 38 middle buffers directly and
# sign-off read 0.95 ns of slew at their inputs against 0.32 (run 22). Each stage frees the tree for design repair
# and holds it again for timing repair.
proc hold_scan_enable {hold} {
  set nets [scan_enable_nets]
  foreach net $nets {
    $net setDoNotTouch $hold
  }
  puts "SCAN_EN [llength $nets] nets of the scan_en tree [expr {$hold ? {held from} : {free for}}] repair"
}
