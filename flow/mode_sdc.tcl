# One mode's constraints (MODE = func or shift) of one clock grade (GRADE = 1067 or 800) as the routed block sees them, for the controller top: the port budgets
# resolved to the register nearest the mean clock arrival at every corner of the views.
# The parasitics go in ahead of the SDC, as sign-off reads them, so that the clock arrivals are those of the routed tree.
set corners {SS TT FF}
source flow/libraries.tcl
set final $::env(FLOW_DIR)/final
read_db $final/fse_table_stage.odb
set ::clock_tree_built 1
source flow/rc.tcl
# ASAP7 has one set of extraction rules, so one SPEF serves every corner; with several corners loaded, each corner
# reads it for itself.
foreach corner $corners {
  read_spef -corner $corner $final/fse_table_stage.spef
}
read_sdc constraints/$::env(MODE).sdc
write_sdc $final/fse_table_stage_$::env(MODE)_$::env(GRADE).sdc
