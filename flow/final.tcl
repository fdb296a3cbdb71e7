source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

read_db $::env(LAYOUT_DIR)/ipe_eco.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
set_propagated_clock [all_clocks]

# hand-off files, ahead of extraction
write_db $::env(LAYOUT_DIR)/ipe_final.odb
write_def $::env(LAYOUT_DIR)/ipe_final.def
write_verilog $::env(LAYOUT_DIR)/ipe_final.v

# final checks and reports
# an extraction for the SPEF is not handed to the timer, so the file is read back
extract_parasitics -ext_model_file $::env(TECH_RULES)
write_spef $::env(LAYOUT_DIR)/ipe_final.spef
read_spef $::env(LAYOUT_DIR)/ipe_final.spef
report_stage "final"
check_placement -verbose
tool_check_wiring
check_antennas
tool_check_drc $::env(LAYOUT_DIR)/ipe_final_drc.rpt
report_clock_skew -clock clk
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 1
