source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

# the ECO's own tool options, kept apart so that a change to them restarts
# from the routed database
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}

read_db $::env(LAYOUT_DIR)/ipe_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
set_propagated_clock [all_clocks]
tool_stage_settings
tool_extraction_rules $::env(TECH_RULES)
set start [clock seconds]

extract_parasitics -for_timing
report_stage "routed, before the ECO"

proc corner_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      dict set slacks $corner $delay [worst_slack -$delay -scene $corner]
    }
  }
  return $slacks
}

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]
}

proc timing_met {slacks} {
  global eco_hold_floor
  foreach corner {slow fast} {
    if {[dict get $slacks $corner max] < 0 || [dict get $slacks $corner min] < $eco_hold_floor} {
      return 0
    }
  }
  return 1
}

proc slack_line {slacks} {
  set line {}
  foreach {delay kind} {max setup min hold} {
    lappend line [format "%s slow %.1f fast %.1f ps" $kind \
      [dict get $slacks slow $delay] [dict get $slacks fast $delay]]
  }
  return [join $line ", "]
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

# The round runs only where an end misses setup, or hold by the floor, at
# either corner, or a limit is broken, so a clean route passes through as
# it is. ECO_ROUND=1 forces the first round.
set slacks [corner_slacks]
set limits [limit_violations]
puts "routed: [slack_line $slacks], $limits limit violations"
set forced [expr {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) eq "1"}]
set met [expr {[timing_met $slacks] && $limits == 0}]
set round 0
set violations 0

if {$met && !$forced} {
  puts "eco: no edit needed"
  # a copy keeps the time of its source, which would leave it older than
  # the stage's stamp, so its time is set to now
  foreach suffix {odb def} {
    set copy $::env(LAYOUT_DIR)/ipe_eco.$suffix
    file copy -force $::env(LAYOUT_DIR)/ipe_route.$suffix $copy
    file mtime $copy [clock seconds]
  }
}

while {($forced && $round == 0) || (!$met && $round < $eco_round_limit)} {
  incr round
  set round_start [clock seconds]
  remove_fillers
  set places_before [cell_places]
  set pins_before [net_pins]

  # edits
  # Slew is repaired first, because its upsized drivers and split nets
  # speed up short paths, which hold repair must then see.
  global_route -start_incremental
  repair_design_with_scan
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $hold_margin {*}[tool_eco_hold_options]

  # Unchanged cells are locked so that only new and resized cells move,
  # because a moved cell costs the wires of all its nets.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
        && [lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # wires of the nets whose pins changed or moved
  set places_after [cell_places]
  set added 0
  set resized 0
  set moved {}
  dict for {name place} $places_after {
    if {![dict exists $places_before $name]} {
      incr added
      continue
    }
    set before [dict get $places_before $name]
    if {[lindex $before 0] ne [lindex $place 0]} {
      incr resized
    }
    if {[lrange $before 1 2] ne [lrange $place 1 2]} {
      lappend moved $name
    }
  }
  set removed [expr {[dict size $places_before] + $added - [dict size $places_after]}]
  set changed_nets {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set changed_nets $name 1
    }
  }
  foreach name $moved {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] 1
      }
    }
  }
  foreach name [dict keys $changed_nets] {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # new and moved cells routed, rows filled again
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $::env(LAYOUT_DIR)/ipe_eco_drc.rpt -verbose 1 {*}[tool_route_options]
  set violations [detailed_route_num_drvs]
  check_placement -verbose
  tool_check_wiring

  # written ahead of extraction, which drops the router's patches
  write_db $::env(LAYOUT_DIR)/ipe_eco.odb
  write_def $::env(LAYOUT_DIR)/ipe_eco.def

  extract_parasitics -for_timing
  set slacks [corner_slacks]
  set limits [limit_violations]
  set met [expr {[timing_met $slacks] && $limits == 0 && $violations == 0}]
  puts [format "eco round %d: %d cells added, %d resized, %d removed, %d moved, %d nets changed;\
    %s; %d limit violations; %d router violations; %d s" $round $added $resized $removed \
    [llength $moved] [dict size $changed_nets] [slack_line $slacks] $limits $violations \
    [expr {[clock seconds] - $round_start}]]
  if {!$met && $added + $resized + $removed == 0} {
    puts "eco: round $round made no edit"
    break
  }
}

report_stage "after the ECO"
puts "total: [expr {[clock seconds] - $start}] s"

if {!$met} {
  puts "eco: not met after $round rounds, $limits limit violations, $violations router violations"
  foreach corner {slow fast} {
    puts "setup at $corner, ends under 0 ps:"
    report_checks -path_delay max -scenes $corner -slack_max 0 -group_path_count 1000 -format end
    puts "hold at $corner, ends under $eco_hold_floor ps:"
    report_checks -path_delay min -scenes $corner -slack_max $eco_hold_floor -group_path_count 1000 -format end
  }
  file delete $::env(LAYOUT_DIR)/ipe_eco.def
  exit 1
}
