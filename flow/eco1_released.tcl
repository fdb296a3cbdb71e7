read_db $::env(ECO1_RELEASED_DB)
set block [ord::get_db_block]
set output $::env(ECO1_CONES_DIR)

write_verilog $output/released.v

# places of the sequential cells and the ports, for the scan plan; names as
# the netlist spells them
set places [open $output/released_places.txt w]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getMaster] isSequential]} {
    lassign [$inst getLocation] x y
    puts $places "[string map {\\ {}} [$inst getName]] $x $y"
  }
}
foreach bterm [$block getBTerms] {
  lassign [$bterm getFirstPinLocation] found x y
  if {$found} {
    puts $places "[$bterm getName] $x $y"
  }
}
close $places
