# A path from an input port whose delay refers to the clock is no
# clock-to-output arc, and under its own bound it may come first. The arc is
# then asked for again from the registers in the port's fan-in alone.
proc output_end {clock port edge delay} {
  set ends [find_timing_paths -rise_from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $delay]
  if {[llength $ends] && [get_property [get_property [lindex $ends 0] startpoint] is_port]} {
    if {![dict exists $::fanin_registers $port]} {
      set starts [get_fanin -to [get_ports $port] -startpoints_only -flat]
      dict set ::fanin_registers $port [lmap start $starts {
        if {[get_property $start is_port]} continue
        set start
      }]
    }
    set registers [dict get $::fanin_registers $port]
    if {![llength $registers]} {
      return {}
    }
    set ends [find_timing_paths -rise_from $registers -${edge}_to [get_ports $port] -path_delay $delay]
  }
  if {![llength $ends]} {
    return {}
  }
  return [lindex $ends 0]
}

proc load_points {capacitance tool_points} {
  set points {}
  foreach load $::output_loads {
    lappend points [expr {$capacitance + $load}]
  }
  foreach point $tool_points {
    if {$point > $capacitance} {
      lappend points $point
    }
  }
  set kept {}
  foreach point [lsort -real $points] {
    if {![llength $kept] || $point - [lindex $kept end] > 0.05} {
      lappend kept $point
    }
  }
  return $kept
}

proc liberty_value {value} {
  set text [format %.2f $value]
  regsub {\.?0+$} $text {} text
  return [expr {$text eq "-0" ? "0" : $text}]
}

proc index_text {values} {
  return [join [lmap value $values {liberty_value $value}] ,]
}

proc load_text {values} {
  set texts {}
  foreach value $values {
    set text [format %.4f $value]
    regsub {\.?0+$} $text {} text
    lappend texts $text
  }
  return [join $texts ,]
}

set model_file $::env(VIEWS_MODEL)
set handle [open $model_file]
set lines [split [read -nonewline $handle] \n]
close $handle

# templates and output arcs of the model
set templates {}
set template ""
set template_end 0
set arcs {}
set group ""
set direction ""
set arc ""
set number -1
foreach line $lines {
  incr number
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    continue
  }
  if {$template ne ""} {
    if {[regexp {^\s*(variable_[12])\s*:\s*(\w+)} $line -> key value]} {
      dict set templates $template $key $value
    } elseif {[regexp {^\s*(index_[12])\("([^"]*)"\)} $line -> key value]} {
      dict set templates $template $key [split $value ,]
    } elseif {[string trim $line] eq "\}"} {
      set template ""
      set template_end $number
    }
    continue
  }
  if {[regexp {^\s*(pin|bus)\("([^"]+)"\)\s*\{} $line -> group pin]} {
    set direction ""
  }
  regexp {^\s*direction\s*:\s*(\w+)} $line -> direction
  if {$group ne "pin" || $direction ne "output"} {
    continue
  }
  if {[regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)} $line -> value]} {
    dict set capacitances $pin $value
  }
  if {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set arc [list pin $pin start $number early 0 tables {}]
  }
  if {$arc eq ""} {
    continue
  }
  if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    dict set arc related $related
  }
  if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    dict set arc type $type
  }
  if {[regexp {^\s*sdf_cond\s*:} $line]} {
    dict set arc early 1
  }
  if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\)\s*\{} $line -> table name]} {
    dict set arc tables $table $name
  }
  if {[regexp {^      \}\s*$} $line]} {
    lappend arcs $arc
    set arc ""
  }
}

