# scan chains by location
# each chain holds the flops of one clock domain in one horizontal band of the core,
# taken west to east, from its scan_in bit to its scan_out bit
set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_procs.tcl]

proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# flops by clock domain
set domains [dict create]
set source_of_net [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $source_of_net $clock_net]} {
    dict set source_of_net $clock_net [clock_source $clock_net]
  }
  set domain [dict get $source_of_net $clock_net]
  if {$domain eq ""} {
    error "no clock port found for scan flop [$inst getName]"
  }
  set box [$inst getBBox]
  dict lappend domains $domain [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chain ports
set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in(\[(\d+)\])?$} [$bterm getName] -> - index]} {
    lappend scan_inputs [list [expr {$index eq "" ? 0 : $index}] $bterm]
  } elseif {[regexp {^scan_out(\[(\d+)\])?$} [$bterm getName] -> - index]} {
    lappend scan_outputs [list [expr {$index eq "" ? 0 : $index}] $bterm]
  }
}
set scan_inputs [lmap entry [lsort -integer -index 0 $scan_inputs] {lindex $entry 1}]
set scan_outputs [lmap entry [lsort -integer -index 0 $scan_outputs] {lindex $entry 1}]
set chain_count [llength $scan_inputs]
if {[llength $scan_outputs] != $chain_count} {
  error "[llength $scan_inputs] scan inputs against [llength $scan_outputs] scan outputs"
}

# chains for each domain
# every smaller domain gets as few chains as its length limit allows, and the
# largest the rest; the constraints expect the order-entry chain last
set flop_count 0
set order {}
dict for {domain flops} $domains {
  incr flop_count [llength $flops]
  lappend order [list $domain [llength $flops]]
}
set order [lmap entry [lsort -integer -decreasing -index 1 $order] {lindex $entry 0}]
set chains_of [dict create]
set remaining $chain_count
foreach domain [lrange $order 1 end] {
  dict set chains_of $domain [expr {int(ceil([llength [dict get $domains $domain]] / double($chain_length_limit)))}]
  incr remaining -[dict get $chains_of $domain]
}
dict set chains_of [lindex $order 0] $remaining
if {$remaining * $chain_length_limit < [llength [dict get $domains [lindex $order 0]]]} {
  error "$chain_count scan ports are too few for $flop_count flops at $chain_length_limit a chain"
}

# bands, ordered by height within each domain
set chains {}
foreach domain $order {
  set count [dict get $chains_of $domain]
  set flops [lsort -integer -index 2 [dict get $domains $domain]]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set band [lsort -integer -index 1 [lrange $flops $first $last]]
    # a chain must not end on the first stage of a synchronizer
    for {set tail [expr {[llength $band] - 1}]} {$tail > 0} {incr tail -1} {
      if {![string match *stage_1* [[lindex $band $tail 0] getName]]} {
        break
      }
    }
    set band [concat [lreplace $band $tail $tail] [list [lindex $band $tail]]]
    lappend chains [list $domain [lmap flop $band {lindex $flop 0}]]
  }
}

# stitch
set longest 0
foreach chain $chains scan_input $scan_inputs scan_output $scan_outputs {
  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_input getName]]
    $scan_input connect $net
  }
  foreach flop [lindex $chain 1] {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_scan_out]
      [$flop findITerm QN] connect $net
    }
  }
  set tied [$scan_output getNet]
  $scan_output disconnect
  $scan_output connect $net
  remove_dangling $block $tied
  set longest [expr {max($longest, [llength [lindex $chain 1]])}]
  puts "scan chain [$scan_input getName] to [$scan_output getName]: [lindex $chain 0], [llength [lindex $chain 1]] flops"
}
puts "scan stitch: [llength $chains] chains, $flop_count flops, longest $longest"
