source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] route_margin.tcl]

read_db $::env(LAYOUT_DIR)/ipe_cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
set_propagated_clock [all_clocks]
tool_stage_settings
tool_extraction_rules $::env(TECH_RULES)
set start [clock seconds]

# global route
set_routing_layers -signal $signal_layers -clock [string map {: -} $clock_route_layers]
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
# Detailed routing starts only from a global route without overflow, unless
# ROUTE_OVERFLOW=allow is given for a first pass that must reach the end.
set congestion_report $::env(LAYOUT_DIR)/ipe_route_congestion.rpt
set segment_file $::env(LAYOUT_DIR)/ipe_route_segments.txt
file delete $congestion_report
global_route -verbose -congestion_report_file $congestion_report
route_check "global route" $segment_file $congestion_report
estimate_parasitics -global_routing
report_stage "global route"
puts "global route: [expr {[clock seconds] - $start}] s"

# repair on global routes
file delete $congestion_report
global_route -start_incremental
repair_design_with_scan
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
route_check "global route, repaired" $segment_file $congestion_report
estimate_parasitics -global_routing
report_stage "global route, repaired"
puts "repair: [expr {[clock seconds] - $start}] s"

# a placement draw is judged at its global route, so GLOBAL_ROUTE_ONLY=1 ends here
if {[info exists ::env(GLOBAL_ROUTE_ONLY)] && $::env(GLOBAL_ROUTE_ONLY) eq "1"} {
  exit
}

# fill
# Every row is filled ahead of detailed routing, so the router sees the decap
# cells, whose M1 shapes could break spacing to wires drawn before them. Large
# cells come first to keep the instance count down.
filler_placement $fill_cells
global_connect

# antennas
# ASAP7 gives no antenna rules, so this is expected to find nothing
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
}

# detailed route
detailed_route -output_drc $::env(LAYOUT_DIR)/ipe_route_drc.rpt -verbose 1 {*}[tool_route_options]
puts "detailed route: [expr {[clock seconds] - $start}] s"

check_placement -verbose
tool_check_wiring

# the database and DEF are written ahead of extraction, which drops the router's patches
write_db $::env(LAYOUT_DIR)/ipe_route.odb
write_def $::env(LAYOUT_DIR)/ipe_route.def

extract_parasitics -for_timing
report_stage "detailed route"
tool_check_drc $::env(LAYOUT_DIR)/ipe_route_drc.rpt
check_antennas
puts "total: [expr {[clock seconds] - $start}] s"
