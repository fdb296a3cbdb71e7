source [file join [file dirname [info script]] views_libraries.tcl]

# The constraints come without set_driving_cell, because the model would
# count the clock port's driving cell into every arc.
source [file join [file dirname [info script]] views_layout.tcl]

write_timing_model -library_name ipe_$corner $::env(VIEWS_MODEL)

# A reset port's bound counts from the port to each register without the
# capture latency, which the model's setup arcs take off. Its setup tables
# are written again from flat timing, as the worst delay to a register of
# the related clock plus that register's setup or recovery time.
source [file join [file dirname [info script]] views_reset_arcs.tcl]

# The writer takes no load points, and the delay of the long scan output
# nets is concave in the load between them, so interpolation at the chip's
# 10 fF read up to 0.78 ps low. The output tables are written again from
# flat timing at the external loads of the settings (views_output_loads,
# fF) and at the writer's own points.
set output_loads $views_output_loads
source [file join [file dirname [info script]] views_output_arcs.tcl]
