Placement of the six-lane derivative
====================================

All runs are on the working tree of commit e4c8613 with the derivative's
netlist of the trial synthesis record (66,530 cells). The placer's own draw
was placed by ``make l6-place``, as part of ``make l6-gds THREADS=4``, in
``build/l6/layout``, and the five other draws by ``make l6-draws
THREADS=4`` (``PLACE_SEED`` 2 to 6, each in ``build/l6/draw_N``). The own
draw came out the same at eight threads and from an empty build folder
(``make l6-place BUILD=...``, synthesis included). PLACE_SEED=1 gave the placer's own draw again,
with the same counts, so it is not one of the six. Placement times the
slow corner with the real clocks, scan flops, clock gates, 5% derates and
the clock uncertainty of the constraints, on ideal clock networks and
estimated wires.

Placed timing
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - placer's own draw
   * - placed instances, with taps
     - 81,312
   * - utilization after placement
     - 52%
   * - setup WNS, slow corner
     - -3.1 ps
   * - setup TNS
     - -6.0 ps
   * - worst path
     - ``u_frontier.issue_cycle[2]`` to ``g_lane[0].u_lane.cand_book[1]``

The own draw is within the requirement of 5% of the period (no worse than
-62 ps). Draw 5 is not, at -115.9 ps on the same kind of path, from
``u_frontier.issue_cycle[2]`` to ``g_lane[2].u_lane.cand_book[54]``:

::

   u_frontier.issue_cycle[2]$_DFF_P_/QN   81.2   SDFHx1
   _22451_/Y (INVx2, fanout 18)          291.3
   _22837_/Y (OR2x2, fanout 12)          359.7
   g_lane[2].u_lane._3714_/CON (FAx1)    770.0   slew 246 ps
   g_lane[2].u_lane._3914_/CON (FAx1)    947.5
   cand_book[54]$_DFF_P_/D              1274.4   required 1158.5

The frontier's ``slot_number`` (issue cycle times six plus the lane, a
compare with 8 and a subtraction) feeds each lane's slot and group, and the
lane's cycle then runs through its adders into ``cand_book``. The route
stage's repairs take draw 5 to +11.6 ps at its first global route, so the
miss is a placement figure, not an end point that stays open. The path
would lose its frontier part if the frontier registered each lane's slot
next to ``issue_cycle``, computed from ``cycle`` in the cycle before (42
flops). The RTL of this run does not have that change.

Global route at six draws
-------------------------

Each draw was taken through the clock tree and the route stage's global
route and repair (``make global-route``), which count gcell edges over
capacity with the route's reserve of 25%. With ``ROUTE_OVERFLOW=allow``
the stage goes on over capacity so that both routes are timed, and the
target fails on any overflow. Setup is at the slow corner on the first
global route. The first columns are the flow as it stands, whose clock
nets may take M4 to M7; the last two are the same draws with the clock
nets held to M6 and M7, as in release 1.1.

.. list-table::
   :header-rows: 1

   * - draw
     - over capacity, first global route
     - after repair
     - setup at global route
     - placement WNS
     - clock nets on M6 and M7 only, first and after repair
   * - placer's own
     - 20
     - 12
     - +44.5 ps
     - -3.1 ps
     - 67, 60
   * - 2
     - 56
     - 43
     - +24.9 ps
     - +2.8 ps
     - 96, 75
   * - 3
     - 173
     - 172
     - +17.8 ps
     - +31.2 ps
     - 2,165, 1,151
   * - 4
     - 81
     - 55
     - -25.1 ps
     - -14.1 ps
     - 121, 105
   * - 5
     - 30
     - 26
     - +11.6 ps
     - -115.9 ps
     - 81, 78
   * - 6
     - 33
     - 28
     - +12.9 ps
     - +28.7 ps
     - 47, 39

No draw is free of overflow, so the requirement of six clean draws is not
met. The overflow lies on the horizontal layers (M2, M4 and M6), while the
vertical layers keep room (M3 29%, M5 16% and M7 19% of their resources at
the own draw). Holding every clock net to M6 and M7 had filled the M6
tracks over the egress queue, whose 70 gated branches have 401 leaf
nets, and opening M4 and M5 to them took 30 to 92% of the overflow of the
first global route away.
What remains lies over the logic above the adjacency pair, where the
frontier's broadcast nets and their repair buffers meet the lanes (12
edges at the own draw, around 140 to 160, 100 to 120 um), and in draw 3
over the ranking, where the placer split the egress and FIFO into two
parts at the north-west and north-east corners. The detailed router
closed the own draw with no violation in both forms.

The placement settings of the derivative (a target density of 0.56 and one
site of padding on each side of the egress and FIFO cells) were kept
because they lowered the overflow at five of the six draws against release
1.1's settings (0.62, no padding):

