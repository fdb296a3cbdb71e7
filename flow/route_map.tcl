source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] route_margin.tcl]

read_db $::env(LAYOUT_DIR)/ipe_cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
set_propagated_clock [all_clocks]
tool_stage_settings
tool_extraction_rules $::env(TECH_RULES)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set map_dir $::env(MAP_DIR)
file mkdir $map_dir
set band_height 12.0
set window 2

# cell classes
# Hold buffers are matched by name, as the tree stage's and the route
# stage's hold repair name them. A broadcast tree is a net of the frontier
# or of the top level that reaches two lanes or more through buffers and
# inverters; its driver and its buffers are classed apart from the rest.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_lane\[(\d+)\]} $name]} {
    return lanes
  }
  if {[regexp {^(u_ranking|u_egress|u_fifo|u_frontier)\.} $name -> unit]} {
    return [string range $unit 2 end]
  }
  if {[regexp {^_\d+_$} $name]} {
    return top
  }
  return other
}

proc repair_name {name} {
  return [regexp {^(rebuffer|load_slew|split|wire|max_|port_buffer)} $name]
}

proc passes_through {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[repair_name $name]} {
    return 1
  }
  return [expr {[unit_of $name] eq "top" && [regexp {^(BUF|INV)} $master]}]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc find_broadcasts {} {
  global block broadcast_tree broadcast_driver broadcast_nets
  array unset broadcast_tree
  array unset broadcast_driver
  set broadcast_nets 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set unit [unit_of $name]
    if {$unit ne "frontier" && $unit ne "top"} {
      continue
    }
    if {[passes_through $inst]} {
      continue
    }
    foreach net [output_nets $inst] {
      set lanes {}
      set tree {}
      set pending [list $net]
      set seen {}
      while {[llength $pending] > 0 && [llength $seen] < 200} {
        set pending [lassign $pending current]
        lappend seen $current
        foreach iterm [$current getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set load [$iterm getInst]
          set load_name [string map {\\ {}} [$load getName]]
          if {[regexp {^g_lane\[(\d+)\]} $load_name -> lane]} {
            if {$lane ni $lanes} {
              lappend lanes $lane
            }
          } elseif {[passes_through $load]} {
            lappend tree $load
            lappend pending {*}[output_nets $load]
          }
        }
      }
      if {[llength $lanes] >= 2} {
        incr broadcast_nets
        set broadcast_driver($name) $unit
        foreach buffer $tree {
          set broadcast_tree([$buffer getName]) 1
        }
      }
    }
  }
}

# the units at either end of a net, through buffers, inverters and hold
# buffers, with the top level's other logic as a unit of its own
proc end_unit {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[string match {u_frontier.g_store*} $name]} {
    return store
  }
  if {[regexp {^(clkbuf|clock_memory)} $name]} {
    return clock
  }
  return [unit_of $name]
}

proc net_source {net} {
  for {set step 0} {$step < 50} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] > 0 ? "port" : "none"}]
    }
    if {![passes_through $driver] && ![string match hold* [$driver getName]]} {
      return [end_unit $driver]
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return none
    }
    set net $next
  }
  return none
}

proc net_sinks {net} {
  set units {}
  set pending [list $net]
  set seen 0
  while {[llength $pending] > 0 && $seen < 200} {
    set pending [lassign $pending current]
    incr seen
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[passes_through $load] || [string match hold* [$load getName]]} {
        lappend pending {*}[output_nets $load]
      } elseif {[end_unit $load] ni $units} {
        lappend units [end_unit $load]
      }
    }
    if {[llength [$current getBTerms]] > 0 && "port" ni $units} {
      lappend units port
    }
  }
  return [join [lsort $units] ,]
}

