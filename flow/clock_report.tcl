source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

if {[info exists ::env(CLOCK_INSERTION_LIMIT)] && $::env(CLOCK_INSERTION_LIMIT) ne ""} {
  set clock_insertion_limit $::env(CLOCK_INSERTION_LIMIT)
}
if {[info exists ::env(CLOCK_SKEW_LIMIT)] && $::env(CLOCK_SKEW_LIMIT) ne ""} {
  set clock_skew_limit $::env(CLOCK_SKEW_LIMIT)
}

read_db $::env(CLOCK_REPORT_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
set_propagated_clock [all_clocks]

# extracted wires on a routed layout, estimates before
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(TECH_RULES)
} else {
  estimate_parasitics -placement
}

# sinks of each clock
# every register and memory clock pin; clock gates are part of the tree.
# The limits hold for clk, and oe_clk is reported for the chip's balancing.
set failed 0
set lines {}
foreach clock {clk oe_clk} {
  set sinks {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }

  # late rising arrival at each sink, with the derates of the constraints
  foreach corner {slow fast} {
    set latencies {}
    foreach pin $sinks {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
        lappend latencies [list $late [get_full_name $pin]]
      }
    }
    if {![llength $sinks] || [llength $latencies] != [llength $sinks]} {
      puts "error: $clock at the $corner corner has arrivals at [llength $latencies] of [llength $sinks] sinks"
      set failed 1
      continue
    }
    set latencies [lsort -real -index 0 $latencies]
    set earliest [lindex $latencies 0]
    set latest [lindex $latencies end]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set insertion [lindex $latest 0]
    set verdict "no limit"
    if {$clock eq "clk"} {
      set verdict pass
      if {$insertion > $clock_insertion_limit || $skew > $clock_skew_limit} {
        set verdict FAIL
        set failed 1
      }
    }
    lappend lines [format "%-7s %-6s %6d %9.1f %9.1f %9.1f   %s" $clock $corner [llength $latencies] [lindex $earliest 0] $insertion $skew $verdict]
    puts "$clock $corner earliest: [lrange $latencies 0 2]"
    puts "$clock $corner latest: [lrange $latencies end-2 end]"
    foreach entry $latencies {
      if {[string match *u_macro/clk [lindex $entry 1]]} {
        puts [format "$corner memory %-40s %.1f" [lindex $entry 1] [lindex $entry 0]]
      }
    }
  }
}

puts ""
puts "clock arrivals at register and memory clock pins, late, in ps"
puts "limits for clk: insertion $clock_insertion_limit, skew $clock_skew_limit"
puts [format "%-7s %-6s %6s %9s %9s %9s   %s" clock corner sinks earliest insertion skew result]
foreach line $lines {
  puts $line
}
if {$failed} {
  puts "clock report: FAIL"
  exit 1
}
puts "clock report: pass"
