source [file join [file dirname [info script]] corners.tcl]

# port budgets resolve to the register nearest the mean clock arrival at
# both corners
source [file join [file dirname [info script]] views_layout.tcl]

write_sdc $::env(VIEWS_SDC)
