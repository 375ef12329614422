# Clock insertion delay at the port registers, one corner per session.
#
# For every data port of the block it finds the registers that capture an input (the first register in its
# fan-out) or launch an output (the last register in its fan-in), by traversal of the timing graph, and
# reads the propagated clock arrival at their clock pins with the extracted parasitics. The figures are
# summed up by port group: seq_* (sequence link), desc_* (descriptor) and tbl_* (table stream) on core_clk,
# ring_* (register ring) on ring_clk.
#
# The arrival of a register is its clock latency, midway between the early and the late arrival of its
# active clock edge, as the SDC's port budgets count it; the early minimum and late maximum are reported
# too. The skew limit of these registers is judged by the sign-off run and not here.
#
# The session fails when a port has no register in its fan-in or fan-out (an unregistered port path), when
# a group has no register, a register of a group is on another clock, or the clock is not propagated
# through a tree (ideal clock, no buffer or inverter between the clock port and the registers, or all
# arrivals zero). Before the tree the arrivals are far from zero, as the port's driving cell drives every
# clock pin at once, so a missing tree shows as no buffer or inverter on the clock path. Ports held constant
# by case analysis (scan_en, test_mode) carry no path and are listed; the reserved input bits must be
# unconnected. Comparison with the figures published in doc/integration.rst is made by
# checks/port_clocks.py over the result files of all corners.
#
# Environment:
#   CHECK_DEF     placed or routed DEF
#   CHECK_SPEF    its SPEF, or "none" to time without parasitics
#   CHECK_CORNER  SS, FF or TT
#   CHECK_OUT     result file to write
#   CHECK_RESERVED_PORTS  optional: input bits that must stay unconnected; none by default, since from release
#                 1.4 the design reads seq_data[23:19] into LINK_STATUS and no input is reserved
#   FLOW_HOME, MEMORY_LIST as for the flow

set errors {}
proc fail {text} {
  lappend ::errors $text
  puts "ERROR $text"
}
proc finish {} {
  global errors corner
  if {[llength $errors]} {
    puts "CHECK port_clocks FAIL corner $corner: [llength $errors] errors, first: [lindex $errors 0]"
    exit 1
  }
  puts "CHECK port_clocks PASS corner $corner: every port registered, clocks propagated through a tree"
  exit 0
}

set corner ?
foreach variable {CHECK_DEF CHECK_SPEF CHECK_CORNER CHECK_OUT FLOW_HOME MEMORY_LIST} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "environment variable $variable is not set"
  }
}
if {[llength $errors]} { finish }
file delete -force $::env(CHECK_OUT)
set corner $::env(CHECK_CORNER)
if {$corner ni {SS FF TT}} {
  fail "corner $corner is none of SS, FF, TT"
  finish
}
foreach file [list $::env(CHECK_DEF) $::env(MEMORY_LIST) constraints/func.sdc flow/libraries.tcl] {
  if {![file readable $file]} { fail "cannot read $file" }
}
if {$::env(CHECK_SPEF) ne "none" && ![file readable $::env(CHECK_SPEF)]} {
  fail "cannot read $::env(CHECK_SPEF)"
}
if {[llength $errors]} { finish }

# LOAD
# The project's order: technology and cell LEFs, the memory LEFs of the memory list, the DEF, Liberty for
# the one corner, parasitics, constraints.
set start [clock seconds]
if {[catch {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  set memory_list [open $::env(MEMORY_LIST)]
  set memory_lefs 0
  foreach line [split [read $memory_list] \n] {
    if {[llength $line] == 3} {
      read_lef [lindex $line 1]
      incr memory_lefs
    } elseif {[string trim $line] ne ""} {
      error "unparsed line in $::env(MEMORY_LIST): $line"
    }
  }
  close $memory_list
  if {!$memory_lefs} { error "$::env(MEMORY_LIST) names no memory" }
  read_def $::env(CHECK_DEF)
  set corners [list $corner]
  source flow/libraries.tcl
  if {$::env(CHECK_SPEF) ne "none"} {
    read_spef $::env(CHECK_SPEF)
  }
  # The SDC counts port budgets from the mean clock arrival once the tree is built.
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
} message]} {
  fail "loading the design failed: $message"
  finish
}
# Arrivals of every pin, clock pins included, before they are read one by one.
if {[catch {with_output_to_variable worst {report_worst_slack -max}} message]} {
  fail "timing update failed: $message"
  finish
}
puts "TIMING [string trim $worst]"
puts [format "LOAD %s corner %s spef %s in %d s" $::env(CHECK_DEF) $corner $::env(CHECK_SPEF) [expr {[clock seconds] - $start}]]

