source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] tool_defaults.tcl]

set platform_dir $::env(PLATFORM_DIR)
set threshold_flavors {R L SL}

read_lef $::env(TECH_LEF)
foreach flavor $threshold_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/${macro_master}.lef

# slow and fast corners
# the macro has a typical view only, which serves both
define_corners slow fast
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach {corner process} {slow SS fast FF} {
  foreach flavor $threshold_flavors {
    foreach {group date} $library_dates {
      set stem $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_${date}
      read_liberty -corner $corner [lindex [glob $stem.lib*] 0]
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/${macro_master}.lib
}
