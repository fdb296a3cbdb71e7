source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] eco1_procs.tcl]

read_db $::env(ECO1_DIR)/ipe_eco.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# changes against the released layout
# Released cells may change size but never place, so a moved one stops the
# stage before any hand-off file is written.
read_snapshot $::env(ECO1_DIR)/ipe_released.txt
set changes [cell_changes]
foreach kind {added removed resized moved} {
  set handle [open $::env(ECO1_DIR)/ipe_eco1_$kind.txt w]
  puts -nonewline $handle [join [dict get $changes $kind] "\n"]
  close $handle
}
hold_released_cells 0
set moved [dict get $changes moved]
if {[llength $moved]} {
  foreach name [lrange $moved 0 19] {
    lassign [dict get $::released_cells $name] master x y orient
    set inst [$block findInst $name]
    puts "moved: $name $master ($x $y $orient) to [[$inst getMaster] getName] ([join [$inst getLocation]] [$inst getOrient])"
  }
  error "[llength $moved] released cells moved"
}
set figures [format "cells added %d, removed %d, resized %d, moved %d; nets rerouted %d" \
  [llength [dict get $changes added]] [llength [dict get $changes removed]] \
  [llength [dict get $changes resized]] [llength $moved] [rerouted_nets]]
puts "eco: $figures"

# hand-off files, ahead of extraction
write_db $::env(ECO1_DIR)/ipe_eco1_final.odb
write_def $::env(ECO1_DIR)/ipe_eco1_final.def
write_verilog $::env(ECO1_DIR)/ipe_eco1_final.v

# final checks and reports
# an extraction for the SPEF is not handed to the timer, so the file is read back
extract_parasitics -ext_model_file $::env(TECH_RULES)
write_spef $::env(ECO1_DIR)/ipe_eco1_final.spef
read_spef $::env(ECO1_DIR)/ipe_eco1_final.spef
report_stage "ECO final"
report_changed_paths $::env(ECO1_DIR)/ipe_eco1_paths_after.txt
set slacks {}
foreach corner {slow fast} {
  foreach delay {max min} {
    lappend slacks [format "%s %s %.1f ps" $corner [dict get {max setup min hold} $delay] [worst_slack -$delay -scene $corner]]
  }
}
puts "eco: worst slack [join $slacks {, }]"
check_placement -verbose
tool_check_wiring
check_antennas
tool_check_drc $::env(ECO1_DIR)/ipe_eco1_final_drc.rpt
report_clock_skew -clock clk
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 1
