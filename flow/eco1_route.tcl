source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
source [file join [file dirname [info script]] eco1_procs.tcl]

read_db $::env(ECO1_DIR)/ipe_eco1_place.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
set_propagated_clock [all_clocks]
tool_stage_settings
tool_extraction_rules $::env(TECH_RULES)
set block [ord::get_db_block]
set start [clock seconds]

read_snapshot $::env(ECO1_DIR)/ipe_released.txt

# global route of the changed nets
set_routing_layers -signal $signal_layers -clock [string map {: -} $clock_trunk_layers]
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
set nets [changed_nets]
global_route -start_incremental
foreach name $nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
lassign [grid_overflow] over excess full places
puts "global route: [llength $nets] changed nets; $over gcell edges over capacity by $excess tracks, $full full"
if {$over > 0} {
  puts "global route: over capacity at [join [lrange $places 0 19] {, }]"
}
if {$over > $overflow_limit} {
  error "global route: $over gcell edges over capacity, more than $overflow_limit"
}
puts "global route: [expr {[clock seconds] - $start}] s"

# fill, as in the released route, ahead of the router
filler_placement $fill_cells
global_connect

if {[check_antennas] > 0} {
  repair_antennas -jumper_only
}

# detailed route
detailed_route -output_drc $::env(ECO1_DIR)/ipe_eco1_route_drc.rpt -verbose 1 {*}[tool_route_options]
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations, [expr {[clock seconds] - $start}] s"
check_placement -verbose
tool_check_wiring

# the timing rounds read the routed database under the released names
puts "released cells held: [hold_released_cells 1]"
write_db $::env(ECO1_DIR)/ipe_route.odb
write_def $::env(ECO1_DIR)/ipe_route.def

set changes [cell_changes]
puts [format "routed: %d cells added, %d removed, %d resized, %d moved; %d nets rerouted" \
  [llength [dict get $changes added]] [llength [dict get $changes removed]] \
  [llength [dict get $changes resized]] [llength [dict get $changes moved]] [rerouted_nets]]

extract_parasitics -for_timing
report_stage "ECO routed"
report_changed_paths $::env(ECO1_DIR)/ipe_eco1_paths_routed.txt
puts "total: [expr {[clock seconds] - $start}] s"

if {$violations > 0} {
  file delete $::env(ECO1_DIR)/ipe_route.def
  puts "detailed route: $violations violations left, listed in $::env(ECO1_DIR)/ipe_eco1_route_drc.rpt"
  exit 1
}
