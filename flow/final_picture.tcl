source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
foreach flavor {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/${macro_master}.lef
read_def $::env(PICTURE_DEF)

# clock nets over the M6 and M7 grid, without signal wires, rails and M5 straps
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/V1 false} \
  -display_option {Layers/V2 false} \
  -display_option {Layers/M5 false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock true} \
  -display_option {Nets/Power true} \
  -display_option {Nets/Ground true} \
  $::env(PICTURE_FILE)
