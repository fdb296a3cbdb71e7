proc report_stage {stage} {
  puts "== $stage"
  report_design_area
  puts "instances: [llength [[ord::get_db_block] getInsts]]"
  foreach corner {slow fast} {
    foreach delay {max min} {
      puts "-- $corner $delay"
      report_checks -path_delay $delay -scenes $corner -format slack_only
      if {[catch {sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $delay} tns]} { set tns "n/a" }
      puts "tns $corner $delay: $tns"
    }
    report_clock_latency -clock {clk oe_clk} -scenes $corner
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
