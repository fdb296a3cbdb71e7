Global route margin
===================

The routing closure record left both global routes without an edge over
capacity at four threads and the default placement, with a thin margin.
This record measures that margin, derives the floorplan's keep-outs from
track supply and net demand, and tries the floorplan changes that the
derivation pointed to. All runs are on the working tree of commit 46d833b,
from its synthesized netlist. The committed floorplan is unchanged, and
the flow with the changes below gives the same placement, tree and routed
DEF as 46d833b, byte for byte. Its layout scripts are those of commit
6f36756, on which the runs at four threads, at eight threads and at
draws 2 and 3 were repeated with the same figures.

Margin report and placement draws
---------------------------------

The route stage now prints, after each global route, the wires that it
counted on each layer, the tightest gcell edge with its free tracks, the
tracks that blockages and the reserve leave it and its wires, and the
number of full edges. It still stops on any edge over capacity, both from
the router's report and from its own count. The wire count equals the
router's demand on every layer once a trunk net is counted at three M6
or M7 tracks, its width and both double spacings. Of the edges with the
fewest free tracks, the one whose neighbours across the same cut are
fullest is named.

.. code-block:: text

   global route: tightest gcell edge M4 (162.45 123.69) (163.59 124.26) um, 0 free of the 6 tracks
   that blockages and the reserve leave (12 in the gcell), 6 wires, 0 free within two gcells across the cut
   global route: 281722 gcell edges with wires, 6043 of them full, 0 over capacity
   global route: no gcell edge over capacity

``PLACE_SEED=N`` on make's command line draws another placement. The seed
is one of the place stage's inputs, so a change of it redoes the
placement, and without it the placer's own draw stands (placing again
without it gave the default DEF back).

Derivation
----------

The counts are in the specification, Floorplan and physical plan. In
short, the channels, the mouths and the corners use at most 41% of their
tracks in any of three draws, while the adjacency pair's M6 bands at its
west edge reach 86% (top 24 um) and 94% (bottom 12 um). The write bus
(80 live nets, each to all four price tables), the far lanes' addresses
and the enables are about half of the top band's wires. The bottom band
carries the read data of the low words toward logic in the west gap, and
lanes' nets.

The reserve is taken from each 0.57 um gcell and rounded down, so M6 and
M7 keep 6 of their 9 tracks there (33%), against 9 of 12 on M4 and M5. The
clock trunk's double spacing costs three M6 or M7 tracks a net, 24,147 M6
and 18,954 M7 edge tracks at the default draw, 15% and 21% of those
layers' demand.

Cause
-----

Over seven placement draws the global route ended over capacity in five,
at places that change from draw to draw. The router ends its rounds after
its sixth extra iteration when every edge over the reserve still has a
free track, so a draw passes only if the first rounds bring
the overflow to nothing. The placements fall into two kinds. In draws 1
and 2 lanes 0 and 1 lie west of the pair and the frontier east of it, and
at most one edge is left. In draws 3, 5 and 6 all four lanes lie east of
the pair and the frontier west of it, so the 176 read and address nets of
lanes 0 and 1 run from the west channel across the pair, and 5 to 17
edges are left, above the adjacency mouth and in the ranking. Draws 4 and
7 were not looked at. In draws 1 to 3 the router's own estimate puts its
tightest area at 94 to 95% of what detailed routing can fill, passing or
not.

Runs
----

The committed flow, ``make BUILD=DIR THREADS=T PLACE_SEED=N route`` with
the technology and synthesis folders copied in (``make THREADS=4 route``
for the default draw). The figures are those of the first global route.
At 46d833b the stage printed only ``global route: no gcell edge over
capacity`` and had no placement seed, and its layout is the same, so the
default-draw rows hold for it too.