# PORT GROUPS
# Clock sources and the two reset ports are no interface ports. Any other port named for an interface
# belongs to its group; a new port with such a name is measured without a change here.
set group_clock [dict create seq core_clk desc core_clk tbl core_clk ring ring_clk]
set resets {core_rst_n ring_rst_n}
# Input bits that the logic ignores must stay unconnected, and no other port may be. Release 1.4 reads the reserved
# bits seq_data[23:19] into LINK_STATUS (doc/interface.rst, Link status), so by default the list is empty.
set reserved {}
if {[info exists ::env(CHECK_RESERVED_PORTS)] && $::env(CHECK_RESERVED_PORTS) ne ""} {
  set reserved [expr {$::env(CHECK_RESERVED_PORTS) eq "none" ? {} : $::env(CHECK_RESERVED_PORTS)}]
}
set reserved_seen {}
set clock_ports {}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated: no clock tree is timed"
  }
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach clock [dict values $group_clock] {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    fail "the constraints define no clock $clock"
  }
}

# REGISTERS
# Clock pins of the edge-triggered registers, by instance.
set register_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict lappend register_clock_pins [get_full_name [$pin instance]] $pin
}
if {![dict size $register_clock_pins]} {
  fail "the design has no edge-triggered register"
  finish
}