proc cell_class {inst} {
  global broadcast_tree broadcast_driver
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|DECAP|FILLER)} $master_name]} {
    return ""
  }
  if {[regexp {^(clkbuf|clock_memory)} $name] || [string match ICG* $master_name]} {
    return clock
  }
  if {[string match hold* $name]} {
    return hold
  }
  if {[info exists broadcast_tree($name)]} {
    return "broadcast buffer"
  }
  if {[info exists broadcast_driver($name)]} {
    return "broadcast driver, $broadcast_driver($name)"
  }
  if {[repair_name $name]} {
    return "repair buffer"
  }
  if {[string match remap* $name]} {
    return "timing remap"
  }
  if {[string match {u_frontier.g_store*} $name]} {
    return "hop-one store"
  }
  return "logic, [unit_of $name]"
}

proc cell_area {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc print_table {title counts areas} {
  puts "$title"
  puts [format "  %-28s %7s %9s" class cells area_um2]
  set total_cells 0
  set total_area 0.0
  foreach class [lsort [dict keys $counts]] {
    puts [format "  %-28s %7d %9.1f" $class [dict get $counts $class] [dict get $areas $class]]
    incr total_cells [dict get $counts $class]
    set total_area [expr {$total_area + [dict get $areas $class]}]
  }
  puts [format "  %-28s %7d %9.1f" total $total_cells $total_area]
}

# cells of each gcell, by the gcell that holds their centre
proc index_cells {} {
  global block grid starts_x starts_y cells_at class_of
  array unset cells_at
  array unset class_of
  foreach inst [$block getInsts] {
    set class [cell_class $inst]
    if {$class eq ""} {
      continue
    }
    set box [$inst getBBox]
    set column [expr {[gcell_index $starts_x [expr {([$box xMin] + [$box xMax]) / 2}]] - 1}]
    set row [expr {[gcell_index $starts_y [expr {([$box yMin] + [$box yMax]) / 2}]] - 1}]
    lappend cells_at($column,$row) $inst
    set class_of([$inst getName]) $class
  }
}

# the map of a global route: every gcell edge's tracks, the router's usage
# (blockages and reserve included) and the wires on it
proc write_map {stage segment_file map_file} {
  global block tech grid starts_x starts_y dbu macro_boxes
  lassign [global_route_wires $stage $segment_file] wires totals
  set handle [open $map_file w]
  set die [$block getDieArea]
  puts $handle "dbu $dbu"
  puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  puts $handle "grid_x $starts_x"
  puts $handle "grid_y $starts_y"
  foreach box $macro_boxes {
    puts $handle "macro $box"
  }
  set over {}
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] < 2} {
      continue
    }
    set layer_name [$layer getName]
    set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "H" : "V"}]
    for {set column 0} {$column < [llength $starts_x]} {incr column} {
      for {set row 0} {$row < [llength $starts_y]} {incr row} {
        set capacity [expr {int([$grid getCapacity $layer $column $row])}]
        set usage [expr {int([$grid getUsage $layer $column $row])}]
        set count [expr {[dict exists $wires "$layer_name $column $row"] ? [dict get $wires "$layer_name $column $row"] : 0}]
        if {$capacity == 0 && $usage == 0} {
          continue
        }
        puts $handle "edge $layer_name $direction $column $row $capacity $usage $count"
        if {$count > 0 && $usage > $capacity} {
          lappend over [list $layer_name $direction $column $row $capacity $usage $count]
        }
      }
    }
  }
  close $handle
  return $over
}

