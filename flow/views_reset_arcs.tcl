proc register_ends {port edge} {
  set ends {}
  foreach end [find_timing_paths -${edge}_from $port -path_delay max -endpoint_path_count 1 -group_path_count 1000000] {
    if {![get_property [get_property $end endpoint] is_port] && [$end endpoint_clock] ne "NULL"} {
      lappend ends $end
    }
  }
  return $ends
}

proc bound_ports {} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set bound {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    foreach end [concat [register_ends $port rise] [register_ends $port fall]] {
      if {[$end is_path_delay]} {
        lappend bound $name
        break
      }
    }
  }
  return $bound
}

# worst port-to-register delay plus setup of each related clock, in ps
proc flat_arcs {port edge} {
  set worst {}
  foreach end [register_ends [get_ports $port] $edge] {
    if {![$end is_path_delay]} {
      error "$port: paths to [get_full_name [get_property $end endpoint]] are not under the bound, so one arc can't hold both"
    }
    set start [[lindex [$end points] 0] arrival]
    set value [expr {([$end data_arrival_time] - $start + [$end margin]) * 1e12}]
    set clock [get_name [$end endpoint_clock]]
    if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
      dict set worst $clock $value
    }
  }
  return $worst
}

proc liberty_number {value} {
  set text [format %.2f [expr {ceil($value * 100.0) / 100.0}]]
  regsub {\.?0+$} $text {} text
  return [expr {$text eq "-0" ? "0" : $text}]
}

proc flat_table {port clock edge indexes} {
  set rows {}
  foreach clock_slew [dict get $indexes index_1] {
    set row {}
    foreach port_slew [dict get $indexes index_2] {
      set_input_transition $clock_slew [get_property [get_clocks $clock] sources]
      set_input_transition $port_slew [get_ports $port]
      set arcs [flat_arcs $port $edge]
      if {![dict exists $arcs $clock]} {
        error "$port $edge: the model has a setup arc to $clock, flat timing has no such path"
      }
      lappend row [liberty_number [dict get $arcs $clock]]
    }
    lappend rows "\"[join $row ,]\""
  }
  return " values([join $rows ",\\\n "]);"
}

set bound [bound_ports]
if {![llength $bound]} {
  puts "setup tables from flat timing: none, no port is bounded"
  return
}
set model_file $::env(VIEWS_MODEL)
set handle [open $model_file]
set lines [split [read -nonewline $handle] \n]
close $handle

# table templates
set templates {}
set template ""
foreach line $lines {
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    continue
  }
  if {$template ne "" && [regexp {^\s*(variable_[12])\s*:\s*(\w+)} $line -> key value]} {
    dict set templates $template $key $value
  } elseif {$template ne "" && [regexp {^\s*(index_[12])\("([^"]*)"\)} $line -> key value]} {
    dict set templates $template $key [split $value ,]
  } elseif {[string trim $line] eq "\}"} {
    set template ""
  }
}

# setup tables of the bound ports
set kept {}
set written {}
set pin ""
set type ""
set skip 0
foreach line $lines {
  if {$skip} {
    set skip [expr {![string match {*);} $line]}]
    continue
  }
  if {[regexp {^\s*(\w+)\(([^)]*)\)\s*\{} $line -> group argument]} {
    if {$group in {rise_constraint fall_constraint}} {
      set edge [string range $group 0 3]
      set template $argument
    } else {
      set type ""
      if {$group eq "pin"} {
        set pin [string trim $argument \"]
      }
    }
  }
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
  if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]
      && $pin in $bound && [string match {*setup*} $type] && $type ne "setup_rising"} {
    error "$pin: $type arcs are not written from flat timing"
  }
  if {$pin in $bound && $type eq "setup_rising" && [regexp {^\s*values\(} $line]} {
    set indexes [dict get $templates $template]
    if {[dict get $indexes variable_1] ne "related_pin_transition" || [dict get $indexes variable_2] ne "constrained_pin_transition"} {
      error "$pin: template $template is not by related and constrained slew"
    }
    lappend kept "          /* from flat timing, because the bound of $pin leaves out the clock latency */"
    lappend kept [flat_table $pin $related $edge $indexes]
    lappend written "$pin $related $edge"
    set skip [expr {![string match {*);} $line]}]
    continue
  }
  lappend kept $line
}

# every flat arc of a bound port has a table
set_input_transition 0 [get_ports $bound]
foreach clock [all_clocks] {
  set_input_transition 0 [get_property $clock sources]
}
foreach pin $bound {
  foreach edge {rise fall} {
    foreach clock [dict keys [flat_arcs $pin $edge]] {
      if {"$pin $clock $edge" ni $written} {
        error "$pin $edge: flat timing has setup paths to $clock, the model has no arc for them"
      }
    }
  }
}

set handle [open $model_file w]
puts $handle [join $kept \n]
close $handle
puts "setup tables from flat timing: [join $written {, }]"
