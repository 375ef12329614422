# Setup slack of every endpoint at SS in the functional mode, by unit and by path class, with the worst paths and
# the core clock's insertion spread at the registers. Reads a stage's database (ENDPOINT_STAGE, default 8_cts) with
# placement parasitics, or with the extracted ones named by ENDPOINT_SPEF. Writes to ENDPOINT_OUT:
#   endpoints.csv   one row an endpoint: slack_ps, class, start unit, end unit, startpoint, endpoint
#   classes.txt     count, failing, under the 40 ps target and worst slack of each class, and of each unit pair
#   worst.rpt       the 20 worst paths, in full
#   insertion.txt   core_clk insertion at the registers: least, mean and largest, and the ten earliest and latest
# Path classes: port_to_port (a through path), from_port, to_port, from_macro, to_macro, gate_enable (into a clock
# gate's enable), between_units and inside_unit (register to register). A unit is the register's instance path less
# its last name.
set corners {SS}
source flow/libraries.tcl
source flow/func_sdc.tcl
set stage [expr {[info exists ::env(ENDPOINT_STAGE)] ? $::env(ENDPOINT_STAGE) : "8_cts"}]
set out $::env(ENDPOINT_OUT)
file mkdir $out
read_db $::env(FLOW_DIR)/$stage.odb
source flow/rc.tcl
if {[info exists ::env(ENDPOINT_SPEF)] && $::env(ENDPOINT_SPEF) ne ""} {
  read_spef $::env(ENDPOINT_SPEF)
} else {
  estimate_parasitics -placement
}
read_functional_sdc held

proc unit_of {pin} {
  if {[$pin is_top_level_port]} { return "(port)" }
  set name [get_full_name [$pin instance]]
  set parts [split $name .]
  if {[llength $parts] < 2} { return "(top)" }
  return [join [lrange $parts 0 end-1] .]
}

proc path_class {start end} {
  set start_port [$start is_top_level_port]
  set end_port [$end is_top_level_port]
  if {$start_port && $end_port} { return port_to_port }
  if {$start_port} { return from_port }
  if {$end_port} { return to_port }
  if {[get_property [$start instance] is_macro]} { return from_macro }
  if {[get_property [$end instance] is_macro]} { return to_macro }
  if {[string match ICG* [get_property [get_property [$end instance] liberty_cell] name]]} { return gate_enable }
  if {[unit_of $start] eq [unit_of $end]} { return inside_unit }
  return between_units
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set csv [open $out/endpoints.csv w]
puts $csv "slack_ps,class,start_unit,end_unit,startpoint,endpoint"
set stats {}
set pairs {}
set count 0
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack eq "INF" || $slack > 1e20} continue
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set class [path_class $start $end]
  set from [unit_of $start]
  set to [unit_of $end]
  puts $csv [format "%.1f,%s,%s,%s,%s,%s" $slack $class $from $to [get_full_name $start] [get_full_name $end]]
  incr count
  foreach {table key} [list stats $class pairs "$class $from -> $to"] {
    upvar 0 $table dict_name
    if {![dict exists $dict_name $key]} { dict set dict_name $key [list 0 0 0 1e30] }
    lassign [dict get $dict_name $key] n failing under worst
    incr n
    if {$slack < 0} { incr failing }
    if {$slack < 40} { incr under }
    dict set dict_name $key [list $n $failing $under [expr {min($worst, $slack)}]]
  }
}
close $csv
if {$count == 0} { error "no constrained endpoint was found on $stage" }

set file [open $out/classes.txt w]
puts $file "# setup at SS, func mode, stage $stage, period [get_property [get_clocks core_clk] period] ps: endpoints $count"
puts $file [format "%-14s %8s %8s %8s %10s" class endpoints failing under40 worst_ps]
foreach key [lsort [dict keys $stats]] {
  lassign [dict get $stats $key] n failing under worst
  puts $file [format "%-14s %8d %8d %8d %10.1f" $key $n $failing $under $worst]
}
puts $file ""
puts $file "# by class and unit pair, worst first"
set rows {}
dict for {key value} $pairs { lappend rows [list $key {*}$value] }
foreach row [lsort -real -index 4 $rows] {
  lassign $row key n failing under worst
  puts $file [format "%10.1f %7d %7d %7d  %s" $worst $n $failing $under $key]
}
close $file

# The 20 worst endpoints over every path group, each path in full.
set rows {}
set file [open $out/endpoints.csv r]
gets $file
while {[gets $file line] >= 0} { lappend rows [split $line ,] }
close $file
set report [open $out/worst.rpt w]
close $report
foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
  set endpoint [lindex $row 5]
  set pins [get_pins -quiet $endpoint]
  if {![llength $pins]} { set pins [get_ports $endpoint] }
  report_checks -path_delay max -to $pins -fields {slew cap fanout} -digits 1 >> $out/worst.rpt
}

# CLOCK INSERTION
set ::clock_tree_built 1
set found [::clock_arrival::sinks core_clk]
set file [open $out/insertion.txt w]
dict for {corner pins} $found {
  set rows {}
  set block [ord::get_db_block]
  set macros {}
  dict for {pin time} $pins {
    # SRAM clock pins hang on the register tree after the build (flow/cts.tcl); they are listed apart.
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
      lappend macros [list $pin $time]
    } else {
      lappend rows [list $pin $time]
    }
  }
  set rows [lsort -real -index 1 $rows]
  set times [lmap row $rows { lindex $row 1 }]
  puts $file [format "core_clk %s registers %d insertion least %.1f mean %.1f largest %.1f ps" $corner [llength $rows] \
    [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
  foreach row [lrange $rows 0 9] { puts $file [format "  early %7.1f %s" [lindex $row 1] [get_full_name [lindex $row 0]]] }
  foreach row [lrange $rows end-9 end] { puts $file [format "  late  %7.1f %s" [lindex $row 1] [get_full_name [lindex $row 0]]] }
  foreach row [lsort -real -index 1 $macros] { puts $file [format "  macro %7.1f %s" [lindex $row 1] [get_full_name [lindex $row 0]]] }
}
close $file
puts "ENDPOINTS $stage endpoints $count"

# THE SEQUENCE LINK'S CLOSING FLAGS
# The paths from seq_data[18:17] through take_close into the splitter's registers and to seq_ready (specification,
# Release 2.0, RTL changes), which a register's worst path from another start may hide in endpoints.csv.
set file [open $out/link.txt w]
foreach flag {seq_data[17] seq_data[18]} {
  foreach {label to} [list splitter [get_pins -quiet u_splitter.*/D] seq_ready [get_ports seq_ready]] {
    set paths [find_timing_paths -path_delay max -from [get_ports $flag] -to $to -group_path_count 1]
    if {![llength $paths]} { error "no path from $flag to the $label" }
    set path [lindex $paths 0]
    puts $file [format "%s to %s: slack %.1f ps at %s" $flag $label [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
close $file
report_checks -path_delay max -from [get_ports {seq_data[17] seq_data[18]}] -to [get_pins -quiet u_splitter.*/D] -fields {slew cap fanout} -digits 1 > $out/link.rpt
