source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design ipe
source [file join [file dirname [info script]] timing.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# outline from the netlist
# plain flops are counted at the size of their scan twins, which replace them below
set site [[$db findMaster $tap_cell] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
    set master [$db findMaster SDF${edge}x${drive}_$suffix]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set rows [expr {round(sqrt($core_target / $aspect_ratio) / $row_height)}]
set sites [expr {round($core_target / ($rows * $row_height) / $site_width)}]
if {[info exists frozen_sites]} {
  set sites $frozen_sites
  set rows $frozen_rows
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "outline: cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%, aspect %.3f" \
  $core_width $core_height [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(TECH_TRACKS)
set_routing_layers -signal $signal_layers

# macro row
# macro_row lists the row's groups west to east by role (Pk is lane k's price
# table, Ak an adjacency table), each a west and an east slot around the
# group's channel; "-" leaves a slot empty
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set macro_of_role [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  if {[regexp {lane\W*(\d+)\W.*u_price} $name -> lane]} {
    dict set macro_of_role P$lane $inst
  } elseif {[regexp {u_adjacency_(\d+)} $name -> table]} {
    dict set macro_of_role A$table $inst
  } else {
    error "macro $name is neither a price nor an adjacency table"
  }
}
set row_roles [lsearch -all -inline -not -exact [concat {*}$macro_row] -]
if {[lsort $row_roles] ne [lsort [dict keys $macro_of_role]]} {
  error "macro_row holds [lsort $row_roles], the netlist [lsort [dict keys $macro_of_role]]"
}
set adjacency [lmap role [lsort [lsearch -all -inline -glob $row_roles A*]] {dict get $macro_of_role $role}]

# each group's pin edges face its channel, the row is flush with the west, south and east edges
set macro_master_db [$db findMaster $macro_master]
set macro_width [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_db getHeight] / double($dbu)}]
set group_count [llength $macro_row]
set spare [expr {$core_x1 - $core_x0 - [llength $row_roles] * $macro_width - $group_count * $channel_width}]
if {$spare < 0} {
  error "macro row does not fit the core width"
}
set group_gap [expr {$group_count > 1 ? $spare / ($group_count - 1) : 0.0}]
set row_order {}
set channels {}
set index 0
set group 0
foreach slots $macro_row {
  set channel_x0 ""
  foreach role $slots second {0 1} {
    if {$role eq "-"} {
      continue
    }
    set inst [dict get $macro_of_role $role]
    set x [expr {$core_x0 + $group * $group_gap + $index * $macro_width + ($group + $second) * $channel_width}]
    set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
    set orientation [expr {$second ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-36s %s at %.3f %.3f" [$inst getName] $orientation $x $core_y0]
    lappend row_order $inst
    set box [$inst getBBox]
    if {$second} {
      set channel_x1 [$box xMin]
      if {$channel_x0 eq ""} {
        set channel_x0 [expr {$channel_x1 - round($channel_width * $dbu)}]
      }
    } else {
      set channel_x0 [$box xMax]
      set channel_x1 [expr {$channel_x0 + round($channel_width * $dbu)}]
    }
    incr index
  }
  lappend channels [list $channel_x0 $channel_x1]
  incr group
}
set macro_top [expr {$core_y0 + $macro_height}]

# keep-outs
# A halo goes around each macro, and soft blockages over each channel and its
# mouth keep logic out of the room that the facing pin edges need to escape
# north. Logic placed in a channel took the M4 pin access of both edges, and
# global routing overflowed there. A partial blockage would cover the fixed
# taps, which fails check_placement.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $row_order {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
set row_box [[lindex $row_order 0] getBBox]
foreach channel $channels {
  lassign $channel channel_x0 channel_x1
  set blockage [odb::dbBlockage_create $block $channel_x0 [$row_box yMin] $channel_x1 [$row_box yMax]]
  $blockage setSoft
  set mouth_x0 [expr {$channel_x0 - round($channel_width / 2 * $dbu)}]
  set mouth_x1 [expr {$channel_x1 + round($channel_width / 2 * $dbu)}]
  set mouth_y0 [$row_box yMax]
  set blockage [odb::dbBlockage_create $block $mouth_x0 $mouth_y0 $mouth_x1 [expr {$mouth_y0 + round($mouth_depth * $dbu)}]]
  $blockage setSoft
}

# adjacency corners
# Wires from the logic beside the adjacency pair to the logic above it turn
# over the pair's outer top corners, where the M6 tracks over the macros
# meet the rows. Soft blockages keep those corners free of cells.
set corner [expr {round($corner_depth * $dbu)}]
set west_box [[lindex $adjacency 0] getBBox]
set east_box [[lindex $adjacency end] getBBox]
foreach {x0 x1} [list [expr {[$west_box xMin] - $corner}] [$west_box xMin] [$east_box xMax] [expr {[$east_box xMax] + $corner}]] {
  set blockage [odb::dbBlockage_create $block $x0 [expr {[$west_box yMax] - 2 * $corner}] $x1 [expr {[$west_box yMax] + $corner}]]
  $blockage setSoft
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# inputs and the core clock on the west edge, outputs and the order-entry clock on the east,
# all above the macro row; clk is fixed at the middle of the west edge
set die [$block getDieArea]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set pin_low [expr {ceil($macro_top + $macro_halo + 2.0)}]
set pin_high [expr {floor($die_y1 - 4.0)}]
set west_ports {}
foreach pattern {rst_n in_* scan_in* scan_en test_mode} {
  lappend west_ports {*}[lmap port [get_ports $pattern] {get_name $port}]
}
set east_ports {}
foreach pattern {oe_clk oe_rst_n out_* scan_out*} {
  lappend east_ports {*}[lmap port [get_ports $pattern] {get_name $port}]
}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name ne "clk" && $name ni $west_ports && $name ni $east_ports} {
    error "port $name has no edge"
  }
}
# A level with a pin table keeps the pins of its released views, so that a
# new netlist does not move them under the chip's floorplan.
if {[info exists pin_table]} {
  set handle [open $pin_table]
  set placed 0
  foreach line [split [read -nonewline $handle] \n] {
    if {[string match #* $line]} {
      continue
    }
    lassign $line name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
  }
  close $handle
  if {$placed != [llength [get_ports *]]} {
    error "pin table $pin_table places $placed pins of [llength [get_ports *]] ports"
  }
} else {
  place_pin -pin_name clk -layer $pin_layer -location [list 0 [expr {$die_y1 / 2}]] -force_to_die_boundary
  set_io_pin_constraint -pin_names $west_ports -region left:$pin_low-$pin_high
  set_io_pin_constraint -pin_names $east_ports -region right:$pin_low-$pin_high
  place_pins -hor_layers $pin_layer -ver_layers M5 -corner_avoidance 2
}

source [file join [file dirname [info script]] power_grid.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

report_design_area
write_db $::env(LAYOUT_DIR)/ipe_floorplan.odb
write_def $::env(LAYOUT_DIR)/ipe_floorplan.def
