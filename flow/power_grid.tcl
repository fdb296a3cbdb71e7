add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2 along the rows, M5 and M6 straps, M7 straps that carry the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default cut arrays between M6 and M7 break the V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# macro grid
# M5 straps over each memory reach its M4 supply pins
define_pdn_grid -name memory -macro -cells $macro_master -voltage_domains CORE -grid_over_boundary -halo 0.1
add_pdn_stripe -grid memory -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.0
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}

# crossing corridor
# Over the macros only M6 runs east to west. The top of the adjacency pair,
# where the address and upper write-data pins of every macro sit, is crossed
# by the price tables' write bus and by the frontier's wires to the logic
# above, so the M6 straps leave that band free. The pair keeps its M6 feed
# below it. The grid generator cuts its straps around an obstruction, which
# is removed again once the grid stands.
set tech [ord::get_db_tech]
set corridor [expr {round($m6_corridor * $dbu)}]
set corridor_obstructions {}
foreach inst $adjacency {
  set box [$inst getBBox]
  lappend corridor_obstructions [odb::dbObstruction_create $block [$tech findLayer M6] \
    [$box xMin] [expr {[$box yMax] - $corridor}] [$box xMax] [$box yMax]]
}

pdngen

foreach obstruction $corridor_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# strap share of the M6 and M7 tracks, counted as the target check counts it:
# a track is taken when a wire of minimum width on it would sit closer to a
# strap than the spacing that the strap's width asks for
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set half_track [expr {[$layer getWidth] / 2}]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    set low [$core yMin]
    set high [$core yMax]
    set tracks [[$block findTrackGrid $layer] getGridY]
  } else {
    set low [$core xMin]
    set high [$core xMax]
    set tracks [[$block findTrackGrid $layer] getGridX]
  }
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer || [$box isVia]} {
          continue
        }
        if {$horizontal} {
          set across [list [$box yMin] [$box yMax]]
          set along [expr {[$box xMax] - [$box xMin]}]
        } else {
          set across [list [$box xMin] [$box xMax]]
          set along [expr {[$box yMax] - [$box yMin]}]
        }
        set width [expr {[lindex $across 1] - [lindex $across 0]}]
        if {$along <= $width} {
          continue
        }
        set reach [expr {[$layer getSpacing $width] + $half_track}]
        lappend spans [list [expr {[lindex $across 0] - $reach}] [expr {[lindex $across 1] + $reach}]]
      }
    }
  }
  set taken 0
  set total 0
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    incr total
    foreach span $spans {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
        incr taken
        break
      }
    }
  }
  set share [expr {double($taken) / $total}]
  puts [format "strap share %s: %d of %d tracks under %d straps, %.1f%%" $layer_name $taken $total [llength $spans] [expr {100 * $share}]]
  if {$share > $strap_share_limit} {
    error "straps take more than [expr {100 * $strap_share_limit}]% of the $layer_name tracks"
  }
}
