read_db $::env(VIEWS_FINAL).odb
read_spef $::env(VIEWS_FINAL).spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
