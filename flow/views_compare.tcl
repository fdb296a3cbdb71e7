source [file join [file dirname [info script]] views_libraries.tcl]

read_lef $::env(TECH_LEF)
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/${macro_master}.lef

# the flat block, or the block as one cell of a wrapper at the chip level
set side $::env(VIEWS_SIDE)
if {$side eq "model"} {
  read_lef $::env(VIEWS_ABSTRACT)
  read_liberty $::env(VIEWS_MODEL)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design ipe_chip
} else {
  read_verilog $::env(VIEWS_NETLIST)
  link_design ipe
  read_spef $::env(VIEWS_SPEF)
}

# The port delays count from the clock edge at the port on both sides,
# because a reference pin inside the block does not exist at the chip level.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# every output at the load of this comparison, in place of the constraints' 10 fF
set_load $::env(VIEWS_LOAD) [all_outputs]

# worst slack of each port's arcs by edge at the port and clock at the
# register; a path between two ports is listed with its input, as passing
# through
proc write_arc_slacks {file label clock_ports} {
  # the model's pin is one endpoint for the checks of every clock
  set per_end [expr {2 * [llength [all_clocks]]}]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
      continue
    }
    set found {}
    set dead 0
    foreach delay {max min} {
      foreach edge {rise fall} {
        if {$direction eq "input"} {
          set ends [find_timing_paths -${edge}_from $port -path_delay $delay -endpoint_path_count $per_end -group_path_count 1000000]
        } else {
          set ends [find_timing_paths -${edge}_to $port -path_delay $delay -endpoint_path_count $per_end -group_path_count 1000000]
        }
        foreach end $ends {
          set far [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
          set through [get_property $far is_port]
          if {$through && $direction ne "input"} {
            continue
          }
          set clock [$end [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
          # A bounded path that stops at a gate input which the case
          # analysis blocks has no clock and is no arc of the block.
          if {$clock eq "NULL" && !$through} {
            incr dead
            continue
          }
          set clock [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
          set key "[expr {$through ? "through" : "arc"}] $delay $edge $clock"
          set slack [get_property $end slack]
          if {![dict exists $found $key] || $slack < [dict get $found $key]} {
            dict set found $key $slack
          }
        }
      }
    }
    dict for {key slack} $found {
      puts $file "$label $name $direction $key $slack"
    }
    if {$dead} {
      puts "$label $name: $dead paths end at gate inputs that the case analysis blocks"
    }
  }
}

set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set arcs [open $::env(VIEWS_ARCS) w]
write_arc_slacks $arcs derated $clock_ports

# the model's own arcs, with the derates of the constraints taken off
if {$side eq "model"} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  write_arc_slacks $arcs bare $clock_ports
}
close $arcs
