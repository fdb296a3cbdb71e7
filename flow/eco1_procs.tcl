# The released layout is read by a session of its own and kept as a snapshot
# of its cells and nets, because a session holds one database only.

proc is_filler {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

proc net_pin_list {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc write_snapshot {file} {
  set handle [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[is_filler $master]} {
      continue
    }
    puts $handle [list inst [$inst getName] [$master getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $handle [list net [$net getName] [net_pin_list $net] [wire_shape $net]]
  }
  close $handle
}

# fills ::released_cells (name: master x y orient status dont_touch), ::released_pins
# and ::released_wires (name: pins, wire shape)
proc read_snapshot {file} {
  set ::released_cells [dict create]
  set ::released_pins [dict create]
  set ::released_wires [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "inst"} {
      dict set ::released_cells [lindex $line 1] [lrange $line 2 end]
    } else {
      dict set ::released_pins [lindex $line 1] [lindex $line 2]
      dict set ::released_wires [lindex $line 1] [lindex $line 3]
    }
  }
  close $handle
  if {[dict size $::released_cells] == 0} {
    error "no cells in the snapshot $file"
  }
}

# cells against the released layout, fillers left out
proc cell_changes {} {
  set changes [dict create added {} removed {} resized {} moved {}]
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[is_filler $master]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $::released_cells $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $::released_cells $name] released_master x y orient
    if {$released_master ne [$master getName]} {
      dict lappend changes resized $name
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      dict lappend changes moved $name
    }
  }
  foreach name [dict keys $::released_cells] {
    if {![dict exists $present $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# nets that need new wires: new nets, nets whose pins differ from the
# released ones, and every net of a cell that is new or not at its place
proc changed_nets {} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::released_pins $name] || [dict get $::released_pins $name] ne [net_pin_list $net]} {
      dict set names $name 1
    }
  }
  set changes [cell_changes]
  foreach name [concat [dict get $changes added] [dict get $changes moved]] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set names [$net getName] 1
      }
    }
  }
  return [dict keys $names]
}

# The timing rounds lock only the cells whose size they left, and legalise a
# resized cell away from its place, so released cells are held by dont_touch
# between routing and the final files.
proc hold_released_cells {hold} {
  set count 0
  dict for {name cell} $::released_cells {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch [expr {$hold || [lindex $cell 5]}]
      incr count
    }
  }
  return $count
}

# nets whose wires differ from the released ones
proc rerouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::released_wires $name] || [dict get $::released_wires $name] ne [wire_shape $net]} {
      incr count
    }
  }
  return $count
}

# setup slack at the slow corner of the ends that the changed select reaches
set changed_path_ends {
  "cycle clock-gate enable"   {u_frontier.u_cycle_gate.u_cell/ENA}
  "issue clock-gate enable"   {u_frontier.u_issue_gate.u_cell/ENA}
  "adjacency read enable"     {u_adjacency_*.u_macro/ce_in}
  "leg read enable"           {g_lane*.u_lane.u_price.u_macro/ce_in}
  "u_frontier.issue_valid"    {u_frontier.issue_valid*/D}
  "u_frontier.path_live"      {u_frontier.path_live*/D}
  "u_egress.in_flight"        {u_egress.in_flight*/D}
  "u_egress.issue_allow"      {u_egress.issue_allow*/D}
  "u_egress.reserve_allow"    {u_egress.reserve_allow*/D}
  "u_ingress.accepting"       {u_ingress.accepting*/D}
}

proc report_changed_paths {file} {
  global changed_path_ends
  set handle [open $file w]
  foreach {label pattern} $changed_path_ends {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      puts $handle [format "%-28s %4d %9s" $label 0 none]
      continue
    }
    set worst ""
    set worst_pin ""
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
    puts $handle [format "%-28s %4d %9.1f  %s" $label [llength $pins] $worst $worst_pin]
  }
  close $handle
  set handle [open $file]
  puts "setup slack at the slow corner, ps, of the ends of the changed select:"
  puts [read -nonewline $handle]
  close $handle
}

# The released margin check counts each net's segments against the router's
# usage, which after an incremental route no longer holds every unchanged
# net, so the ECO reads the gcell grid alone: edges whose usage exceeds
# their capacity, and full ones.
proc grid_overflow {} {
  set grid [[ord::get_db_block] getGCellGrid]
  if {$grid eq "NULL"} {
    error "no gcell grid after the global route"
  }
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set over 0
  set full 0
  set excess 0
  set places {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set starts_x [$grid getGridX]
  set starts_y [$grid getGridY]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] == 0} {
      continue
    }
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set capacity [$grid getCapacity $layer $column $row]
        if {$capacity <= 0} {
          continue
        }
        set free [expr {$capacity - [$grid getUsage $layer $column $row]}]
        if {$free < 0} {
          incr over
          set excess [expr {$excess - $free}]
          lappend places [format "%s (%.2f %.2f) um" [$layer getName] \
            [expr {double([lindex $starts_x $column]) / $dbu}] [expr {double([lindex $starts_y $row]) / $dbu}]]
        } elseif {$free == 0} {
          incr full
        }
      }
    }
  }
  return [list $over $excess $full $places]
}
