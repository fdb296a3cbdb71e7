# global route margin
# The gcell grid keeps, for each gcell and layer, the tracks of the edge to
# the next gcell along the layer's direction and their usage, in which the
# router counts blockages and its reserve as used. The free tracks of an
# edge are the difference, and its wires come from the router's segments, so
# that edges that carry no wire (under a macro, for example) are left out.
# A trunk net takes the tracks that its width and both spacings cover.
proc edge_weights {net layers} {
  set rule [$net getNonDefaultRule]
  set weights {}
  if {$rule eq "NULL"} {
    return $weights
  }
  foreach layer_rule [$rule getLayerRules] {
    set layer [$layer_rule getLayer]
    set spacing [$layer_rule getSpacing]
    if {[$layer getName] ni $layers || $spacing == 0} {
      continue
    }
    dict set weights [$layer getName] \
      [expr {int(ceil(double([$layer_rule getWidth] + 2 * $spacing) / [$layer getPitch]))}]
  }
  return $weights
}

proc gcell_index {starts coordinate} {
  return [lsearch -sorted -integer -bisect $starts $coordinate]
}

# wires of the global route on each gcell edge, keyed by layer, column and row,
# and the total on each layer
proc global_route_wires {stage segment_file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "$stage: no gcell grid after the global route"
  }
  set starts_x [$grid getGridX]
  set starts_y [$grid getGridY]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      dict set layers [$layer getName] $layer
    }
  }

  file delete $segment_file
  write_global_route_segments $segment_file
  set handle [open $segment_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set wires [dict create]
  set totals [dict create]
  set weights {}
  foreach line $lines {
    set words [split [string trim $line]]
    if {[llength $words] == 1 && [lindex $words 0] ni {( ) {}}} {
      set name [lindex $words 0]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "$stage: net $name of the global route is not in the design"
      }
      set weights [edge_weights $net [dict keys $layers]]
      continue
    }
    if {[llength $words] != 6} {
      continue
    }
    lassign $words x0 y0 layer x1 y1 layer_end
    if {$layer ne $layer_end || ![dict exists $layers $layer]} {
      continue
    }
    set weight [expr {[dict exists $weights $layer] ? [dict get $weights $layer] : 1}]
    if {$y0 == $y1 && $x0 != $x1} {
      set row [gcell_index $starts_y $y0]
      set first [gcell_index $starts_x [expr {min($x0, $x1)}]]
      set last [gcell_index $starts_x [expr {max($x0, $x1)}]]
      for {set column $first} {$column < $last} {incr column} {
        dict incr wires "$layer $column $row" $weight
      }
    } elseif {$x0 == $x1 && $y0 != $y1} {
      set column [gcell_index $starts_x $x0]
      set first [gcell_index $starts_y [expr {min($y0, $y1)}]]
      set last [gcell_index $starts_y [expr {max($y0, $y1)}]]
      for {set row $first} {$row < $last} {incr row} {
        dict incr wires "$layer $column $row" $weight
      }
    } else {
      continue
    }
    dict incr totals $layer [expr {$weight * ($last - $first)}]
  }
  if {[dict size $wires] == 0} {
    error "$stage: the global route has no wires in $segment_file"
  }
  return [list $wires $totals]
}

