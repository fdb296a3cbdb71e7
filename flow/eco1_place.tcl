source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
source [file join [file dirname [info script]] eco1_procs.tcl]

read_db $::env(ECO1_PATCHED_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
set_propagated_clock [all_clocks]
tool_stage_settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

read_snapshot $::env(ECO1_DIR)/ipe_released.txt
remove_fillers

# new and unchanged cells
# The patch places nothing, so a released cell away from its place means a
# wrong start database.
set changes [cell_changes]
if {[llength [dict get $changes moved]]} {
  error "the patched database has [llength [dict get $changes moved]] released cells away from their places, such as [lindex [dict get $changes moved] 0]"
}
set new_cells [lmap name [dict get $changes added] {$block findInst $name}]
puts "patch: [llength $new_cells] cells added, [llength [dict get $changes removed]] removed, [llength [dict get $changes resized]] resized"
if {[llength $new_cells] == 0} {
  error "the patched database adds no cell"
}
# a net named as a cell breaks the netlist readers of sign-off
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "net [$net getName] has the name of a cell"
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::released_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "locked: [llength $locked] released cells"

# seed places
# Each new cell starts at the mean of the centres of its nets, taken over
# the released pins and the other new cells' places, and the means are taken
# again until they settle. Scan and wide nets do not pull, nor clock nets,
# but for a clock gate's input, which keeps the gate near its clock leaf as
# the released gates are.
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set cell_nets [dict create]
set fixed_points [dict create]
set net_members [dict create]
foreach inst $new_cells {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin in {SI SE GCLK} || ($pin eq "CLK" && [$inst findITerm GCLK] eq "NULL")} {
      continue
    }
    if {[llength [$net getITerms]] > $pulling_net_limit} {
      continue
    }
    set net_name [$net getName]
    lappend nets $net_name
    dict lappend net_members $net_name $name
    if {[dict exists $fixed_points $net_name]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [$net getITerms] {
      if {![dict exists $new_names [[$other getInst] getName]]} {
        lassign [pin_point $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    dict set fixed_points $net_name [list $sum_x $sum_y $count]
  }
  dict set cell_nets $name [lsort -unique $nets]
}

set places [dict create]
for {set pass 0} {$pass < $seed_passes} {incr pass} {
  set next [dict create]
  dict for {name nets} $cell_nets {
    set sum_x 0.0
    set sum_y 0.0
    set weight 0
    foreach net $nets {
      lassign [dict get $fixed_points $net] net_x net_y count
      foreach member [dict get $net_members $net] {
        if {$member ne $name && [dict exists $places $member]} {
          lassign [dict get $places $member] x y
          set net_x [expr {$net_x + $x}]
          set net_y [expr {$net_y + $y}]
          incr count
        }
      }
      if {$count > 0} {
        set sum_x [expr {$sum_x + double($net_x) / $count}]
        set sum_y [expr {$sum_y + double($net_y) / $count}]
        incr weight
      }
    }
    if {$weight > 0} {
      dict set next $name [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
    }
  }
  set places $next
}
set unseeded [expr {[llength $new_cells] - [dict size $places]}]
if {$unseeded > 0} {
  error "$unseeded new cells are joined to no placed pin"
}
set core [$block getCoreArea]
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  set master [$inst getMaster]
  set x [expr {int(min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth]))}]
  set y [expr {int(min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set places [$inst getName] [list $x $y]
}

# clock pins of new registers and gates
# A new sink that the patch hung on the port net or on a trunk net would be
# clocked ahead of the tree, so it moves to the nearest leaf net of the same
# source. New gates' outputs get trees of their own below.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_source {net} {
  while {1} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc is_leaf_net {net} {
  if {[clock_driver $net] eq ""} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [dict exists $::released_pins [$net getName]] && [is_leaf_net $net]} {
    lappend leaf_nets [list $net [clock_source $net] {*}[[[clock_driver $net] getInst] getLocation]]
  }
}
set new_clock_nets {}
set rehung 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock pin [$inst getName]/CLK is not connected"
    }
    set driver [clock_driver $net]
    if {$driver ne "" && [dict exists $new_names [[$driver getInst] getName]]} {
      lappend new_clock_nets [$net getName]
      continue
    }
    if {[dict exists $::released_pins [$net getName]] && [is_leaf_net $net]} {
      continue
    }
    set source [clock_source $net]
    lassign [$inst getLocation] sink_x sink_y
    set best ""
    set best_distance 1e30
    foreach leaf $leaf_nets {
      lassign $leaf leaf_net leaf_source x y
      set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
      if {$leaf_source eq $source && $distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf net of [$net getName] for [$inst getName]"
    }
    $iterm disconnect
    $iterm connect $best
    puts "clock: [$inst getName] moved from [$net getName] to [$best getName]"
    incr rehung
  }
}
set new_clock_nets [lsort -unique $new_clock_nets]
puts "clock: [llength $new_clock_nets] new gated nets, $rehung new sinks moved to leaf nets"

# spread and legalise
# The seeds alone, legalised, packed the new cells into the egress, and the
# global route there went thousands of edges over capacity. The placer
# spreads them to the released placement's density around the locked cells.
global_placement -incremental -density $place_density
detailed_placement
set distances {}
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] seed_x seed_y
  lassign [$inst getLocation] x y
  lappend distances [expr {double(abs($x - $seed_x) + abs($y - $seed_y)) / $dbu}]
}
set distances [lsort -real $distances]
puts [format "placed: %d new cells, distance from their seeds median %.1f um, largest %.1f um" \
  [llength $distances] [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]
puts "seed places: [expr {[clock seconds] - $start}] s"

# clock branches
# Each new gate's output is built like the branches of the released gates
# nearest in name: a root buffer beside the gate and leaf buffers of the
# cells that those use most, each leaf taking about as many registers. The
# tree builder, given only these nets, put in a third level and clocked
# their registers a buffer late.
proc branch_of {gate} {
  set roots [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }]
  if {[llength $roots] != 1 || ![string match BUF* [[[lindex $roots 0] getMaster] getName]]} {
    return {}
  }
  set root [lindex $roots 0]
  set leaves 0
  set sinks 0
  set leaf_masters [dict create]
  foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set leaf [$iterm getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
      return {}
    }
    dict incr leaf_masters [[$leaf getMaster] getName]
    incr leaves
    incr sinks [expr {[llength [[[$leaf findITerm Y] getNet] getITerms]] - 1}]
  }
  if {$leaves == 0} {
    return {}
  }
  return [list [[$root getMaster] getName] $leaf_masters $sinks $leaves]
}

