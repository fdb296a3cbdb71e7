source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(PLATFORM_DIR)
set threshold_flavors {R L SL}

read_lef $::env(TECH_LEF)
foreach flavor $threshold_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/${macro_master}.lef

# slow corner, with the macro's typical view as its only view
foreach flavor $threshold_flavors {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*]
  }
}
read_liberty $platform_dir/lib/NLDM/${macro_master}.lib
