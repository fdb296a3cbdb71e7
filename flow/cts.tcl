source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

read_db $::env(LAYOUT_DIR)/ipe_place.odb
source [file join [file dirname [info script]] timing.tcl]
tool_stage_settings
set block [ord::get_db_block]
set start [clock seconds]

# port buffers
# An input that meets logic, or an output that logic drives, gets a buffer at
# the port. Those placed so far would be taken out by repair, so they are kept
# by dont_touch.
set dbu [$block getDbUnitsPerMicron]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set bterm [$block findBTerm [get_name $port]]
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|DFF|SDF)} [$master getName]] && ![$master isBlock]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  # bus brackets would become escaped names, which the parasitics of other
  # tools then fail to match
  set stem [string map {[ _ ] {}} [get_name $port]]
  set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name port_buffer_$stem -net_name port_$stem]
  set_dont_touch $buffer
  puts "port buffer on [get_name $port]"
}

# layers
# the trunk, which reaches no register or macro, goes on M6 and M7, and the
# other clock nets with it unless clock_route_layers opens more
set_routing_layers -signal $signal_layers -clock [string map {: -} $clock_route_layers]
set_wire_rc -clock -layer M5

# memory clock pins
# The tree builder would put the memories on a tree of their own, clocked well
# ahead of the registers, so their clock pins are taken off the net here and
# joined to the register tree once it is built.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend memories $inst
  }
}

# tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -apply_ndr none {*}[tool_cts_options]
puts "clock tree: [expr {[clock seconds] - $start}] s"

# leaf buffers of the ungated clk tree, those that drive flops
set leaves {}
set nets [list [$block findNet clk]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set drives_registers 0
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && ![regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]} {
        set drives_registers 1
      }
    }
    if {$drives_registers} {
      lappend leaves $inst
    }
    lappend nets $output
  }
}
puts "clk leaf buffers: [llength $leaves]"

# each memory gets a buffer of its own beside the nearest leaf buffer,
# fed from that buffer's input, so it sits at the depth of the registers;
# clock_memory_tap_level moves the feed that many buffers up the tree
set index 0
foreach memory $memories {
  set pin [$memory findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  for {set level 0} {$level < $clock_memory_tap_level} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  $pin connect $feed
  insert_buffer -buffer_cell $clock_memory_buffer -load_pins [get_pins [$memory getName]/clk] \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + 1.0}]] \
    -buffer_name clock_memory_$index -net_name clock_memory_$index
  puts [format "memory %s: leaf %s at %.1f um, fed from %s" [$memory getName] [$best getName] \
    [expr {$best_distance / double($dbu)}] [$feed getName]]
  incr index
}

# trunk rule
# Nets whose every load is a tree buffer get double spacing on M6 and M7. The
# width stays at the minimum, because the width table of these layers allows
# 32 nm and then 160 nm, and the router would draw a 64 nm wire as taper.
create_ndr -name clock_trunk -spacing [list $clock_trunk_layers *2]
set trunk_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set trunk 0
      }
    }
  }
  if {$trunk && $loads} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
  }
}
puts "trunk nets under clock_trunk: $trunk_count"

source [file join [file dirname [info script]] scan_restitch.tcl]

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage "clock tree, before repair"

# repair at both corners
# slew first, because its faster drivers shorten paths that hold repair must see
repair_design_with_scan
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
puts "repair: [expr {[clock seconds] - $start}] s"

write_db $::env(LAYOUT_DIR)/ipe_cts.odb
write_def $::env(LAYOUT_DIR)/ipe_cts.def

estimate_parasitics -placement
report_stage "clock tree, repaired"
report_cts
puts "total: [expr {[clock seconds] - $start}] s"