proc common_prefix {first second} {
  set length 0
  while {$length < [string length $first] && [string index $first $length] eq [string index $second $length]} {
    incr length
  }
  # whole name parts only, so that row 10 is not taken for row 1
  while {$length > 0 && ![string match {[.\[]} [string index $first [expr {$length - 1}]]]} {
    incr length -1
  }
  return $length
}

proc net_stem {name} {
  return [regsub -all {[^A-Za-z0-9_]} $name _]
}

set released_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [dict exists $::released_cells [$inst getName]]} {
    set branch [branch_of $inst]
    if {[llength $branch]} {
      lappend released_gates [list {*}[$inst getLocation] $branch [$inst getName]]
    }
  }
}
set sibling_gates [dict create]
foreach name $new_clock_nets {
  set net [$block findNet $name]
  set gate [[clock_driver $net] getInst]
  lassign [$gate getLocation] gate_x gate_y
  set best_prefix 0
  foreach entry $released_gates {
    set best_prefix [expr {max($best_prefix, [common_prefix [$gate getName] [lindex $entry 3]])}]
  }
  set root_masters [dict create]
  set leaf_masters [dict create]
  set released_sinks 0
  set released_leaves 0
  set siblings 0
  foreach entry $released_gates {
    lassign $entry x y branch sibling
    if {[common_prefix [$gate getName] $sibling] < $best_prefix} {
      continue
    }
    lassign $branch root_master masters sinks leaves
    dict incr root_masters $root_master
    dict for {master count} $masters {
      dict incr leaf_masters $master $count
    }
    incr released_sinks $sinks
    incr released_leaves $leaves
    incr siblings
    dict lappend sibling_gates [$gate getName] $sibling
  }
  set root_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $root_masters] 0]
  set leaf_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_masters] 0]
  set sinks_per_leaf [expr {double($released_sinks) / $released_leaves}]
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set count [expr {max(1, int(round([llength $sinks] / $sinks_per_leaf)))}]

  # leaf clusters by k-means on the sinks' places, started from slices in x
  set points [lsort -integer -index 1 [lmap iterm $sinks {list $iterm {*}[[$iterm getInst] getLocation]}]]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lrange [lindex $points [expr {int(($index + 0.5) * [llength $points] / $count)}]] 1 2]
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set clusters [lrepeat $count {}]
    foreach point $points {
      lassign $point iterm x y
      set nearest 0
      set nearest_distance 1e30
      set index 0
      foreach centre $centres {
        lassign $centre centre_x centre_y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      lset clusters $nearest [concat [lindex $clusters $nearest] [list $point]]
    }
    set centres [lmap cluster $clusters centre $centres {
      if {[llength $cluster] == 0} {
        set centre
      } else {
        list [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / [llength $cluster]}] \
          [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 2}]] / [llength $cluster]}]
      }
    }]
  }

  # leaf buffers, then the root beside the gate
  set stem [net_stem $name]
  set index 0
  set leaf_count 0
  foreach cluster $clusters centre $centres {
    if {[llength $cluster] == 0} {
      continue
    }
    set pins [lmap point $cluster {get_pins "[[[lindex $point 0] getInst] getName]/[[[lindex $point 0] getMTerm] getName]"}]
    lassign $centre centre_x centre_y
    insert_buffer -buffer_cell $leaf_master -load_pins $pins \
      -location [list [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]] \
      -buffer_name clkbuf_leaf_${index}_$stem -net_name clknet_leaf_${index}_$stem
    [[lindex $cluster 0 0] getNet] setSigType CLOCK
    incr index
    incr leaf_count
  }
  insert_buffer -buffer_cell $root_master -net $name \
    -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
    -buffer_name clkbuf_0_$stem -net_name clknet_0_$stem
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
    }
  }
  puts [format "clock: %s, %d sinks, %s and %d %s, as the %d released gates of %s (%.1f sinks a leaf)" $name \
    [llength $sinks] $root_master $leaf_count $leaf_master $siblings [string range [$gate getName] 0 [expr {$best_prefix - 1}]] $sinks_per_leaf]
}
if {[llength $new_clock_nets]} {
  detailed_placement
}

