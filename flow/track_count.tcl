source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] route_margin.tcl]

read_db $::env(LAYOUT_DIR)/ipe_cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
set_propagated_clock [all_clocks]

# the route stage's first global route
set_routing_layers -signal $signal_layers -clock [string map {: -} $clock_route_layers]
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -allow_congestion
lassign [global_route_wires "track count" $::env(LAYOUT_DIR)/track_count_segments.txt] wires totals

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set starts_x [$grid getGridX]
set starts_y [$grid getGridY]
set core [$block getCoreArea]

# tracks that straps, blockages and the reserve leave on the gcell edges that
# cross a cut, and the wires on them; a vertical cut at x is crossed by the
# horizontal layers, a horizontal cut at y by the vertical ones
proc count_cut {name layer_names axis at low high} {
  global wires grid tech dbu starts_x starts_y
  set position [expr {round($at * $dbu)}]
  set tracks 0
  set count 0
  foreach layer_name $layer_names {
    set layer [$tech findLayer $layer_name]
    if {$axis eq "x"} {
      set column [expr {[gcell_index $starts_x $position] - 1}]
      set cells [lmap row [gcell_range $starts_y $low $high] {list $column $row}]
    } else {
      set row [expr {[gcell_index $starts_y $position] - 1}]
      set cells [lmap column [gcell_range $starts_x $low $high] {list $column $row}]
    }
    foreach cell $cells {
      lassign $cell column row
      set on_edge [expr {[dict exists $wires "$layer_name $column $row"] ? [dict get $wires "$layer_name $column $row"] : 0}]
      incr tracks [expr {int([$grid getCapacity $layer $column $row] - [$grid getUsage $layer $column $row]) + $on_edge}]
      incr count $on_edge
    }
  }
  puts [format "cut %-44s %-10s %s = %7.2f, %7.2f to %7.2f um: %5d tracks, %5d wires, %5.1f%%" $name [join $layer_names ,] \
    $axis $at $low $high $tracks $count [expr {$tracks ? 100.0 * $count / $tracks : 0}]]
}

# gcells from the one holding low up to the one before that holding high
proc gcell_range {starts low high} {
  global dbu
  set first [gcell_index $starts [expr {round($low * $dbu)}]]
  set last [gcell_index $starts [expr {round($high * $dbu)}]]
  set indices {}
  for {set index [expr {max($first, 0)}]} {$index < $last} {incr index} {
    lappend indices $index
  }
  return $indices
}

# macro row
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getName]]
  }
}
set macros [lsort -real -index 0 $macros]
foreach macro $macros {
  lassign $macro x0 x1 y0 y1 name
  set role [expr {[regexp {lane\W*(\d+)} $name -> lane] ? "P$lane" : [regexp {adjacency_(\d+)} $name -> table] ? "A$table" : $name}]
  set middle [expr {($x0 + $x1) / 2}]
  count_cut "$role top [format %g $m6_corridor] um, over the table" M6 x $middle [expr {$y1 - $m6_corridor}] $y1
  count_cut "$role below the top band, over the table" M6 x $middle $y0 [expr {$y1 - $m6_corridor}]
}
lassign [lindex $macros 0] - - - macro_top
set adjacency [lsearch -all -inline -glob -index 4 $macros *adjacency*]
lassign [lindex $adjacency 0] pair_x0
lassign [lindex $adjacency end] - pair_x1
count_cut "adjacency pair's west edge, top band" M6 x [expr {$pair_x0 + 0.1}] [expr {$macro_top - $m6_corridor}] $macro_top
count_cut "adjacency pair's east edge, top band" M6 x [expr {$pair_x1 - 0.1}] [expr {$macro_top - $m6_corridor}] $macro_top

# frontier
# its cells' middle 90% in x and y stand for its region
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match u_frontier.* [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set count [llength $xs]
set frontier [list [lindex $xs [expr {$count / 20}]] [lindex $ys [expr {$count / 20}]] \
  [lindex $xs [expr {$count - 1 - $count / 20}]] [lindex $ys [expr {$count - 1 - $count / 20}]]]
lassign $frontier fx0 fy0 fx1 fy1
puts [format "frontier: %.1f %.1f to %.1f %.1f um" {*}$frontier]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
foreach {side x} [list west $fx0 east $fx1] {
  count_cut "beside the frontier, $side, above the row" {M2 M4 M6} x $x $macro_top $core_y1
  count_cut "beside the frontier, $side, over the row" M6 x $x [expr {[$core yMin] / double($dbu)}] $macro_top
}
count_cut "above the frontier" {M3 M5 M7} y $fy1 $core_x0 $core_x1
count_cut "over the macro row's top" {M3 M5 M7} y $macro_top $core_x0 $core_x1
