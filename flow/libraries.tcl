set platform $::env(FLOW_HOME)/platforms/asap7
set memory_list [open $::env(MEMORY_LIST)]
set memories {}
foreach line [split [read $memory_list] \n] {
  if {[llength $line] == 3} {
    dict set memories [lindex $line 0] [lrange $line 1 2]
  }
}
close $memory_list

# CORNERS
# Placement times the slow corner alone; from the clock tree on, a stage sets corners to {SS FF} before this file, so that hold is repaired at the fast corner too.
# The SRAMs have one view, which serves every corner.
if {![info exists corners]} {
  set corners {SS}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {L R SL} {
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  dict for {name views} $memories {
    read_liberty {*}$scene [lindex $views 1]
  }
}

# CELL POLICY
# As in synthesis: no weak cells, no flop without a scan twin, SLVT only where named.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
set slvt_allowed [expr {[info exists ::env(SLVT_ALLOWED)] ? $::env(SLVT_ALLOWED) : ""}]
foreach cell [get_lib_cells *_ASAP7_75t_SL] {
  if {![string match $slvt_allowed [get_name $cell]]} {
    set_dont_use $cell
  }
}

# SLVT IN SETUP REPAIR
# From release 2.0 the setup repair may take SLVT logic cells where a path needs them (specification, Release 2.0,
# Levers): run 44's repair at global route aimed at +55 ps and stopped at +8.2 ps with LVT and RVT alone. Synthesis,
# design and hold repair, the clock tree, flip-flops, clock gates and ties keep the policy above, so hold buffers and
# the tree never leak like SLVT. The SLVT share stays under the timing stage's 28% check and sign-off's.
proc with_slvt_logic {body} {
  set freed {}
  foreach cell [get_lib_cells *_ASAP7_75t_SL] {
    set name [get_name $cell]
    if {[string match *x1p* $name] || [string match *xp* $name] || [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} $name]} continue
    if {[get_property $cell dont_use]} {
      unset_dont_use $cell
      lappend freed $cell
    }
  }
  puts "SLVT [llength $freed] logic cells open to setup repair"
  set code [catch {uplevel 1 $body} result]
  foreach cell $freed { set_dont_use $cell }
  if {$code} { return -code $code $result }
  return $result
}
