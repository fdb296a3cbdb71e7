source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(PLATFORM_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# one corner a session
# With both corners loaded, the fast model takes the slow clock-to-output,
# which would hide hold misses at the top.
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavor {R L SL} {
  foreach {group date} $library_dates {
    set stem $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_${date}
    read_liberty [lindex [glob $stem.lib*] 0]
  }
}
read_liberty $platform_dir/lib/NLDM/${macro_master}.lib

read_db $::env(LAYOUT_DIR)/ipe_final.odb

# constraints without the input drivers
# The timing model can count the clock port's driving cell into every arc,
# so the lines are dropped from a run-time copy.
set work_dir [file join $views_dir work]
file mkdir $work_dir
set source_file [open $::env(SDC_FILE)]
set lines [split [read $source_file] \n]
close $source_file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
puts "views: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out"
set sdc_copy [file join $work_dir ipe_${corner}.sdc]
set copy_file [open $sdc_copy w]
puts -nonewline $copy_file [join $kept \n]
close $copy_file

set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

if {[info exists ::env(VIEWS_ABSTRACT)] && $::env(VIEWS_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $views_dir/ipe.lef
  write_sdc $views_dir/ipe.sdc
}

read_spef $::env(LAYOUT_DIR)/ipe_final.spef
write_timing_model -library_name ipe_${corner} $views_dir/ipe_${corner}.lib

# output paths for comparison with the model
report_checks -path_delay max -to [get_ports {out_valid out_data[*]}] -digits 1
report_checks -path_delay min -to [get_ports {out_valid out_data[*]}] -digits 1
