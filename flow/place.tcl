source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] tool_defaults.tcl]

read_db $::env(LAYOUT_DIR)/ipe_floorplan.odb
source [file join [file dirname [info script]] timing.tcl]
set_routing_layers -signal $signal_layers
set start [clock seconds]

# padding
# place_padding pairs a pattern of instance names with the empty sites kept
# on each side of those cells
foreach {pattern sites} $place_padding {
  set padded [get_cells -quiet $pattern]
  set_placement_padding -instances $padded -left $sites -right $sites
  puts "placement padding: [llength $padded] cells of $pattern, $sites sites a side"
}

puts "placement seed: [expr {$place_seed eq "" ? "the placer's own" : $place_seed}]"
global_placement -timing_driven -density $place_density {*}[tool_placement_options $place_seed]
puts "global placement: [expr {[clock seconds] - $start}] s"

source [file join [file dirname [info script]] scan_stitch.tcl]

# scan_en is released from its case analysis for the repair, which would
# otherwise leave it driving every scan flop without a buffer tree
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
puts "repair: [expr {[clock seconds] - $start}] s"

detailed_placement
global_connect
check_placement -verbose

# every supply pin must reach the grid
check_power_grid -net VDD
check_power_grid -net VSS
puts "placement: [expr {[clock seconds] - $start}] s"

write_db $::env(LAYOUT_DIR)/ipe_place.odb
write_def $::env(LAYOUT_DIR)/ipe_place.def
write_verilog $::env(LAYOUT_DIR)/ipe_place.v

# report at the slow corner, with the derates of the constraints
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# routability estimate; the routes are not kept
global_route -allow_congestion -verbose -congestion_report_file $::env(LAYOUT_DIR)/ipe_place_congestion.rpt
puts "total: [expr {[clock seconds] - $start}] s"
