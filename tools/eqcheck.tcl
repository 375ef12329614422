lassign $argv top sources netlist memories stages folder wall threads

# FOLDERS
# The checker takes no path through a link and no input in its working folder.
set folder [file normalize [file join [pwd] $folder]]
set folder [file dirname [file normalize $folder/x]]
file delete -force $folder
file mkdir $folder/in

# LIBRARIES
set library $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {L R SL} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib} {
    lappend libraries $library/asap7sc7p5t_[subst $group]
  }
}
set list [open $memories]
foreach line [split [read $list] \n] {
  if {[llength $line] == 3} {
    lappend libraries [file normalize [lindex $line 2]]
  }
}
close $list

# REFERENCE
# Scan is not in the RTL, so the chains' outputs leave both sides and scan_en is held low.
set command [list gatesyn ref --top $top -o $folder/in/reference.v --findings $folder/findings.txt --remove-port scan_out]
foreach file $libraries {
  lappend command --lib $file
}
exec {*}$command {*}$sources >@ stdout 2>@ stderr

# NETLIST WITHOUT SCAN OUTPUTS
set file [open $netlist]
set text [read $file]
close $file
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
if {![regsub {\mscan_out\s*,\s*} $header {} header]} {
  regsub {,\s*scan_out\M} $header {} header
}
set text $header[string range $text [expr {$header_end + 1}] end]
regsub {output\s+\[15:0\]\s+scan_out\s*;} $text {wire [15:0] scan_out;} text
set file [open $folder/in/netlist.v w]
puts -nonewline $file $text
close $file

# JOB
set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: $top"
puts $job "verilog_design2_top: $top"
puts $job "liberty_files: \[[join [lmap file $libraries {string cat ' $file '}] {, }]\]"
puts $job "mode: replace"
# The reference holds no x: the symbol selects read padded vectors, so golden_x keeps its strict default.
puts $job "coarse_cells: true"
puts $job "clock: \[core_clk, ring_clk\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
# Data registers have no reset, so the proof starts from the reset of both domains, held for four ticks
# to pass the two-flop reset synchronizers, and lets those registers take any value after it.
puts $job "reset: {core_rst_n: 0, ring_rst_n: 0}"
puts $job "reset_cycles: 4"
puts $job "unset_registers: chosen_after_reset"
puts $job "hints: \['[file normalize $stages]'\]"
puts $job "budget_wall_s: $wall"
puts $job "threads: $threads"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

cd $folder
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
if {$status} {
  puts "equivalence not proved: $message"
  exit 1
}
puts "equivalence proved"