# Only the clock-to-output arcs are written again. The combinational arcs
# from the reset ports keep the writer's tables, because their early paths
# are false paths that flat timing does not time.
set clock_ports [dict create]
foreach clock [all_clocks] {
  dict set clock_ports [get_full_name [get_property $clock sources]] [get_name $clock]
}
set written_arcs {}
set arc_keys {}
set pin_points {}
set fanin_registers {}
foreach arc $arcs {
  set type [dict get $arc type]
  if {$type eq "combinational"} {
    continue
  }
  if {$type ne "rising_edge"} {
    error "[dict get $arc pin]: $type output arcs are not written from flat timing"
  }
  if {![dict exists $clock_ports [dict get $arc related]]} {
    error "[dict get $arc pin]: rising_edge arc from [dict get $arc related], which is no clock port"
  }
  foreach group {cell_rise cell_fall rise_transition fall_transition} {
    if {![dict exists $arc tables $group]} {
      error "[dict get $arc pin] [dict get $arc related]: no $group table"
    }
  }
  foreach group {cell_rise cell_fall} {
    set template [dict get $templates [dict get $arc tables $group]]
    if {[dict get $template variable_1] ne "input_net_transition" || [dict get $template variable_2] ne "total_output_net_capacitance"} {
      error "[dict get $arc pin] [dict get $arc related]: $group table not by clock slew and load"
    }
    dict set arc index $group [list [dict get $template index_1] [dict get $template index_2]]
  }
  foreach group {rise_transition fall_transition} {
    if {[dict get $templates [dict get $arc tables $group] variable_1] ne "total_output_net_capacitance"} {
      error "[dict get $arc pin] [dict get $arc related]: $group table not by load"
    }
  }
  lassign [dict get $arc index cell_rise] rise_slews rise_loads
  lassign [dict get $arc index cell_fall] fall_slews fall_loads
  set pin [dict get $arc pin]
  dict set arc clock [dict get $clock_ports [dict get $arc related]]
  set key [list $pin [dict get $arc clock] [dict get $arc early]]
  if {$key in $arc_keys} {
    error "$pin: two [expr {[dict get $arc early] ? "early" : "late"}] arcs from [dict get $arc related]"
  }
  lappend arc_keys $key
  dict set arc slews [dict create rise $rise_slews fall $fall_slews]
  dict lappend pin_points $pin {*}$rise_loads {*}$fall_loads
  lappend written_arcs $arc
}
if {![llength $written_arcs]} {
  error "the model has no clock-to-output arc"
}

# the early and late arcs of a pin share its load points, because the port
# takes one load at a time
set written_arcs [lmap arc $written_arcs {
  set pin [dict get $arc pin]
  dict set arc loads [load_points [dict get $capacitances $pin] [dict get $pin_points $pin]]
}]

# flat timing at every clock slew and load of the tables
# The delay arcs of the model carry no derate, which the chip applies.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Each output is captured at the port by the ideal clock of its arc, so that
# the first path of an arc is its latest or earliest one. Against the
# budget's reference register, the reconvergence credit of each launching
# register would order the paths instead.
set captured {}
foreach arc $written_arcs {
  set pin [dict get $arc pin]
  set clock [dict get $arc clock]
  if {[dict exists $captured $pin] && $clock in [dict get $captured $pin]} {
    continue
  }
  set_output_delay 0 -clock [get_clocks $clock] {*}[expr {[dict exists $captured $pin] ? "-add_delay" : ""}] [get_ports $pin]
  dict lappend captured $pin $clock
}
set slews [lsort -unique -real [concat {*}[lmap arc $written_arcs {concat {*}[dict values [dict get $arc slews]]}]]]
set steps [tcl::mathfunc::max {*}[lmap arc $written_arcs {llength [dict get $arc loads]}]]
set delays {}
set timed {}
set transitions {}

proc time_arc {arc step slew} {
  set pin [dict get $arc pin]
  set delay [expr {[dict get $arc early] ? "min" : "max"}]
  set clock [dict get $arc clock]
  set launch [lindex [[get_clocks $clock] waveform] 0]
  foreach edge {rise fall} {
    if {$slew ni [dict get $arc slews $edge]} {
      continue
    }
    set end [output_end $clock $pin $edge $delay]
    if {$end eq ""} {
      error "$pin $edge: the model has an arc from $clock, flat timing has no such path"
    }
    set key [list $pin $clock $delay $edge]
    dict lappend ::delays [concat $key $slew] [expr {([$end data_arrival_time] - $launch) * 1e12}]
    dict set ::timed $key 1
    dict lappend ::transitions [concat $key $step] [get_property [get_ports $pin] slew_${delay}_$edge]
  }
}

# An output whose path runs through the net of another output port depends
# on that port's load, which an arc of the model cannot take. Such an output
# is timed apart, with those ports at the same external load as its own,
# which is how the chip's constraints load every output.
set sharing {}
foreach port [all_outputs] {
  set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if {![llength $loads]} {
    continue
  }
  foreach end [get_fanout -from $loads -endpoints_only -flat] {
    if {[get_property $end is_port] && [get_full_name $end] ne [get_full_name $port]} {
      dict lappend sharing [get_full_name $end] [get_full_name $port]
    }
  }
}

foreach slew $slews {
  foreach clock [all_clocks] {
    set_input_transition $slew [get_property $clock sources]
  }
  for {set step 0} {$step < $steps} {incr step} {
    foreach arc $written_arcs {
      set pin [dict get $arc pin]
      set load [lindex [dict get $arc loads] [expr {min($step, [llength [dict get $arc loads]] - 1)}]]
      set_load [expr {$load - [dict get $capacitances $pin]}] [get_ports $pin]
    }
    foreach arc $written_arcs {
      if {$step < [llength [dict get $arc loads]] && ![dict exists $sharing [dict get $arc pin]]} {
        time_arc $arc $step $slew
      }
    }
  }
}

