read_db $::env(LAYOUT_DIR)/ipe_final.odb
read_spef $::env(LAYOUT_DIR)/ipe_final.spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