# cells under the edges over capacity: those in the edge's two gcells, and
# those within a few gcells around them
proc count_under {stage over} {
  global cells_at class_of window starts_x starts_y dbu
  set near_counts [dict create]
  set near_areas [dict create]
  set edge_counts [dict create]
  set edge_areas [dict create]
  set by_layer [dict create]
  foreach edge $over {
    lassign $edge layer direction column row
    dict incr by_layer $layer
    set far_column [expr {$direction eq "H" ? $column + 1 : $column}]
    set far_row [expr {$direction eq "H" ? $row : $row + 1}]
    for {set near_column [expr {$column - $window}]} {$near_column <= $far_column + $window} {incr near_column} {
      for {set near_row [expr {$row - $window}]} {$near_row <= $far_row + $window} {incr near_row} {
        if {![info exists cells_at($near_column,$near_row)]} {
          continue
        }
        set on_edge [expr {$near_column >= $column && $near_column <= $far_column && $near_row >= $row && $near_row <= $far_row}]
        foreach inst $cells_at($near_column,$near_row) {
          set class $class_of([$inst getName])
          set area [cell_area $inst]
          dict incr near_counts $class
          dict set near_areas $class [expr {([dict exists $near_areas $class] ? [dict get $near_areas $class] : 0.0) + $area}]
          if {$on_edge} {
            dict incr edge_counts $class
            dict set edge_areas $class [expr {([dict exists $edge_areas $class] ? [dict get $edge_areas $class] : 0.0) + $area}]
          }
        }
      }
    }
  }
  puts "$stage: [llength $over] gcell edges over capacity with wires, by layer: [join [lmap layer [lsort [dict keys $by_layer]] {list $layer [dict get $by_layer $layer]}] {, }]"
  foreach edge $over {
    lassign $edge layer direction column row capacity usage count
    puts [format "$stage: over %s at %.2f %.2f um, %d tracks, usage %d, %d wires" $layer \
      [expr {double([lindex $starts_x $column]) / $dbu}] [expr {double([lindex $starts_y $row]) / $dbu}] $capacity $usage $count]
  }
  print_table "$stage: cells in the gcells of the edges over capacity" $edge_counts $edge_areas
  print_table "$stage: cells within $window gcells of the edges over capacity" $near_counts $near_areas
}

# nets on the edges over capacity, from the router's report, by the class
# of their driver
proc count_nets {stage report} {
  global block class_of
  if {![file exists $report]} {
    puts "$stage: no congestion report"
    return
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set counts [dict create]
  set unique [dict create]
  set routes [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "$stage: net $name of $report is not in the design"
      }
      set class "undriven"
      if {[$net getSigType] eq "CLOCK"} {
        set class "clock"
      } else {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
            set class [expr {[info exists class_of($driver)] ? $class_of($driver) : "macro"}]
          }
        }
        if {$class eq "undriven" && [llength [$net getBTerms]] > 0} {
          set class "port"
        }
      }
      dict incr counts $class
      dict set unique $name $class
      if {![dict exists $routes $name]} {
        dict set routes $name "[net_source $net] to [net_sinks $net]"
      }
    }
  }
  set unique_counts [dict create]
  dict for {name class} $unique {
    dict incr unique_counts $class
  }
  puts "$stage: nets through the edges over capacity, by their driver (net crossings, distinct nets)"
  foreach class [lsort [dict keys $counts]] {
    puts [format "  %-28s %7d %7d" $class [dict get $counts $class] [dict get $unique_counts $class]]
  }
  set route_counts [dict create]
  dict for {name route} $routes {
    dict incr route_counts $route
  }
  puts "$stage: distinct nets through the edges over capacity, by the units they join"
  foreach route [lsort [dict keys $route_counts]] {
    puts [format "  %-40s %7d" $route [dict get $route_counts $route]]
  }
}

# hold buffers, by the unit of the flop at the end of their string
proc count_hold {stage} {
  global block macro_top
  set counts [dict create]
  set above 0
  set total 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    incr total
    set box [$inst getBBox]
    if {[$box yMin] >= $macro_top} {
      incr above
    }
    set current $inst
    set end "none"
    for {set step 0} {$step < 50} {incr step} {
      set loads {}
      foreach net [output_nets $current] {
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            lappend loads $iterm
          }
        }
      }
      if {[llength $loads] == 0} {
        break
      }
      set load [lindex $loads 0]
      set load_inst [$load getInst]
      if {[string match hold* [$load_inst getName]]} {
        set current $load_inst
        continue
      }
      set pin [[$load getMTerm] getName]
      set end "[unit_of [$load_inst getName]] [expr {$pin eq "SI" ? "scan input" : "other pin"}]"
      break
    }
    dict incr counts $end
  }
  puts "$stage: $total hold buffers, $above of them above the macro row, by the flop they lead to"
  foreach end [lsort [dict keys $counts]] {
    puts [format "  %-28s %7d" $end [dict get $counts $end]]
  }
}

