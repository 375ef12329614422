set corners {SS FF}
source flow/libraries.tcl
source flow/stage_report.tcl
source flow/func_sdc.tcl
read_db $::env(FLOW_DIR)/11_eco.odb
source flow/rc.tcl

set final $::env(FLOW_DIR)/final
file mkdir $final

# SCAN ENABLE POLARITY
# Every scan enable must see scan_en itself: an odd number of inverters on the way, or another driver, makes the
# flops shift in functional mode. A repair once put one inverter before 416 of them (run 18).
set block [ord::get_db_block]
set reached {}
set next [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $next]} {
  lassign [lindex $next 0] net inverted
  set next [lrange $next 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend next [list [[$inst findITerm Y] getNet] $inverted]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend next [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } else {
      dict set reached "[$inst getName]/[[$iterm getMTerm] getName]" $inverted
    }
  }
}
set wrong 0
set checked 0
set spares 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin eq "NULL"} continue
  # A spare flip-flop or clock gate has its scan enable tied low, outside the chains, until an ECO takes it.
  if {[string match spare_* [$inst getName]]} {
    set net [$pin getNet]
    if {$net eq "NULL" || ![string match spare_*_tie_net_* [$net getName]]} {
      puts "ERROR scan enable of spare [$inst getName] is not tied"
      incr wrong
    }
    incr spares
    continue
  }
  incr checked
  set key "[$inst getName]/SE"
  if {![dict exists $reached $key] || [dict get $reached $key]} {
    if {$wrong < 10} {
      puts "ERROR scan enable of [$inst getName] is not scan_en"
    }
    incr wrong
  }
}
if {$wrong} {
  error "$wrong of $checked scan enables are not driven by scan_en"
}
puts "CHECK scan enables: $checked pins driven by scan_en through buffers, $spares spare ones tied low"

# ROUTED DESIGN
# The database and DEF go out before extraction, which drops the router's patches.
write_db $final/fse_table_stage.odb
write_def $final/fse_table_stage.def
# Filler cells carry no logic, so the routed netlist leaves them out.
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $final/fse_table_stage.v

# PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF serves every corner. Each mode's SDC for the top is written with
# the views (flow/mode_sdc.tcl), with these parasitics read first.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/fse_table_stage.spef
read_spef $final/fse_table_stage.spef
read_functional_sdc held
set figures [stage_report 12_final]
# The core clock's inputs at FF, to set beside sign-off's reading of the same paths.
puts "TIMING core_clk inputs: hold at FF [core_input_hold FF $::env(FLOW_DIR)/reports/12_final_inputs_hold.rpt] ps"

# ELECTRICAL LIMITS
# The stage stops on any pin over its slew or load limit with the extracted parasitics: on run 21's layout the
# scan_en root net, held from design repair, put 31 pins over at SS and FF, and sign-off failed them.
if {[dict get $figures electrical]} {
  error "[dict get $figures electrical] pins over their slew or load limits (reports/12_final_electrical.rpt)"
}
puts "CHECK electrical: no pin over its slew or load limit"
