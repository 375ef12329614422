# The functional SDC, read on the parasitics that the stage has loaded.
# Its port budgets count from the register whose clock arrival lies nearest the mean of the tree (at_mean_arrival),
# and that register is chosen when the SDC is read. Read on a tree whose wires had no parasitics yet, the choice
# differed from sign-off's, which reads its extraction first: at FF the flow's register arrived 9.2 ps later, and
# the flow read the scan inputs' hold 13 ps better than sign-off (run 27 in runs/). So each stage from the clock tree
# on reads the SDC again after each change of its parasitics. Mode ports are left free unless told otherwise.
proc read_functional_sdc {{mode_ports free}} {
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  if {$mode_ports eq "free"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
}

# Worst hold at one corner over the paths from the core clock's inputs, with the path kept in a report.
proc core_input_hold {corner report} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[regexp {^(seq_valid|seq_data|desc_ready|tbl_ready)} $name] ||
        ([regexp {^scan_in\[(\d+)\]$} $name -> bit] && $bit < 15)} {
      lappend inputs $port
    }
  }
  report_checks -from $inputs -path_delay min -corner $corner -format full_clock_expanded -digits 2 > $report
  set worst 1e30
  foreach path [find_timing_paths -from $inputs -path_delay min -corner $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return [format %.1f $worst]
}