.. list-table::
   :header-rows: 1

   * - threads, draw
     - edges over capacity
     - tightest edge, free of left tracks
     - full edges
   * - 4, default
     - 0 (0 after repair)
     - M4 (162.45 123.69) um, 0 of 6
     - 6,043 (6,036)
   * - 8, default
     - 0 (0), same DEF as at four threads
     - M4 (162.45 123.69) um, 0 of 6
     - 6,043 (6,036)
   * - 4, draw 2
     - 1, stage stops
     - M6 (88.92 6.84) um, -1 of 5
     - 6,832
   * - 4, draw 3
     - 17 (16 in the router's report, which counts a gcell once)
     - M4 (123.69 101.46) um, -1 of 6
     - 6,889
   * - 4, draws 4 to 7
     - 0, 12, 5, 1
     - M4 (153.90 124.26), M4 (153.90 125.40), M4 (82.65 114.00),
       M6 (106.02 74.67) um
     - 5,828, 8,617, 8,767, 6,849

The default draw meets the stage's rule at four and eight threads. Draw 2,
the other draw that the check asks for, leaves one M6 edge at the pair's
bottom west corner, so the three runs do not all end clean.

Trials
------

Each trial ran the draws shown with the change in the working tree, with
``make BUILD=build/runs/NAME THREADS=4 PLACE_SEED=N route``, and was
taken out again. Edge counts are for the first global route, draws in
the order default, 2, 3 and so on.

.. list-table::
   :header-rows: 1

   * - trial
     - edges over capacity
     - result
   * - committed floorplan
     - 0, 1, 17, 0, 12, 5, 1
     - kept
   * - M6 straps left out over the whole pair and its channel above the
       lowest strap pair, which feeds the supply pins
     - 1, 1, 8, 0, 2, 6, 0
     - pair's bottom band 94% to 85%, top band 86% to 83%; the default
       draw fails in the ranking
   * - adjacency pair at the west end, with that corridor
     - 1, 0, 2, 17, 6, 1, 22
     - setup on global routes +22.8 ps against +62.5 ps, failed
   * - adjacency pair at the east end, with that corridor
     - 3, 16, 0, 3, 10, 3, 7
     - failed
   * - west gap 22 um, east gap 62 um, with that corridor
     - 17, 34, 9, 7, 7, 25, 11
     - the pair's west edge overflows, failed
   * - placement density 0.50, with that corridor
     - 10, 2, 0
     - failed
   * - reserve known to the placer, routability target 0.85, with that
       corridor
     - 1, 1, 13 (with routability-driven placement 1, 0, 5)
     - the placer hardly moves cells, failed
   * - net weight 2 on nets between a price table and its own lane, with
       that corridor
     - 3, 10, 7, 0, 5 (draws default, 2, 3, 5, 6)
     - lanes come west in four draws, but the bottom band overflows,
       failed
   * - half-die regions for the lanes of each side
     - placement stops
     - the placer closes a region to all other cells and finds no room for them
   * - global route without timing, on the corridor trial's placements
     - 0, 11, 0, 4 (draws 2, 3, 5, 6)
     - against 1, 8, 2, 6, failed
   * - reserve of 22% on M6 and M7 (7 of 9 tracks), with that corridor
     - 0, 0, 4, 0, 0, 1, 0
     - the fill estimate reaches 105%, setup on global routes +14 to
       +35 ps, not taken

The reserve is a routing setting outside the floorplan, so the last trial
only shows how much the rounding weighs.

Timing
------

``signoff run signoff/ipe.toml --only slack,electrical,routing --out
build/signoff/slack -j 4`` on the layout of ``make THREADS=4 gds``
passed all three checks with the figures of the last sign-off: setup
+70.2 ps (SS), +311.5 ps (TT) and +392.1 ps (FF), hold +40.7 ps (SS),
+24.0 ps (TT) and +12.7 ps (FF), in the functional mode. ``make
check-floorplan`` passed, and ``signoff run signoff/ipe.toml --early
build/layout/ipe_place.def --out build/signoff/early -j 4`` passed its
five checks.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - route stage
     - draw 3
     - ``global route: 16 gcell edges over capacity``, make stops
   * - the stage's own count
     - draw 3's global route with the router's report left out
     - ``17 gcell edges over capacity``
   * - the stage's own count
     - a database that has not been globally routed
     - ``no gcell grid after the global route``
   * - floorplan check
     - ``--lanes 6``, and a lane header without a number
     - ``FAIL macro order``, and ``no lane count in ...``, exit 1
   * - placement seed, plain OpenROAD form
     - ``PLACE_SEED=2`` without the layout tool's hooks
     - ``the placer takes no seed``

Not done
--------

The three runs that the margin asks for do not all end clean, and no
floorplan change tried made more draws clean. The lanes' placement,
the reserve's rounding on M6 and M7 and the trunk's spacing weigh more
than the keep-outs. Six threads, the IR drop, detailed routing of the
failing draws and a whole sign-off were not run.
