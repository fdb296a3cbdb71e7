# scan chains by leaf
# Chains stitched by location before the tree link flops of different leaf
# and gated branches, whose skew made half of the scan links miss hold. Once
# the tree stands, each chain keeps its flops, its first and its last flop,
# and takes the rest grouped by leaf net, so that most links share a leaf.
# With scan_restitch_order tree the chains are formed anew instead.
set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_procs.tcl]
if {![info exists scan_restitch_order]} {
  set scan_restitch_order leaf
}

# the scan inputs that a net reaches, directly or through buffers
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

proc leaf_net {flop} {
  return [[[$flop findITerm CLK] getNet] getName]
}

proc shared_leaves {chains} {
  set shared 0
  foreach chain $chains {
    foreach previous [lrange $chain 0 end-1] next [lrange $chain 1 end] {
      if {[leaf_net $previous] eq [leaf_net $next]} {
        incr shared
      }
    }
  }
  return $shared
}

# each flop's scan input to the output of the flop before it
proc link_chain {order} {
  upvar #0 moved moved old_nets old_nets
  foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
    set scan_input [$flop findITerm SI]
    set source [[$previous findITerm QN] getNet]
    set old [$scan_input getNet]
    if {$old ne $source} {
      $scan_input disconnect
      $scan_input connect $source
      lappend old_nets [$old getName]
      incr moved
    }
  }
}

# chains as stitched
set chains {}
set chain_ports {}
set links 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set chain {}
  set net [$bterm getNet]
  while {[llength [set next [scan_loads $net]]] == 1} {
    lappend chain [lindex $next 0]
    set net [[lindex $next 0] findITerm QN]
    set net [$net getNet]
  }
  if {[llength $next] > 1} {
    error "scan chain from [$bterm getName] forks after [llength $chain] flops"
  }
  lappend chains $chain
  lappend chain_ports $bterm
  incr links [expr {[llength $chain] - 1}]
}
set before [shared_leaves $chains]