.. list-table::
   :header-rows: 1

   * - draw
     - 0.62, no padding
     - 0.56, egress and FIFO padded
   * - placer's own
     - 180
     - 62
   * - 2
     - 171
     - 96
   * - 3
     - 1,822
     - 2,165
   * - 4
     - 202
     - 121
   * - 5
     - 187
     - 81
   * - 6
     - 158
     - 47

Both columns have the clock nets on M6 and M7 only. The own draw's
figures were taken with the LVT tree of the first clock tree run (62 with
the padding, 67 with the SLVT tree); draws 2 to 6 have the SLVT tree in
both columns.

Track count
-----------

``make l6-track-count`` (``flow/track_count.tcl``) repeats the route
stage's first global route on a draw's clock tree database and counts, on
the gcell edges across each cut, the tracks that straps, blockages and the
reserve leave and the wires on them. The ranges are over the six draws;
the frontier's region is the middle 90% of its cells in x and y, so its
cuts move with the draw.

.. list-table::
   :header-rows: 1

   * - place
     - layers
     - tracks after straps and reserve
     - wires (six draws)
     - use
   * - P2's top 24 um, cut over the table
     - M6
     - 200
     - 110 to 192
     - 55 to 96%
   * - A0's top 24 um, cut over the table
     - M6
     - 252
     - 111 to 202
     - 44 to 80%
   * - adjacency pair's west edge, top 24 um
     - M6
     - 252
     - 106 to 209
     - 42 to 83%
   * - adjacency pair's east edge, top 24 um
     - M6
     - 252
     - 130 to 180
     - 52 to 71%
   * - P3's top 24 um, cut over the table
     - M6
     - 200
     - 77 to 163
     - 38 to 82%
   * - P1 and P4, top 24 um
     - M6
     - 200
     - 64 to 89
     - 32 to 44%
   * - A0, A1 and P2, below the top band
     - M6
     - 517
     - 87 to 359
     - 17 to 69%
   * - P0 and P5, whole height
     - M6
     - 200 and 517
     - 0 to 2
     - 0 to 1%
   * - beside the frontier, west, above the row
     - M2, M4, M6
     - 2,945 to 3,546
     - 631 to 1,911
     - 18 to 59%
   * - beside the frontier, east, above the row
     - M2, M4, M6
     - 2,945 to 3,300
     - 627 to 2,123
     - 20 to 71%
   * - beside the frontier, over the row
     - M6
     - 717 to 769
     - 0 to 265
     - 0 to 37%
   * - over the macro row's top edge
     - M3, M5, M7
     - 8,093
     - 1,813 to 2,216
     - 22 to 27%
   * - above the frontier
     - M3, M5, M7
     - 10,359 to 10,443
     - 2,671 to 3,534
     - 26 to 34%

The price tables' write bus crosses every table's top band, so the bands
of P2, the adjacency pair and P3, which also carry the lanes' and the
frontier's wires, are the fullest cuts of the floorplan at up to 96%. The
cuts beside the frontier stay under 75% in every draw, so the 720 broadcast
nets alone do not fill them. The overflowing edges are local and lie
elsewhere, as the draws show.

Trials that were not kept
-------------------------

Each was judged at the route stage's global route of the own draw, with
the clock tree of its time, the clock nets on M6 and M7 unless noted.

.. list-table::
   :header-rows: 1

   * - trial
     - edges over capacity
     - result
   * - release 1.1's settings
     - 180
     - the reference
   * - routability-driven placement
     - 180
     - no change: the placer's own global route sees no reserve
   * - routability-driven placement, the reserve known to the placer
     - 225
     - failed
   * - density 0.56
     - 125
     - kept with the padding below
   * - density 0.56 and routability with the reserve
     - 117
     - failed
   * - one site of padding on the egress and FIFO cells, density 0.62
     - 160
     - kept with density 0.56 (62)
   * - the same at density 0.50
     - 62
     - no gain over 0.56
   * - one site of padding on every cell, density 0.62
     - 117
     - failed
   * - scan chains restitched in order of clock arrival
     - 36,099
     - hold buffers 4,182 to 1,334, but the links cross the core
   * - the same in bands of 20 ps, each band west to east and back
     - 285
     - hold buffers 3,947, failed
   * - fence for the egress and FIFO in the north-east corner
     - 44,133
     - the placer keeps every other cell out, failed
   * - clock nets on M4 to M7 (with the SLVT tree)
     - 20
     - kept; draws 2 to 6 as in the table above
   * - the same, with one site of padding on the frontier's cells too
     - 62 (draw 3: 13)
     - better at draw 3, worse at the own draw, not kept
   * - the same, with the gaps between the macro groups kept free of
       cells up to 60 um above the south edge
     - 52 (draw 2: 82)
     - worse at both draws, not kept

The scan trials followed the hold repair at the clock tree stage, which
puts about 4,000 buffers (3,564 ends at the own draw), 2,700 of them in the
band of the egress, the FIFO and the ranking, most on scan links from one
leaf net to another.
