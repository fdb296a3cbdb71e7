proc report_stage {stage} {
  puts "== $stage"
  report_design_area
  puts "instances: [llength [[ord::get_db_block] getInsts]]"
  foreach corner {slow fast} {
    foreach delay {max min} {
      puts "-- $corner $delay"
      report_checks -path_delay $delay -scenes $corner -format slack_only
      set tns [tool_tns $corner $delay]
      puts [format "tns %s %s: %.1f ps" $corner $delay [expr {$tns * 1e12}]]
    }
    report_clock_latency -clock {clk oe_clk} -scenes $corner
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# The scan enable and test mode trees are constant under the functional case
# analysis, so their slew is not timed and repair would leave them alone.
# Sign-off checks their slew, so the case analysis is lifted for the repair.
proc repair_design_with_scan {} {
  global slew_margin
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
