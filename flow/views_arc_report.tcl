source [file join [file dirname [info script]] views_libraries.tcl]
source [file join [file dirname [info script]] views_layout.tcl]

set port $::env(VIEWS_REPORT_PORT)
set load $::env(VIEWS_LOAD)
set report_dir $::env(VIEWS_REPORT_DIR)
file mkdir $report_dir

proc write_paths {name} {
  sta::redirect_file_begin [file join $::report_dir $name.txt]
  foreach delay {max min} {
    report_checks -to [get_ports $::port] -path_delay $delay -format full_clock_expanded \
      -fields {slew cap input_pins nets fanout} -digits 2
  }
  sta::redirect_file_end
}

# the chip-level flat timing of the models' comparison
set_load $load [all_outputs]
write_paths flat_derated

# the same without derates, as the table writer times
set_timing_derate -early 1.0
set_timing_derate -late 1.0
write_paths flat_bare

# the table writer's setting of one step: the port at the load, and other
# outputs at the loads that the step gave them (port=load pairs)
foreach pair $::env(VIEWS_REPORT_LOADS) {
  lassign [split $pair =] other other_load
  set_load $other_load [get_ports $other]
}
write_paths writer_step
