set corners {SS FF}
source flow/libraries.tcl
source flow/stage_report.tcl
read_db $::env(FLOW_DIR)/11_eco.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/rc.tcl

set final $::env(FLOW_DIR)/final
file mkdir $final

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
stage_report 12_final
