# scan chains by leaf
# Chains stitched by location before the tree link flops of different leaf
# and gated branches, whose skew made half of the scan links miss hold. Once
# the tree stands, each chain keeps its flops, its first and its last flop,
# and takes the rest grouped by leaf net, so that most links share a leaf.
set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_procs.tcl]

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

# chains as stitched
set chains {}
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
  incr links [expr {[llength $chain] - 1}]
}
set before [shared_leaves $chains]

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
  lappend orders $order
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
