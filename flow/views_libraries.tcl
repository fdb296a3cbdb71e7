source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(PLATFORM_DIR)
set corner $::env(VIEWS_CORNER)

# one corner a session
# With both corners loaded, the fast model takes the slow clock-to-output,
# which would hide hold misses at the chip level.
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavor {R L SL} {
  foreach {group date} $library_dates {
    set stem $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_${date}
    read_liberty [lindex [glob $stem.lib*] 0]
  }
}
read_liberty $platform_dir/lib/NLDM/${macro_master}.lib