# rule of the new branches' nets whose every load is a tree buffer
if {$branch_rule ne ""} {
  set ruled 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $::released_pins [$net getName]]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] && [llength [lsearch -all -inline -not -glob [lmap inst $loads {[$inst getMaster] getName}] BUF*]] == 0} {
      assign_ndr -ndr $branch_rule -net [$net getName]
      incr ruled
    }
  }
  puts "new branch nets under $branch_rule: $ruled"
}
puts "clock branches: [expr {[clock seconds] - $start}] s"

# repair
# Released cells keep their size and place here: a larger cell among locked
# neighbours could not be legalised without moving one of them.
set held {}
foreach inst $locked {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
estimate_parasitics -placement
repair_design_with_scan
repair_timing -setup -setup_margin $setup_margin
detailed_placement
foreach inst $held {
  $inst setDoNotTouch 0
}
puts "repair: [expr {[clock seconds] - $start}] s"

# released cells where they were
set changes [cell_changes]
if {[llength [dict get $changes moved]]} {
  error "[llength [dict get $changes moved]] released cells moved, such as [lindex [dict get $changes moved] 0]"
}
if {[llength [dict get $changes resized]]} {
  error "[llength [dict get $changes resized]] released cells resized, such as [lindex [dict get $changes resized] 0]"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

write_db $::env(ECO1_DIR)/ipe_eco1_place.odb

# clock arrival of each new branch against the released branches of its
# sibling gates
estimate_parasitics -placement
proc branch_arrivals {gate} {
  set arrivals {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend arrivals [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
      }
    }
  }
  return [lsort -real $arrivals]
}

set released_range {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match ICG* [get_property $cell ref_name]] && ![dict exists $new_names [get_full_name $cell]]} {
    lappend released_range [get_property $pin arrival_max_rise]
  }
}
set released_range [lsort -real $released_range]
puts [format "clock arrival, slow, estimated, ps: released registers %.1f to %.1f" [lindex $released_range 0] [lindex $released_range end]]
dict for {name siblings} $sibling_gates {
  set gate [$block findInst $name]
  set arrivals [branch_arrivals $gate]
  set sibling_arrivals {}
  foreach sibling $siblings {
    lappend sibling_arrivals {*}[branch_arrivals [$block findInst $sibling]]
  }
  set sibling_arrivals [lsort -real $sibling_arrivals]
  puts [format "clock arrival, slow, estimated, ps: %s %.1f to %.1f, its %d sibling gates %.1f to %.1f" \
    $name [lindex $arrivals 0] [lindex $arrivals end] [llength $siblings] \
    [lindex $sibling_arrivals 0] [lindex $sibling_arrivals end]]
}
report_clock_latency -clock {clk oe_clk} -scenes slow
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "total: [expr {[clock seconds] - $start}] s"