# The clock edge that makes a register's cell launch: the edge at its clock pin of the clock-to-output arc.
set active_edges {}
proc active_edge {pin} {
  set cell [get_property [$pin instance] ref_name]
  if {[dict exists $::active_edges $cell]} { return [dict get $::active_edges $cell] }
  set edge ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set timing_edge [$edges next]
    if {[$timing_edge role] eq "Reg Clk to Q"} {
      set edge [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  dict set ::active_edges $cell $edge
  return $edge
}

# {source early late stages}: the clock port the arrival starts from, the clock latency of the active edge
# at a register clock pin, early and late, in ps, and the number of buffers and inverters between the clock
# port and the pin on the late path.
proc clock_arrival {pin} {
  set edge [active_edge $pin]
  if {$edge ni {rise fall}} {
    error "[get_full_name $pin] has no clock-to-output arc"
  }
  set vertex [lindex [$pin vertices] 0]
  set times {}
  set source {}
  set stages 0
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL" || $path eq ""} {
      error "no clock reaches [get_full_name $pin]"
    }
    set origin [$path start_path]
    if {$origin eq "NULL" || $origin eq ""} {
      error "the clock path to [get_full_name $pin] has no start"
    }
    lappend times [sta::time_sta_ui [expr {[$path arrival] - [$origin arrival]}]]
    lappend source [get_full_name [$origin pin]]
    if {$side eq "max"} {
      foreach on_path [$path pins] {
        if {[get_property $on_path direction] ne "output" || [$on_path instance] eq "NULL"} continue
        set cell [get_lib_cells -quiet -of_objects [$on_path instance]]
        if {[llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
          incr stages
        }
      }
    }
  }
  if {[lindex $source 0] ne [lindex $source 1]} {
    error "early and late clocks of [get_full_name $pin] come from [lindex $source 0] and [lindex $source 1]"
  }
  return [list [lindex $source 0] {*}$times $stages]
}

# A port whose net reaches no pin at all, through any arc.
proc no_load {port} {
  set reach [get_fanout -from $port -flat -trace_arcs all -pin_levels 1]
  expr {[llength [lsearch -all -inline -not -exact [lmap pin $reach {get_full_name $pin}] [get_full_name $port]]] == 0}
}

# Ports held constant by case analysis in functional mode carry no timing path.
proc constant_value {port} {
  sta::pin_case_logic_value [sta::get_port_pin $port]
}

set out [open $::env(CHECK_OUT) w]
puts $out "# Clock insertion at the port registers: [clock format [clock seconds] -format {%Y-%m-%d %H:%M}]"
puts $out "# design $::env(CHECK_DEF), parasitics $::env(CHECK_SPEF), corner $corner, SDC constraints/func.sdc"
puts $out "# PORT group port direction registers; REGISTER group clock_pin clock early late mid stages (ps)"
puts $out "# GROUP group clock corner count min mean max spread early_min late_max stages_min stages_max (ps)"
puts $out "CORNER $corner"

set group_registers {}
set measured 0
set ports [lsort -dictionary -index 0 [lmap port [concat [all_inputs] [all_outputs]] {list [get_full_name $port] $port}]]
if {![llength $ports]} {
  fail "the design has no port"
}
foreach entry $ports {
  set port [lindex $entry 1]
  set port_name [get_full_name $port]
  if {$port_name in $clock_ports} continue
  set direction [get_property $port direction]
  set group other
  if {[regexp {^(seq|desc|tbl|ring)_} $port_name -> prefix] && $port_name ni $resets} {
    set group $prefix
  }
  if {[constant_value $port] ne "X"} {
    if {$group ne "other"} {
      fail "interface port $port_name is held constant by case analysis"
    }
    puts $out "PORT $group $port_name $direction constant"
    puts "PORT $port_name held at [constant_value $port] by case analysis in functional mode: no timing path"
    continue
  }
  # Input: endpoints of the fan-out are register data pins. Output: startpoints of the fan-in are register
  # clock pins. Ports on the far side of a feed-through and pins of other cells are noted, not counted.
  set registers {}
  set others {}
  if {$direction eq "input"} {
    set reached [get_fanout -from $port -endpoints_only -flat]
  } elseif {$direction eq "output"} {
    set reached [get_fanin -to $port -startpoints_only -flat]
  } else {
    fail "port $port_name is $direction; only inputs and outputs are measured"
    continue
  }
  foreach pin $reached {
    set instance [$pin instance]
    if {$instance eq "NULL" || $instance eq ""} {
      lappend others [get_full_name $pin]
      continue
    }
    set instance_name [get_full_name $instance]
    if {[dict exists $register_clock_pins $instance_name]} {
      foreach clock_pin [dict get $register_clock_pins $instance_name] {
        dict set registers [get_full_name $clock_pin] $clock_pin
      }
    } else {
      lappend others [get_full_name $pin]
    }
  }
  if {![dict size $registers] && [no_load $port]} {
    if {$port_name ni $reserved} {
      fail "port $port_name is connected to nothing: no register and no path"
    }
    puts $out "PORT $group $port_name $direction reserved"
    puts "PORT $port_name is reserved and connected to nothing"
    dict set reserved_seen $port_name 1
    continue
  }
  if {$port_name in $reserved} {
    fail "port $port_name is listed as reserved but is connected"
  }
  puts $out "PORT $group $port_name $direction [dict size $registers] [lsort -unique $others]"
  if {![dict size $registers]} {
    fail "port $port_name has no register in its [expr {$direction eq "input" ? "fan-out" : "fan-in"}] (unregistered port path, reaches: [lrange [lsort -unique $others] 0 3])"
    continue
  }
  if {$group ne "other"} {
    dict for {label clock_pin} $registers {
      dict set group_registers $group $label $clock_pin
    }
  }
}

foreach port_name $reserved {
  if {![dict exists $reserved_seen $port_name]} {
    fail "reserved port $port_name was not found unconnected"
  }
}

dict for {group clock} $group_clock {
  if {![dict exists $group_registers $group]} {
    fail "group $group has no register"
    continue
  }
  set clock_source [get_full_name [lindex [[lindex [get_clocks $clock] 0] sources] 0]]
  set mids {}
  set earlies {}
  set lates {}
  set stages {}
  dict for {label clock_pin} [dict get $group_registers $group] {
    if {[catch {clock_arrival $clock_pin} arrival]} {
      fail "group $group: $arrival"
      continue
    }
    lassign $arrival source early late stage
    if {$source ne $clock_source} {
      fail "group $group register $label is clocked from $source, not $clock ($clock_source)"
      continue
    }
    set mid [expr {($early + $late) / 2.0}]
    lappend mids $mid
    lappend earlies $early
    lappend lates $late
    lappend stages $stage
    incr measured
    puts $out [format "REGISTER %s %s %s %.3f %.3f %.3f %d" $group $label $clock $early $late $mid $stage]
  }
  if {![llength $mids]} {
    fail "group $group: no register arrival measured"
    continue
  }
  set low [tcl::mathfunc::min {*}$mids]
  set high [tcl::mathfunc::max {*}$mids]
  set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
  set line [format "GROUP %s %s %s %d %.3f %.3f %.3f %.3f %.3f %.3f %d %d" $group $clock $corner [llength $mids] \
    $low $mean $high [expr {$high - $low}] [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates] \
    [tcl::mathfunc::min {*}$stages] [tcl::mathfunc::max {*}$stages]]
  puts $out $line
  puts $line
  if {[tcl::mathfunc::max {*}$stages] == 0} {
    fail "group $group: no clock tree, no buffer or inverter between $clock_source and its [llength $mids] registers"
  }
  if {[tcl::mathfunc::max {*}[lmap value [concat $earlies $lates] {expr {abs($value)}}]] == 0.0} {
    fail "group $group: no clock tree, every clock arrival is zero"
  }
}
foreach error $errors {
  puts $out "ERROR $error"
}
puts $out [expr {[llength $errors] ? "FAIL" : "PASS"}]
close $out
puts [format "MEASURED %d port register arrivals at %s in %d s" $measured $corner [expr {[clock seconds] - $start}]]
finish
