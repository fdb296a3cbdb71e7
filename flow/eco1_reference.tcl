source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco1_procs.tcl]

read_db $::env(ECO1_RELEASED_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
set_propagated_clock [all_clocks]
tool_stage_settings
tool_extraction_rules $::env(TECH_RULES)

write_snapshot $::env(ECO1_DIR)/ipe_released.txt

# slack of the changed select's ends before the change
extract_parasitics -for_timing
report_changed_paths $::env(ECO1_DIR)/ipe_eco1_paths_before.txt
