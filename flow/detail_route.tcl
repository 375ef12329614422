set corners {SS FF}
source flow/libraries.tcl
source flow/stage_report.tcl
source flow/func_sdc.tcl
read_db $::env(FLOW_DIR)/9_global_route.odb
source flow/rc.tcl

set reports $::env(FLOW_DIR)/reports

# DETAILED ROUTE
# Signals stay on M2 to M7, as the global routes; M1 serves only the cells' pins.
detailed_route -output_drc $reports/10_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set file [open $reports/10_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
puts "ROUTE $markers router markers left"

# FILL
# Plain filler cells of each threshold flavour in every gap, so that the rows and wells run through; no decap, which can break spacing to the routed wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/10_route.spef
read_spef $::env(FLOW_DIR)/10_route.spef
read_functional_sdc
stage_report 10_route

write_db $::env(FLOW_DIR)/10_route.odb
write_def $::env(FLOW_DIR)/10_route.def
