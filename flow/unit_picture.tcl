source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
foreach flavor {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/${macro_master}.lef
read_def $::env(PICTURE_DEF)

# units and added cells in the eight highlight groups, whose colours are
# green, yellow, cyan, magenta, red, dark green, dark magenta and blue.
# select takes glob patterns and needs the GUI, so this script runs under
# openroad -gui with an offscreen display.
set groups {
  {u_fifo.*}
  {u_egress.*}
  {u_ranking.*}
  {u_frontier.*}
  {hold*}
  {g_lane*}
  {rebuffer* load_slew* split* wire* remap*}
  {_*}
}
if {![info exists ::env(PICTURE_PLAIN)] || $::env(PICTURE_PLAIN) ne "1"} {
  foreach patterns $groups group {0 1 2 3 4 5 6 7} {
    foreach pattern $patterns {
      select -type Inst -name $pattern -highlight $group
    }
  }
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -width $::env(PICTURE_WIDTH) \
  -display_option {Instances/Physical/* false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Blockages true} \
  $::env(PICTURE_FILE)
exit