if {$scan_restitch_order eq "leaf"} {
  # new order and links
  set moved 0
  set orders {}
  set old_nets {}
  foreach chain $chains {
    set groups [dict create]
    foreach flop [lrange $chain 1 end-1] {
      dict lappend groups [leaf_net $flop] $flop
    }
    set order [list [lindex $chain 0]]
    dict for {leaf flops} $groups {
      lappend order {*}$flops
    }
    lappend order [lindex $chain end]
    link_chain $order
    lappend orders $order
  }
} elseif {$scan_restitch_order eq "tree"} {
  # chains along the clock tree
  # The flops of each clock domain are formed into chains anew. The core is
  # cut into tiles of scan_restitch_tile um, taken in a serpentine from the
  # scan ports, and in each tile the leaf groups follow the clock tree depth
  # first, so that a link between two leaves mostly joins leaves of one
  # branch, whose common clock path takes the derate away. The sequence is
  # then cut into the domain's chains, as even as they go.
  set dbu [$block getDbUnitsPerMicron]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # the clock net one buffer or clock gate above a net
  proc clock_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$inst findITerm CLK] getNet]
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      return [[$inst findITerm A] getNet]
    }
    return NULL
  }

  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }

  proc nearest {here positions} {
    set best 1e30
    foreach position $positions {
      set best [expr {min($best, [distance $here $position])}]
    }
    return $best
  }

  # 2-opt on an open path from a fixed start
  proc untangle {start places flops} {
    set points [concat [list $start] $places]
    set last [expr {[llength $points] - 1}]
    for {set pass 0} {$pass < 8} {incr pass} {
      set better 0
      for {set i 0} {$i < $last - 1} {incr i} {
        set a [lindex $points $i]
        set b [lindex $points [expr {$i + 1}]]
        set ab [distance $a $b]
        for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
          set c [lindex $points $j]
          if {$j < $last} {
            set d [lindex $points [expr {$j + 1}]]
            set gain [expr {$ab + [distance $c $d] - [distance $a $c] - [distance $b $d]}]
          } else {
            set gain [expr {$ab - [distance $a $c]}]
          }
          if {$gain > 0} {
            set points [concat [lrange $points 0 $i] [lreverse [lrange $points [expr {$i + 1}] $j]] [lrange $points [expr {$j + 1}] end]]
            set flops [concat [lrange $flops 0 [expr {$i - 1}]] [lreverse [lrange $flops $i [expr {$j - 1}]]] [lrange $flops $j end]]
            set b [lindex $points [expr {$i + 1}]]
            set ab [distance $a $b]
            set better 1
          }
        }
      }
      if {!$better} {
        break
      }
    }
    return $flops
  }

  # Below each tree net, the next to visit is the nearest of its branches and
  # its own flops, with scan_restitch_skew_cost um added for each ps by which
  # their mean clock falls later than scan_restitch_lead ps ahead of the
  # group taken last.
  proc walk_tree {net} {
    upvar #0 children children own own places places clocks clocks sequence sequence here here last_clock last_clock
    global dbu scan_restitch_skew_cost scan_restitch_lead
    set items {}
    if {[dict exists $own $net]} {
      lappend items own,$net
    }
    if {[dict exists $children $net]} {
      foreach child [dict get $children $net] {
        lappend items members,$child
      }
    }
    while {[llength $items]} {
      set best 0
      set best_cost 1e30
      foreach item $items position [lsearch -all $items *] {
        set cost [expr {[nearest $here [dict get $places $item]] / double($dbu)}]
        if {$last_clock ne ""} {
          set late [expr {[dict get $clocks $item] - $last_clock + $scan_restitch_lead}]
          set cost [expr {$cost + $scan_restitch_skew_cost * max(0.0, $late)}]
        }
        if {$cost < $best_cost} {
          set best $position
          set best_cost $cost
        }
      }
      set item [lindex $items $best]
      set items [lreplace $items $best $best]
      set name [string range $item [expr {[string first , $item] + 1}] end]
      if {[string match members,* $item]} {
        walk_tree $name
        continue
      }

      # the net's own flops, nearest first, then untangled
      set flops [dict get $own $name]
      set order {}
      set entry $here
      while {[llength $flops]} {
        set next 0
        set next_distance 1e30
        foreach flop $flops position [lsearch -all $flops *] {
          set step [distance $here [centre $flop]]
          if {$step < $next_distance} {
            set next $position
            set next_distance $step
          }
        }
        set flop [lindex $flops $next]
        lappend order $flop
        set here [centre $flop]
        set flops [lreplace $flops $next $next]
      }
      set order [untangle $entry [lmap flop $order {centre $flop}] $order]
      lappend sequence {*}$order
      set here [centre [lindex $order end]]
      set last_clock [dict get $clocks $item]
    }
  }

  proc net_sinks {net} {
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    return $sinks
  }

  # where each chain's scan input and scan output join it
  # The scan output may hang behind a port buffer. A buffer whose output net
  # also feeds logic stays on the old flop, because moving it would hand that
  # logic the new flop, so the port side of it moves instead.
  set heads {}
  set tails {}
  foreach chain $chains port $chain_ports {
    lappend heads [[[lindex $chain 0] findITerm SI] getNet]
    regexp {^scan_in(.*)$} [$port getName] -> index
    set output [$block findBTerm scan_out$index]
    if {$output eq "NULL"} {
      error "no scan_out$index for [$port getName]"
    }
    set last_net [[[lindex $chain end] findITerm QN] getNet]
    set hook $output
    set net [$output getNet]
    while {$net ne $last_net} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        error "scan_out$index is not driven by the last flop of its chain"
      }
      if {[net_sinks $net] > 1} {
        break
      }
      set hook [[$driver getInst] findITerm A]
      set net [$hook getNet]
    }
    lappend tails $hook
  }

  # chains by clock domain, in port order
  set domains [dict create]
  foreach chain $chains index [lsearch -all $chains *] {
    set roots {}
    foreach flop $chain {
      set net [[$flop findITerm CLK] getNet]
      while {[set parent [clock_parent $net]] ne "NULL"} {
        set net $parent
      }
      lappend roots [$net getName]
    }
    set roots [lsort -unique $roots]
    if {[llength $roots] != 1} {
      error "scan chain from [[lindex $chain_ports $index] getName] is clocked from [llength $roots] roots"
    }
    dict lappend domains [lindex $roots 0] $index
  }

  set orders [lrepeat [llength $chains] {}]
  set tile [expr {int($scan_restitch_tile * $dbu)}]
  set core_area [$block getCoreArea]
  dict for {root indices} $domains {
    # mean clock arrival at FF, the earliest of the corners
    set arrival_of [dict create]
    set groups [dict create]
    foreach index $indices {
      foreach flop [lindex $chains $index] {
        dict set arrival_of $flop [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]
        dict lappend groups [leaf_net $flop] $flop
      }
    }

    # tiles, in a serpentine from the scan ports
    # each leaf group goes to the tile that holds its centre
    set tiles [dict create]
    dict for {leaf flops} $groups {
      set sum_x 0
      set sum_y 0
      foreach flop $flops {
        lassign [centre $flop] x y
        incr sum_x $x
        incr sum_y $y
      }
      set row [expr {([$core_area yMax] - $sum_y / [llength $flops]) / $tile}]
      set column [expr {($sum_x / [llength $flops] - [$core_area xMin]) / $tile}]
      dict lappend tiles [list $row [expr {$row % 2 ? -$column : $column}]] $leaf
    }
    set tile_order [lsort -integer -index 1 [dict keys $tiles]]
    set tile_order [lsort -integer -index 0 $tile_order]

    set sequence {}
    set here [centre [lindex $chains [lindex $indices 0] 0]]
    set last_clock ""
    foreach key $tile_order {
      # clock tree above the tile's flops
      set children [dict create]
      set members [dict create]
      set own [dict create]
      foreach leaf [dict get $tiles $key] {
        foreach flop [dict get $groups $leaf] {
          set net [[$flop findITerm CLK] getNet]
          dict lappend own [$net getName] $flop
          dict lappend members [$net getName] $flop
          while {[set parent [clock_parent $net]] ne "NULL"} {
            dict lappend members [$parent getName] $flop
            if {![dict exists $children [$parent getName]] || [$net getName] ni [dict get $children [$parent getName]]} {
              dict lappend children [$parent getName] [$net getName]
            }
            set net $parent
          }
        }
      }

      set places [dict create]
      set clocks [dict create]
      foreach kind {members own} {
        dict for {net flops} [set $kind] {
          dict set places $kind,$net [lmap flop $flops {centre $flop}]
          set total [tcl::mathop::+ {*}[lmap flop $flops {dict get $arrival_of $flop}]]
          dict set clocks $kind,$net [expr {$total / double([llength $flops])}]
        }
      }
      walk_tree $root
    }

    # cut into the domain's chains, as even as they go
    set count [llength $indices]
    set total [llength $sequence]
    if {$total > $count * $chain_length_limit} {
      error "$total flops of $root do not fit $count chains of $chain_length_limit"
    }
    foreach index $indices part [lsearch -all $indices *] {
      set order [lrange $sequence [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
      # a chain must not end on the first stage of a synchronizer
      for {set tail [expr {[llength $order] - 1}]} {$tail > 0} {incr tail -1} {
        if {![string match *stage_1* [[lindex $order $tail] getName]]} {
          break
        }
      }
      set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
      lset orders $index $order
    }
  }

  # links
  set moved 0
  set old_nets {}
  foreach order $orders head $heads tail $tails {
    set scan_input [[lindex $order 0] findITerm SI]
    if {[$scan_input getNet] ne $head} {
      set old [$scan_input getNet]
      $scan_input disconnect
      $scan_input connect $head
      lappend old_nets [$old getName]
      incr moved
    }
    link_chain $order
    set last_net [[[lindex $order end] findITerm QN] getNet]
    # the port buffer is dont_touch, which would refuse the move
    if {[$tail getNet] ne $last_net} {
      set kept [expr {[catch {$tail getInst} port_buffer] ? 0 : [$port_buffer isDoNotTouch]}]
      if {$kept} {
        $port_buffer setDoNotTouch 0
      }
      $tail disconnect
      $tail connect $last_net
      if {$kept} {
        $port_buffer setDoNotTouch 1
      }
    }
  }
} else {
  error "scan_restitch_order $scan_restitch_order: leaf or tree"
}

# buffers left without loads
# every flop's output still feeds the next scan input, so the removal
# stops at the flops
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    remove_dangling $block $net
  }
}
puts "scan restitch: [llength $chains] chains, $moved of $links links moved, links on one leaf net $before before, [shared_leaves $orders] after"