# cell area by unit in bands above the macro row
proc band_table {stage} {
  global block dbu macro_top band_height class_of
  set core [$block getCoreArea]
  set core_x0 [$core xMin]
  set core_x1 [$core xMax]
  set core_y1 [$core yMax]
  set step [expr {round($band_height * $dbu)}]
  set areas [dict create]
  set classes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists class_of($name)]} {
      continue
    }
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$middle < $macro_top} {
      set band below
    } else {
      set band [expr {min(($middle - $macro_top) / $step, ($core_y1 - $macro_top) / $step)}]
    }
    set class $class_of($name)
    regsub {^logic, } $class {} class
    regsub {^broadcast driver, .*} $class {broadcast driver} class
    if {$class ni $classes} {
      lappend classes $class
    }
    dict set areas $band $class [expr {([dict exists $areas $band $class] ? [dict get $areas $band $class] : 0.0) + [cell_area $inst]}]
  }
  set classes [lsort $classes]
  puts "$stage: cell area by class in bands of [format %g $band_height] um above the macro row, um2"
  puts [format "  %-16s %s %6s" band [join [lmap class $classes {format %9s [string range [string map {" " _} $class] 0 8]}] " "] fill]
  set bands [lsort -integer [lsearch -all -inline -not -exact [dict keys $areas] below]]
  lappend bands below
  foreach band $bands {
    if {$band eq "below"} {
      set label "beside the row"
      set band_area [expr {double($core_x1 - $core_x0) * ($macro_top - [$core yMin]) / $dbu / $dbu}]
    } else {
      set y0 [expr {$macro_top + $band * $step}]
      set y1 [expr {min($y0 + $step, $core_y1)}]
      set label [format "%.0f to %.0f um" [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
      set band_area [expr {double($core_x1 - $core_x0) * ($y1 - $y0) / $dbu / $dbu}]
    }
    set total 0.0
    set row {}
    foreach class $classes {
      set area [expr {[dict exists $areas $band $class] ? [dict get $areas $band $class] : 0.0}]
      set total [expr {$total + $area}]
      lappend row [format %9.1f $area]
    }
    puts [format "  %-16s %s %5.1f%%" $label [join $row " "] [expr {100.0 * $total / $band_area}]]
  }
}

# macro row
set macro_boxes {}
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set macro_top [expr {max($macro_top, [$box yMax])}]
  }
}

# every count of one global route; the router's report is moved aside
# once read, since the router keeps its name for the incremental route
proc report_route {stage name} {
  global block grid starts_x starts_y map_dir report broadcast_nets broadcast_driver broadcast_tree
  set grid [$block getGCellGrid]
  set starts_x [$grid getGridX]
  set starts_y [$grid getGridY]
  find_broadcasts
  puts "$stage: $broadcast_nets broadcast nets, [array size broadcast_driver] drivers, [array size broadcast_tree] buffers in their trees"
  index_cells
  set over [write_map $stage $map_dir/route_map_segments.txt $map_dir/route_map_$name.txt]
  count_under $stage $over
  count_nets $stage $report
  if {[file exists $report]} {
    file rename -force $report $map_dir/route_map_$name.rpt
  }
  count_hold $stage
  band_table $stage
}

# first global route, as the route stage runs it
set_routing_layers -signal $signal_layers -clock [string map {: -} $clock_route_layers]
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
set report $map_dir/route_map.rpt
file delete $report
global_route -verbose -congestion_report_file $report
estimate_parasitics -global_routing
report_route "first global route" first

# repair, as the route stage runs it
global_route -start_incremental
repair_design_with_scan
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
report_route "repaired global route" repaired
file delete $map_dir/route_map_segments.txt
write_def $map_dir/route_map_repaired.def