dict for {pin ports} $sharing {
  set pin_arcs [lmap arc $written_arcs {expr {[dict get $arc pin] eq $pin ? $arc : [continue]}}]
  if {![llength $pin_arcs]} {
    continue
  }
  set loads [dict get [lindex $pin_arcs 0] loads]
  foreach slew $slews {
    foreach clock [all_clocks] {
      set_input_transition $slew [get_property $clock sources]
    }
    for {set step 0} {$step < [llength $loads]} {incr step} {
      set external [expr {[lindex $loads $step] - [dict get $capacitances $pin]}]
      set_load $external [get_ports $pin]
      foreach port [lsort -unique $ports] {
        set_load $external [get_ports $port]
      }
      foreach arc $pin_arcs {
        time_arc $arc $step $slew
      }
    }
  }
  puts "output tables from flat timing: $pin timed with [join [lsort -unique $ports] {, }] at its own external load"
}

# every flat output path from a clock has a model arc
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach clock [all_clocks] {
    foreach delay {max min} {
      foreach edge {rise fall} {
        if {[output_end [get_name $clock] $name $edge $delay] ne "" && ![dict exists $timed [list $name [get_name $clock] $delay $edge]]} {
          error "$name $edge: flat timing has $delay paths from [get_name $clock], the model has no arc for them"
        }
      }
    }
  }
}

# templates of the new load points
set new_templates {}
set template_lines {}
proc new_template {variables indexes} {
  set key [list $variables $indexes]
  if {![dict exists $::new_templates $key]} {
    set name flat_loads_[expr {[dict size $::new_templates] + 1}]
    dict set ::new_templates $key $name
    lappend ::template_lines "  lu_table_template($name) \{"
    foreach variable $variables index $indexes number {1 2} {
      if {$variable ne ""} {
        lappend ::template_lines "    variable_$number : $variable;"
      }
    }
    foreach variable $variables index $indexes number {1 2} {
      if {$variable ne ""} {
        set text [expr {$variable eq "total_output_net_capacitance" ? [load_text $index] : [join $index ,]}]
        lappend ::template_lines "    index_$number\(\"$text\"\);"
      }
    }
    lappend ::template_lines "  \}"
  }
  return [dict get $::new_templates $key]
}

# tables of each arc, the slews by rows and the loads by columns
set tables {}
foreach arc $written_arcs {
  set pin [dict get $arc pin]
  set clock [dict get $arc clock]
  set delay [expr {[dict get $arc early] ? "min" : "max"}]
  set loads [dict get $arc loads]
  set slew_template [new_template {total_output_net_capacitance} [list $loads]]
  foreach edge {rise fall} {
    set edge_slews [dict get $arc slews $edge]
    set delay_template [new_template {input_net_transition total_output_net_capacitance} [list $edge_slews $loads]]
    set key [list $pin $clock $delay $edge]
    set rows {}
    foreach slew $edge_slews {
      lappend rows "\"[index_text [dict get $delays [concat $key $slew]]]\""
    }
    dict set tables [dict get $arc start] cell_$edge [list $delay_template " values([join $rows ",\\\n "]);"]
    set row {}
    for {set step 0} {$step < [llength $loads]} {incr step} {
      set found [dict get $transitions [concat $key $step]]
      lappend row [expr {$delay eq "max" ? [tcl::mathfunc::max {*}$found] : [tcl::mathfunc::min {*}$found]}]
    }
    dict set tables [dict get $arc start] ${edge}_transition [list $slew_template " values(\"[index_text $row]\");"]
  }
}

# the model with the new tables
set kept {}
set current ""
set skip 0
set number -1
foreach line $lines {
  incr number
  if {$skip} {
    set skip [expr {![string match {*);} $line]}]
    continue
  }
  if {[dict exists $tables $number]} {
    set current [dict get $tables $number]
  } elseif {[regexp {^      \}\s*$} $line]} {
    set current ""
  }
  if {$current ne "" && [regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\)\s*\{} $line -> indent group]} {
    lassign [dict get $current $group] name values
    lappend kept "$indent$group\($name\) \{" $values
    set skip 1
    continue
  }
  lappend kept $line
  if {$number == $template_end} {
    lappend kept {*}$template_lines
  }
}

set handle [open $model_file w]
puts $handle [join $kept \n]
close $handle
puts "output tables from flat timing: [llength $written_arcs] arcs, external loads [join $output_loads {, }] fF and the writer's points above them"
