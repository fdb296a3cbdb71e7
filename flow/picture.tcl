source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
foreach flavor {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/${macro_master}.lef
read_def $::env(PICTURE_DEF)

save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Instances/Physical/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Blockages true} \
  $::env(PICTURE_FILE)
