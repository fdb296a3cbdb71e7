source [file join [file dirname [info script]] views_libraries.tcl]

# The constraints come without set_driving_cell, because the model would
# count the clock port's driving cell into every arc.
source [file join [file dirname [info script]] views_layout.tcl]

write_timing_model -library_name ipe_$corner $::env(VIEWS_MODEL)