proc check_global_route {stage segment_file congestion_report} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "$stage: no gcell grid after the global route"
  }
  set starts_x [$grid getGridX]
  set starts_y [$grid getGridY]
  set die [$block getDieArea]
  set ends_x [concat [lrange $starts_x 1 end] [$die xMax]]
  set ends_y [concat [lrange $starts_y 1 end] [$die yMax]]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      dict set layers [$layer getName] $layer
    }
  }

  # wires on each edge
  lassign [global_route_wires $stage $segment_file] wires totals
  puts "$stage: wires on gcell edges by layer: [join [lmap layer [lsort [dict keys $totals]] {list $layer [dict get $totals $layer]}] {, }]"

  # free tracks of each edge with wires
  set tightest ""
  set over 0
  set full 0
  foreach {key count} $wires {
    lassign $key layer column row
    set layer_db [dict get $layers $layer]
    set free [expr {int([$grid getCapacity $layer_db $column $row] - [$grid getUsage $layer_db $column $row])}]
    if {$count > [$grid getUsage $layer_db $column $row]} {
      error "$stage: $count wires on $layer at gcell $column $row, more than the router's usage"
    }
    if {$free < 0} {
      incr over
    } elseif {$free == 0} {
      incr full
    }
    if {$tightest eq "" || $free < [lindex $tightest 0]} {
      set tightest [list $free $key]
      set ties [list $key]
    } elseif {$free == [lindex $tightest 0]} {
      lappend ties $key
    }
  }

  # Of the edges with the fewest free tracks, the one whose two neighbours on
  # each side across the same cut have the fewest is named, so that the report
  # points at a crowded place rather than at the first full edge.
  set best ""
  foreach key $ties {
    lassign $key layer column row
    set layer_db [dict get $layers $layer]
    set horizontal [expr {[$layer_db getDirection] eq "HORIZONTAL"}]
    set around 0
    for {set step -2} {$step <= 2} {incr step} {
      set near_column [expr {$horizontal ? $column : $column + $step}]
      set near_row [expr {$horizontal ? $row + $step : $row}]
      if {$near_column < 0 || $near_row < 0 || $near_column >= [llength $starts_x] || $near_row >= [llength $starts_y]} {
        continue
      }
      incr around [expr {int([$grid getCapacity $layer_db $near_column $near_row] - [$grid getUsage $layer_db $near_column $near_row])}]
    }
    if {$best eq "" || $around < [lindex $best 0]} {
      set best [list $around $key $horizontal]
    }
  }
  lassign $best around key horizontal
  lassign $key layer column row
  set layer_db [dict get $layers $layer]
  set capacity [expr {int([$grid getCapacity $layer_db $column $row])}]
  set usage [expr {int([$grid getUsage $layer_db $column $row])}]
  set count [dict get $wires $key]
  set x0 [lindex $starts_x $column]
  set y0 [lindex $starts_y $row]
  set x1 [lindex $ends_x [expr {$horizontal ? $column + 1 : $column}]]
  set y1 [lindex $ends_y [expr {$horizontal ? $row : $row + 1}]]
  puts [format "%s: tightest gcell edge %s (%.2f %.2f) (%.2f %.2f) um, %d free of the %d tracks that blockages and the reserve leave (%d in the gcell), %d wires, %d free within two gcells across the cut" \
    $stage $layer [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {$capacity - $usage}] [expr {$capacity - $usage + $count}] $capacity $count $around]
  puts "$stage: [dict size $wires] gcell edges with wires, $full of them full, $over over capacity"

  # The router writes its report of the edges over capacity only when there
  # are any, so the caller removes the file ahead of each global route.
  if {[file exists $congestion_report]} {
    set handle [open $congestion_report]
    set edges [regexp -all -line {^violation type} [read $handle]]
    close $handle
    error "$stage: $edges gcell edges over capacity, listed in $congestion_report"
  }
  if {$over > 0} {
    error "$stage: $over gcell edges over capacity"
  }
  puts "$stage: no gcell edge over capacity"
}

# ROUTE_OVERFLOW=allow turns an overflow into a message, so that a first
# pass can go on to detailed routing
proc route_check {stage segment_file congestion_report} {
  if {[catch {check_global_route $stage $segment_file $congestion_report} message]} {
    if {![info exists ::env(ROUTE_OVERFLOW)] || $::env(ROUTE_OVERFLOW) ne "allow"} {
      error $message
    }
    puts "$message; detailed routing goes on because ROUTE_OVERFLOW=allow"
  }
}
