# outline
# frozen with the derivative's RTL: 4843 sites by 646 rows give a core of
# 261.522 by 174.420 um, at 50.00% for the six-lane netlist with scan flops
set frozen_sites 4843
set frozen_rows 646

# macro row
# The adjacency pair keeps a channel of its own, so the two price tables next
# to it stand alone, each facing a channel on its side toward the pair.
set macro_row {{P0 P1} {P2 -} {A0 A1} {- P3} {P4 P5}}

# pins
# at the places of release 2.0's views, whose LEF the chip's floorplan reads
set pin_table [file join [file dirname [info script]] l6_pins.txt]

# power grid
# Each bump feeds one point of an M7 strap of its own net, and the
# checkerboard gives each rail half of release 1.2's bumps. Wider M6 straps
# and M7 pairs at about half the pitch keep the drop at the adjacency tables
# within 3%; their pitches keep the straps within 25% of the M6 and of the M7
# tracks (24.0% and 23.4%).
set m6_width 0.416
set m6_pitch 4.59
set m7_pitch 5.76

# placement
# The egress queue and the FIFO are the densest logic of the derivative, and
# the route stage's global route overflowed over them. A site of padding on
# each side of their cells and a lower target density spread them. Once the
# lanes took their running books from two words of the frontier, most edges
# left over capacity lay inside the ranking, whose cells are padded too.
set place_density 0.56
set place_padding {u_egress.* 1 u_fifo.* 1 u_ranking.* 1}

# timing views
# On this layout points 3 fF apart read scan_out[11]'s early arc 0.54 ps
# low at 5 fF. The delay bends most at small loads, and the error of
# interpolation goes with the square of the spacing, so the points stand
# 2 fF apart up to 18 fF; 5 and 20 fF, where views-model-check reads the
# interpolation, stay between points.
set views_output_loads {0 2 4 6 8 10 12 14 16 18 21 24 30 40}
