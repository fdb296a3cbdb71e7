source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

read_db $::env(HOLD_DB)
# port budgets as after the tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table_file [expr {[info exists ::env(HOLD_TABLE)] ? $::env(HOLD_TABLE) : ""}]

proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# the loads behind a hold buffer, through any hold buffers after it
proc hold_ends {inst} {
  set ends {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_hold_buffer [$iterm getInst]]} {
      lappend ends {*}[hold_ends [$iterm getInst]]
    } else {
      lappend ends $iterm
    }
  }
  foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
    lappend ends $bterm
  }
  return $ends
}

proc unit_of {name} {
  if {[regexp {^g_lane\\?\[\d+\\?\]\.u_lane\.(u_[a-z_]+)} $name -> sub]} {
    return "lane $sub"
  }
  if {[regexp {^g_lane} $name]} {
    return lane
  }
  if {[regexp {^(u_[a-z_0-9]+)} $name -> unit]} {
    return $unit
  }
  return top
}

proc end_class {iterm} {
  if {[catch {$iterm getInst}]} {
    return "output port"
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return "SRAM inputs"
  }
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return "scan link"
  }
  set name [$inst getName]
  if {[string match *sync.stage_1* $name]} {
    return "synchronizer [unit_of $name]"
  }
  return [unit_of $name]
}

proc leaf_of {flop} {
  return [[[$flop findITerm CLK] getNet] getName]
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# what drives a hold buffer, behind any hold buffers before it
proc hold_start {inst} {
  set net [[$inst findITerm A] getNet]
  if {[llength [$net getBTerms]]} {
    return "input port"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return "no driver"
  }
  set source [$driver getInst]
  if {[is_hold_buffer $source]} {
    return [hold_start $source]
  }
  if {[string match port_buffer_* [$source getName]]} {
    return "input port"
  }
  return [unit_of [$source getName]]
}

# hold buffers by class
set classes [dict create]
set hold_total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr hold_total
  set kinds [lsort -unique [lmap end [hold_ends $inst] {end_class $end}]]
  set class [join $kinds " + "]
  if {$class ne "scan link"} {
    append class " from [hold_start $inst]"
  }
  dict incr classes $class
}
puts "hold buffers: $hold_total"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  puts [format "  %-48s %5d" $class $count]
}

# scan chains from their ports
# repair may leave a buffer or a pair of inverters between a link's QN and SI
proc scan_next {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      if {!$inverted} {
        lappend loads [list $inst 0]
      }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      foreach load [scan_next [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]] {
        lassign $load flop buffers
        lappend loads [list $flop [expr {$buffers + [is_hold_buffer $inst]}]]
      }
    }
  }
  return $loads
}

# whether a net reaches an output port, through buffers and inverters
proc reaches_port {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]] && [reaches_port [[[$iterm getInst] findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

set links {}
set chain_count 0
set longest_chain 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  incr chain_count
  set net [$bterm getNet]
  set previous ""
  set length 0
  while {[llength [set next [scan_next $net]]] == 1} {
    lassign [lindex $next 0] flop buffers
    if {$previous ne ""} {
      lappend links [list [$bterm getName] $previous $flop $buffers]
    }
    set previous $flop
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $next] > 1} {
    error "scan chain from [$bterm getName] forks after $length flops"
  }
  if {![reaches_port $net]} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
    puts "scan chain from [$bterm getName] stops after $length flops at [$net getName], loads $loads"
  }
  set longest_chain [expr {max($longest_chain, $length)}]
}
set scan_flops [llength [lmap inst [$block getInsts] {expr {[string match SDF* [[$inst getMaster] getName]] ? 1 : [continue]}}]]
set traced [expr {[llength $links] + $chain_count}]
puts "scan chains: $chain_count, links: [llength $links], longest chain $longest_chain flops"
if {$traced != $scan_flops} {
  puts "scan chains: [expr {$scan_flops - $traced}] of $scan_flops scan flops not traced"
}

