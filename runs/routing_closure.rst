Global route overflow and hold repair volume
============================================

Two findings of the routing record were taken up on the layout of commit
feb0f06: global routing ended 12 gcell edges over its adjusted capacity
(9 after repair) and detailed routing was started anyway, and hold repair
added 5,609 buffers after the clock tree and 934 more on global routes.
Both were fixed in commit 6bc2c53. Trials were judged at global route, at
four threads, from the same synthesized netlist. Edge counts are for the
first global route and the one after repair.

Overflow
--------

The edges over capacity lay on M6 and M4 at the west edge of adjacency
table A0 (x 89.5 to 90.1 um, y 74.7 to 87 um), at its pin edge (x 105 to
106.6 um) and above the adjacency channel's mouth (y 102 um). Each was one
track over the 25% reserve, and the router ended its rounds there because
every such edge still had a free track (GRT-9010). Over the macros only M6
runs east to west, and the crossing wires crowded into the top of the
pair. The global routes over A0, counted at x = 95 um in 12 um bands from
the south edge, were these:

.. list-table::
   :header-rows: 1

   * - band (um)
     - 0-12
     - 12-24
     - 24-36
     - 36-48
     - 48-60
     - 60-72
     - 72-86
   * - M6 nets
     - 30
     - 6
     - 9
     - 11
     - 26
     - 73
     - 105

The top band holds the address and upper write-data pins of every macro
(y 62 to 84 um). The price tables' write bus, each bit one net to all four
price tables, crosses the adjacency pair there, and so do the frontier's
wires, since the frontier was placed in the gap west of A0 (4,563 of its
cells) and reaches the adjacency pins in the channel and the logic above.
The placer had also filled the 12 um channels with logic (2,150 cells in
the adjacency channel), which took the M4 pin access of both facing pin
edges. The nets over capacity at A0's corner were the write bus, lane 0
and lane 1 nets, and the frontier's and lanes' gated clock roots.

.. list-table::
   :header-rows: 1

   * - trial
     - edges
     - result
   * - as before
     - 12 / 11 (second seed 16 / 11)
     -
   * - routing-driven placement, reserve known to the placer
     - 12 / 11
     - no change: the placer's estimate stayed at 0.94 of its target
   * - frontier fenced above the adjacency pair
     - 1,204 and 505 after repair
     - failed
   * - 100 congestion rounds
     - 11
     - the router still stops at GRT-9010
   * - reserve of 15% on M5 to M7
     - 0
     - rejected: the router's fill estimate rose to 105%, over 100% on 0.6% of the die
   * - more reserve over the top of the macros
     - 112 to 114
     - failed
   * - one site of padding a cell
     - 50
     - failed
   * - corner blockages at the pair's outer top corners
     - 5 / 5 (second seed 16 / 2)
     -
   * - M6 corridor over the pair's top 24 um
     - 8 / 7
     -
   * - channel blockages
     - 8 / 8 (second seed 8 / 2)
     -
   * - channel and corner blockages
     - 0 / 0 (second seed 0 / 0)
     - 1 edge once the chains were restitched
   * - channel and corner blockages, corridor
     - 0 / 0 (second seed 0 / 0, third 1 / 1)
     - kept

The flow now puts a soft blockage over each channel and over each outer top
corner of the adjacency pair (8 um wide, from 16 um below the macro top to
8 um above it), and the M6 straps leave the top 24 um of the adjacency pair
free. The route stage stops when either global route ends with an edge
over capacity. With the restitched chains of the next section, both global
routes of the committed flow end with no edge over capacity at four
threads (``global route: no gcell edge over capacity``); the router's
tightest area asks for 95% of what detailed routing fills. The check was
seen to fail on the same flow without the corridor and at six threads (one
edge each). The margin is thin: the third seed above left one edge, so
another thread count or seed can stop the route stage.

Hold repair
-----------

Before repair, at the fast corner, 5,216 ends lay under the repair target
of 15 ps: 5,051 scan inputs, 153 data inputs (the ingress registers behind
``in_data``, whose minimum input delay counts from the mean clock arrival,
worst -42.9 ps) and 12 SRAM pins (worst -1.5 ps at an address pin). Of the
11,026 scan links, 3,874 joined two flops of one leaf net. The chains were
stitched by location before the tree, and the gated branches interleave
within each band, so most links crossed a leaf or a gate. Clock
reconvergence pessimism removal is on in the layout tool (for example
-11.3 ps on an ``oe_clk`` scan link) and in sign-off's timing (its hold
reports carry the same line).

The repair target is the 10 ps hold uncertainty plus the 15 ps margin. The
routed layout of 6f4da78 read +13.1 ps in the layout tool and +12.5 ps in
sign-off after repair to +15.0 ps on global routes, so 2 to 3.5 ps of the
margin are used between repair and sign-off. The margin was left as it is.
Hold repair that pads only ends under the margin changed nothing at this
stage (5,287 cells against 5,295).

After the tree, each chain now keeps its flops, its first and its last flop
(so no chain ends on a synchronizer's first stage) and takes the others
grouped by leaf net. Slew repair runs ahead of setup and hold repair at
every stage, because its faster drivers undo hold repair behind it (the
ECO record).

.. list-table::
   :header-rows: 1

   * - figure
     - feb0f06 flow
     - 6bc2c53 flow
   * - scan links within one leaf net
     - 3,874 of 11,026
     - 8,492 of 11,026
   * - hold buffers after the tree
     - 5,609
     - 2,053
   * - hold buffers in the final layout
     - 6,543
     - 2,488
   * - cells after repair on global routes, without fill
     - 59,936
     - 55,783
   * - setup, slow corner, detailed route (layout tool)
     - +44.8 ps
     - +67.3 ps
   * - hold, fast corner, detailed route (layout tool)
     - +12.2 ps
     - +13.8 ps

Sign-off figures of this layout are in the closing sign-off record.
