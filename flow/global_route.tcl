set corners {SS FF}
source flow/libraries.tcl
source flow/stage_report.tcl
source flow/scan_enable.tcl
source flow/func_sdc.tcl
read_db $::env(FLOW_DIR)/8_cts.odb
source flow/rc.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# ROUTING CAPACITY
# M2 shares its tracks with the followpin rails and carries most pin access, so it keeps more in hand than the layers above.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-M7 0.2

# GLOBAL ROUTE
# The router takes clock nets as clocks only once the SDC names them. Run without it, this stage's hold repair put
# about 3,250 more hold buffers into release 1.3 than into release 1.1 (run record of release 2.0). On run 48's
# tree it put in 2,863, and with the SDC read here first 1,480, with setup after repair at +60.9 ps against +9.0.
# The SDC is read again below, on the parasitics of the routes.
read_functional_sdc
# Any overflow stops the stage here; the congestion report is written either way.
global_route -congestion_report_file $reports/9_congestion.rpt -congestion_iterations 100 -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
read_functional_sdc
stage_report 9_global_route_before_repair
global_route -start_incremental
hold_scan_enable 0
repair_design
hold_scan_enable 1
set_case_analysis 0 [get_ports {scan_en test_mode}]
# Setup is repaired up to the specification's release target at SS (+50 ps, Power) with 5 ps for routing: with
# the tree's skew, the routed design of run 34 read +42.8 ps on one adder path, while fewer than ten endpoints lie
# below +60 ps.
with_slvt_logic {repair_timing -setup -setup_margin 55}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 15
mend_scan_enable
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/9_congestion_repaired.rpt

# OVERFLOW
# The report lists each gcell edge that holds more routes than tracks.
set file [open $reports/9_congestion_repaired.rpt]
set text [read $file]
close $file
set overflow 0
foreach {match usage} [regexp -all -inline {congestion:(\d+)} $text] {
  incr overflow $usage
}
puts "ROUTE global overflow $overflow tracks on [regexp -all -line {^violation type} $text] gcell edges"

# ANTENNAS
# Repair only where the technology LEF has rules; ASAP7's has none.
set rules 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr rules
  }
}
if {$rules} {
  repair_antennas -ratio_margin 20
  check_placement -verbose
} else {
  puts "ANTENNA the technology LEF has no antenna rules, so no repair"
}

estimate_parasitics -global_routing
read_functional_sdc
stage_report 9_global_route

write_db $::env(FLOW_DIR)/9_global_route.odb
write_def $::env(FLOW_DIR)/9_global_route.def