# hold timing of each link at one corner, in ps
proc link_timing {links scene} {
  set pins [get_pins [lmap link $links {string cat [[lindex $link 2] getName] /SI}]]
  set result [dict create]
  foreach path_end [find_timing_paths -path_delay min -to $pins -scenes $scene \
      -group_path_count [expr {[llength $links] + 10}] -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set capture [expr {[$path_end target_clk_arrival] * 1e12}]
    set crpr [expr {[$path_end crpr] * 1e12}]
    set hold [expr {[$path_end margin] * 1e12}]
    set arrival [expr {[$path_end data_arrival_time] * 1e12}]
    set required [expr {[$path_end data_required_time] * 1e12}]
    dict set result [string map {\\ {}} [get_full_name [$path_end pin]]] [list [expr {[$path_end slack] * 1e12}] $arrival \
      $capture $crpr $hold [expr {$required - $capture - $crpr - $hold}]]
  }
  return $result
}

proc link_rows {links} {
  set fast [link_timing $links fast]
  set slow [link_timing $links slow]
  set rows {}
  foreach link $links {
    lassign $link port previous flop buffers
    set end [string map {\\ {}} "[$flop getName]/SI"]
    if {![dict exists $fast $end] || ![dict exists $slow $end]} {
      error "no hold path to $end"
    }
    lassign [dict get $fast $end] slack arrival capture crpr hold uncertainty
    set launch [get_property [get_pins "[$previous getName]/CLK"] arrival_min_rise]
    lassign [location [$previous findITerm QN]] x0 y0
    lassign [location [$flop findITerm SI]] x1 y1
    lappend rows [dict create port $port from [$previous getName] to [$flop getName] buffers $buffers \
      same [expr {[leaf_of $previous] eq [leaf_of $flop]}] \
      length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}] \
      fast $slack slow [lindex [dict get $slow $end] 0] launch $launch capture $capture \
      skew [expr {$capture + $crpr - $launch}] crpr $crpr hold $hold uncertainty $uncertainty \
      delay [expr {$arrival - $launch}]]
  }
  return $rows
}

proc mean {values} {
  if {![llength $values]} {
    return 0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc percentile {values fraction} {
  if {![llength $values]} {
    return 0
  }
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc histogram {title values step} {
  set bins [dict create]
  foreach value $values {
    dict incr bins [expr {int(floor($value / $step)) * $step}]
  }
  puts $title
  foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "  %4d .. %4d ps %6d" $bin [expr {$bin + $step}] [dict get $bins $bin]]
  }
}

foreach scene {fast slow} {
  set worst [lindex [find_timing_paths -path_delay min -scenes $scene] 0]
  puts [format "hold WNS %s: %.2f ps at %s" $scene [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]]]
}
set rows [link_rows $links]

# links by leaf and buffering
set cells [dict create]
foreach row $rows {
  dict with row {}
  dict lappend cells "[expr {$same ? {same leaf} : {other leaf}}] [expr {$buffers ? {buffered} : {bare}}]" $row
}
puts "links by leaf net and hold buffers"
puts [format "  %-24s %6s %8s %8s %8s %8s %8s %9s" class links buffers skew delay hold length "length95"]
foreach key [lsort [dict keys $cells]] {
  set group [dict get $cells $key]
  set buffer_count [tcl::mathop::+ {*}[lmap row $group {dict get $row buffers}]]
  puts [format "  %-24s %6d %8d %8.1f %8.1f %8.1f %8.1f %9.1f" $key [llength $group] $buffer_count \
    [mean [lmap row $group {dict get $row skew}]] [mean [lmap row $group {dict get $row delay}]] \
    [mean [lmap row $group {dict get $row hold}]] [mean [lmap row $group {dict get $row length}]] \
    [percentile [lmap row $group {dict get $row length}] 0.95]]
}
puts "  columns: skew is capture clock less launch clock after pessimism removal at FF, delay is clock to SI at FF"
puts "  uncertainty at FF [format %.1f [mean [lmap row $rows {dict get $row uncertainty}]]] ps"

