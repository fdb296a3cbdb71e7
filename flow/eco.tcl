source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

read_db $::env(LAYOUT_DIR)/ipe_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
set_propagated_clock [all_clocks]
tool_stage_settings
tool_extraction_rules $::env(TECH_RULES)
set start [clock seconds]

extract_parasitics -for_timing
report_stage "routed, before the ECO"

# The round runs only where an end misses setup, or hold by the floor, at
# either corner, so a clean route passes through unchanged. ECO_ROUND=1
# forces it.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "worst setup %.1f ps, worst hold %.1f ps" $setup_slack $hold_slack]
set forced [expr {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) eq "1"}]

if {$forced || $setup_slack < 0 || $hold_slack < $eco_hold_floor} {
  # edits on the routed database
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $hold_margin
  repair_design_with_scan
  detailed_placement
  global_route -end_incremental

  # new and moved cells routed, rows filled again
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $::env(LAYOUT_DIR)/ipe_eco_drc.rpt -verbose 1 {*}[tool_route_options]
  check_placement -verbose
  tool_check_wiring
  puts "eco: [expr {[clock seconds] - $start}] s"
} else {
  puts "eco: no edit needed"
}

write_db $::env(LAYOUT_DIR)/ipe_eco.odb
write_def $::env(LAYOUT_DIR)/ipe_eco.def

extract_parasitics -for_timing
report_stage "after the ECO"
puts "total: [expr {[clock seconds] - $start}] s"
