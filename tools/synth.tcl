array set option $argv

set_thread_count $option(threads)

# LIBRARIES
# Standard cells first, since the first Liberty file sets the units (ps, fF); macros last.
set library $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  read_liberty $library/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $library/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set memories [open $option(memories)]
foreach line [split [read $memories] \n] {
  if {[llength $line] == 3} {
    read_liberty [lindex $line 2]
  }
}
close $memories

# CELL CHOICE
# Weak cells crowd the pins; flops without a scan twin or with asynchronous pins would block the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
# LVT is the primary flavour: flops and ties come from it, RVT serves logic off the late paths.
set_dont_use {DFFHQN*_ASAP7_75t_R TIE*_ASAP7_75t_R}
# SLVT stays within its share of cells: only the cells named in slvt_allowed may use it.
set_dont_use [lmap cell [get_lib_cells *_ASAP7_75t_SL] {
  set name [get_name $cell]
  if {[string match $option(slvt_allowed) $name]} continue
  set name
}]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $option(top) {*}$option(sources)
read_sdc -read_dir /opt/signoff $option(sdc)

synthesize -effort high -stages $option(out)/stages
report_results
report_cell_usage > $option(out)/cells.rpt
report_design_area > $option(out)/area.rpt
report_checks -path_count 20 -format end > $option(out)/checks.rpt
report_wns > $option(out)/wns.rpt
write_netlist $option(out)/netlist.v