set buffered [lmap row $rows {expr {[dict get $row buffers] ? [dict get $row skew] : [continue]}}]
histogram "skew of buffered links at FF" $buffered 5
histogram "skew of links without buffers at FF" [lmap row $rows {expr {[dict get $row buffers] ? [continue] : [dict get $row skew]}}] 5

# chain order
set lengths [lmap row $rows {dict get $row length}]
set longest [lindex [lsort -real -decreasing -index 1 [lmap row $rows {list $row [dict get $row length]}]] 0 0]
puts [format "scan links: %.0f um in all, median %.1f um, 99%% %.1f um, longest %.1f um (%s to %s)" \
  [tcl::mathop::+ {*}$lengths] [percentile $lengths 0.5] [percentile $lengths 0.99] \
  [dict get $longest length] [dict get $longest from] [dict get $longest to]]
set groups 0
set returns 0
foreach port [lsort -unique [lmap row $rows {dict get $row port}]] {
  set seen [dict create]
  set current ""
  foreach row $rows {
    if {[dict get $row port] ne $port} {
      continue
    }
    set leaf [leaf_of [$block findInst [dict get $row to]]]
    if {$leaf ne $current} {
      incr groups
      if {[dict exists $seen $leaf]} {
        incr returns
      }
      dict set seen $leaf 1
      set current $leaf
    }
  }
}
puts "leaf groups along the chains: $groups, of which $returns return to a leaf seen before in the chain"
histogram "length of links to another leaf, um" [lmap row $rows {expr {[dict get $row same] ? [continue] : [dict get $row length]}}] 20

# without hold buffers
# Each hold buffer is taken out in memory, so the links show the slack that
# repair met. Nothing is written back.
if {![info exists ::env(HOLD_SPEF)] || $::env(HOLD_SPEF) eq ""} {
  foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]]} {
      continue
    }
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
  }
  estimate_parasitics -placement
  set bare_links [lmap link $links {lreplace $link 3 3 0}]
  set bare [link_rows $bare_links]
  set needs [dict create]
  foreach row $bare old $rows {
    set key "[expr {[dict get $row same] ? {same leaf} : {other leaf}}]"
    set short [expr {min([dict get $row fast], [dict get $row slow]) < $hold_margin}]
    dict lappend needs "$key [expr {$short ? {short of margin} : {meets margin}}]" $row
  }
  puts "links without hold buffers, against the repair's margin of $hold_margin ps"
  puts [format "  %-32s %6s %8s %8s %8s %8s %8s" class links skew delay hold slackFF slackSS]
  foreach key [lsort [dict keys $needs]] {
    set group [dict get $needs $key]
    puts [format "  %-32s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $key [llength $group] \
      [mean [lmap row $group {dict get $row skew}]] [mean [lmap row $group {dict get $row delay}]] \
      [mean [lmap row $group {dict get $row hold}]] [mean [lmap row $group {dict get $row fast}]] \
      [mean [lmap row $group {dict get $row slow}]]]
  }
  histogram "skew of links short of margin without buffers, at FF" \
    [lmap row $bare {expr {min([dict get $row fast], [dict get $row slow]) < $hold_margin ? [dict get $row skew] : [continue]}}] 5
  set worse_slow [llength [lmap row $bare {expr {[dict get $row slow] < [dict get $row fast] && [dict get $row slow] < $hold_margin ? 1 : [continue]}}]]
  puts "links short of margin where SS is the worse corner: $worse_slow"
}

if {$table_file ne ""} {
  set out [open $table_file w]
  set fields {port from to buffers same length fast slow launch capture skew crpr hold uncertainty delay}
  puts $out [join [concat $fields bare_fast bare_slow bare_delay] \t]
  foreach row $rows index [lsearch -all $rows *] {
    set line [lmap field $fields {dict get $row $field}]
    if {[info exists bare]} {
      set other [lindex $bare $index]
      lappend line [dict get $other fast] [dict get $other slow] [dict get $other delay]
    }
    puts $out [join $line \t]
  }
  close $out
}
