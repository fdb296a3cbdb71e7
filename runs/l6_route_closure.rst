Global route closure of the six-lane derivative
===============================================

The route stage's global route of the derivative kept gcell edges over
capacity after its repair at all six placement draws (12, 43, 172, 55, 26
and 28 edges at the placer's own draw and draws 2 to 6, run record
Placement of the six-lane derivative). The edges lie on the horizontal
layers M2, M4 and M6, while the vertical layers keep room. The cells and
nets under them were counted at the own draw and draw 3, and placement
changes were judged at all six draws. All runs are on the working tree of
commit 81c60ee with the derivative's netlist of that commit, and the
counts and pictures below are of that commit's settings.

Where the overflow lies
-----------------------

``flow/route_map.tcl`` repeats the route stage's first global route on a
draw's clock tree database, with the same layers, reserve and
adjustments, and then its repair and incremental route. After each route
it writes every gcell edge's tracks, the router's usage and the wires on
it, and it counts the cells in and around the edges over capacity and the
nets through them. The counts of both routes matched those of the route
stage exactly (own draw 20 and 12, draw 3 173 and 172). A cell is counted
under an edge when its centre lies in one of the edge's two gcells, and
near it within two gcells around them (a window of about 3 by 3.4 um).

::

   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 TECH_LEF=build/tech/asap7_tech_m7.lef \
     TECH_TRACKS=build/tech/make_tracks.tcl TECH_RC=build/tech/setRC.tcl \
     TECH_RULES=build/tech/rcx_patterns.rules NETLIST=build/l6/synth/ipe.v \
     SDC_FILE=constraints/ipe_func.sdc LAYOUT_HOOKS=tools/layout_hooks.tcl \
     LAYOUT_SETTINGS=flow/l6_settings.tcl ROUTE_SETTINGS=flow/l6_route_settings.tcl \
     LAYOUT_DIR=build/l6/layout MAP_DIR=build/l6/analysis/own \
     <the router in batch, as tools/route.mk runs it> -log build/l6/analysis/own/route_map.log flow/route_map.tcl

The pictures are made from the clock tree DEF. ``flow/unit_picture.tcl``
highlights the units in openroad (``select`` needs the GUI, so it runs
under ``openroad -gui`` with ``QT_QPA_PLATFORM=offscreen``), and
``flow/congestion_picture.py`` draws the map of the horizontal edges over
the same picture without highlights (``PICTURE_PLAIN=1``):

::

   QT_QPA_PLATFORM=offscreen PLATFORM_DIR=... TECH_LEF=... LAYOUT_SETTINGS=flow/l6_settings.tcl \
     PICTURE_DEF=build/l6/layout/ipe_cts.def PICTURE_FILE=units_own.png PICTURE_WIDTH=1800 \
     openroad -threads 1 -gui -no_init flow/unit_picture.tcl
   python3 flow/congestion_picture.py --map build/l6/analysis/own/route_map_first.txt \
     --base plain_own.png --output congestion_own.png --title "placer's own draw, first global route"
   magick units_own.png -resize 900x -colors 64 -strip runs/l6_units.png

.. figure:: l6_units.png

   Placer's own draw after the clock tree. Ranking sea green, egress
   yellow, FIFO light green, frontier pink, lanes (with their price
   tables) olive, top-level logic blue, hold buffers red, repair buffers
   purple, other cells grey.

.. figure:: l6_units_draw3.png

   Draw 3, where the egress and the FIFO are split between the north-west
   and north-east corners and the ranking lies between them.

.. figure:: l6_congestion.png

   First global route of the own draw (top) and of draw 3 (bottom): the
   fullest horizontal edge of each gcell against the tracks left to wires
   after blockages and the reserve, yellow from 75%, red when full, white
   rings at the edges over capacity.

The top-level logic is the 7,133 cells that synthesis leaves outside the
units. Most are muxes (AO32, AO221, OA332, OA222 and 1,737 inverters),
and 1,132 of the nets into them come from the frontier. They are the
lanes' selection of the running book: each lane takes ``issue_book`` or one
of the eight 80-bit words of the frontier's hop-one store
(``hop_one_store``, 640 bits), so the store's 720 bits with
``issue_book`` reach six 9-to-1 muxes of 80 bits, and the placer keeps
those muxes beside the store.

Own draw
~~~~~~~~

Fourteen of the 20 edges of the first route lie in one cluster above the
adjacency table A1 (x 149 to 152 um, y 100 to 112 um), 14 to 26 um above
the macro row, and the others stand alone over the ranking, the egress
and the channel mouth of P3. Their nets, by the units at both ends (through
buffers and inverters):

.. list-table::
   :header-rows: 1

   * - nets joining
     - first route
     - after repair
   * - hop-one store to the store and the top-level muxes
     - 108
     - 84
   * - ranking within itself
     - 52
     - 22
   * - egress and FIFO within themselves
     - 32
     - 23
   * - top-level logic within itself
     - 21
     - 20
   * - frontier to top-level logic
     - 18
     - 11
   * - lanes to ranking and store
     - 8
     - 8
   * - clock nets
     - 20
     - 15
   * - others
     - 56
     - 38
   * - distinct nets in all
     - 315
     - 221

The cells around them, by class:

.. list-table::
   :header-rows: 1

   * - class
     - under the edges
     - within two gcells
   * - top-level logic (lanes' book muxes)
     - 29
     - 351
   * - ranking
     - 3
     - 100
   * - repair and rebuffer buffers
     - 4
     - 64
   * - hop-one store
     - 6
     - 44
   * - egress and FIFO
     - 4
     - 47
   * - clock buffers and gates
     - 2
     - 20
   * - hold buffers
     - 1
     - 10
   * - buffers of the broadcast trees
     - 0
     - 0
   * - other logic, timing remaps
     - 2
     - 24
   * - cells in all
     - 51
     - 660

A broadcast tree is a net of the frontier or the top level that reaches
two lanes or more through buffers and inverters. The own draw has 324,
all driven from the top-level muxes, with 160 buffers, and none of those
buffers lies near an edge over capacity. The cluster is the store's
crossbar into the six muxes, placed in the thin band between the macro row
and the ranking and egress, where its wires run east and west.

Draw 3
~~~~~~

Draw 3 has 173 edges (M2 20, M4 142, M6 11) in the middle of the ranking
(x 120 to 160 um, y 120 to 160 um), which the placer pressed into a round
field between the two halves of the egress. Of the 1,645 distinct nets
through them, 1,167 join ranking cells only, 174 join egress and FIFO
cells and 129 are clock nets. 789 of them are driven by repair and
rebuffer buffers, most inside the ranking. Within two gcells of the edges lie 6,643 cells: ranking 4,856,
repair buffers 1,005, clock 419, hold buffers 164 (2.5%), egress and FIFO
83, top-level logic 107.

Cell area above the macro row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cell area in um2 by class in bands of 12 um over the core's width, at the
own draw's clock tree (fill is cell area over band area):

.. list-table::
   :header-rows: 1

   * - band (um)
     - ranking
     - egress, FIFO
     - frontier, store
     - top-level
     - lanes
     - hold
     - repair
     - clock
     - fill
   * - 86 to 98
     - 12
     - 104
     - 220
     - 60
     - 283
     - 7
     - 44
     - 13
     - 24.5%
   * - 98 to 110
     - 200
     - 243
     - 298
     - 376
     - 191
     - 28
     - 55
     - 17
     - 46.8%
   * - 110 to 122
     - 743
     - 348
     - 146
     - 51
     - 81
     - 34
     - 64
     - 44
     - 49.0%
   * - 122 to 134
     - 806
     - 572
     - 11
     - 9
     - 0
     - 53
     - 97
     - 38
     - 50.6%
   * - 134 to 146
     - 727
     - 645
     - 0
     - 13
     - 0
     - 50
     - 87
     - 90
     - 51.6%
   * - 146 to 158
     - 789
     - 611
     - 1
     - 27
     - 0
     - 54
     - 91
     - 39
     - 51.3%
   * - 158 to 170
     - 743
     - 647
     - 3
     - 15
     - 0
     - 30
     - 56
     - 55
     - 49.4%
   * - 170 to 177
     - 281
     - 288
     - 0
     - 0
     - 0
     - 7
     - 11
     - 2
     - 35.1%

Other units and timing remaps are left out. No band is full, so the
overflow is not a shortage of area. The band of
the cluster (98 to 110 um) holds the store, the muxes and the lanes'
upper logic at 47%, and its wires run along the macro row.

Hold buffers
~~~~~~~~~~~~

The clock tree stage's hold repair puts 3,415 buffers in the own draw
(3,403 above the macro row), and the route stage's repair adds 792. By the
flop at the end of each string they lead to the scan inputs of the egress
(2,046), the ranking (612), the FIFO (328) and the other units (135), and
294 lead to other pins. Draw 3 has 5,753 (3,773 into the egress). They make
10 of the 660 cells around the own draw's edges and 2.5% of those of draw
3, so fewer hold buffers alone will not remove the overflow.

Attempts
--------

Each attempt was judged at the route stage's global route of all six
draws, each draw placed, given its clock tree and routed in a folder of
its own (``make global-route`` with the derivative's variables,
``LAYOUT_DIR=build/l6/TRIAL/draw_N``, ``PLACE_SEED=N``, ``THREADS=2``,
two draws side by side), from a settings file that sources
``flow/l6_settings.tcl`` and sets the attempt's values. Figures are edges
over capacity at the first route and after repair, setup WNS of ``clk``
at the slow corner on the first global route, and the placed WNS.

.. list-table:: Edges over capacity, first route and after repair
   :header-rows: 1

   * - attempt
     - own
     - 2
     - 3
     - 4
     - 5
     - 6
     - sum after repair
   * - settings of commit 81c60ee
     - 20, 12
     - 56, 43
     - 173, 172
     - 81, 55
     - 30, 26
     - 33, 28
     - 336
   * - region for the egress and FIFO (x 140 to 263.7, y 100 to 176.6 um)
     - 333, 279
     - 217, 185
     - 165, 154
     - not run
     - 133, 107
     - not run
     - stopped
   * - one site of padding on the top-level logic too
     - 57, 50
     - 60, 41
     - 34, 26
     - 82, 81
     - 41, 28
     - 45, 42
     - 268
   * - region for the frontier and top-level logic (x 100 to 186, y 87 to 135 um)
     - 313, 297
     - not run
     - 311, 302
     - not run
     - not run
     - not run
     - stopped
   * - density 0.50
     - 44, 38
     - 32, 28
     - 192, 113
     - 39, 23
     - 8, 2
     - 29, 21
     - 225
   * - routability target 0.75
     - 8, 8
     - 40, 38
     - 101, 73
     - 6, 3
     - 2, 1
     - 9, 8
     - 131
   * - routability target 0.70
     - 0, 0
     - 45, 45
     - 38, 25
     - 2, 1
     - 3, 1
     - 13, 13
     - 85
   * - routability target 0.70, soft blockages over the four gaps
     - 43, 30
     - not run
     - 108, 86
     - not run
     - not run
     - not run
     - stopped
   * - routability target 0.65
     - 4, 4
     - 21, 20
     - 9, 8
     - 2, 1
     - 9, 8
     - 19, 16
     - 57
   * - routability target 0.65, net weight 10 (kept)
     - 1, 0
     - 26, 21
     - 22, 16
     - 9, 6
     - 8, 7
     - 21, 11
     - 61
   * - routability target 0.60, net weight 10
     - 20, 15
     - not run
     - 38, 18
     - not run
     - not run
     - not run
     - stopped

.. list-table:: Setup WNS of ``clk`` on the first global route and placed WNS, ps
   :header-rows: 1

   * - attempt
     - own
     - 2
     - 3
     - 4
     - 5
     - 6
   * - settings of commit 81c60ee, global route
     - +44.5
     - +24.9
     - +17.8
     - -25.1
     - +11.6
     - +12.9
   * - settings of commit 81c60ee, placed
     - -3.1
     - +2.8
     - +31.2
     - -14.1
     - -115.9
     - +28.7
   * - routability target 0.75, global route
     - +39.0
     - +16.9
     - -15.7
     - +46.6
     - +36.5
     - +43.6
   * - routability target 0.75, placed
     - -11.3
     - -7.6
     - +15.6
     - +38.8
     - -32.1
     - -13.4
   * - routability target 0.70, global route
     - +49.1
     - +33.6
     - -16.9
     - +36.5
     - +41.1
     - +46.7
   * - routability target 0.70, placed
     - -24.6
     - -26.5
     - -23.4
     - +49.8
     - -47.1
     - -50.0
   * - routability target 0.65, global route
     - +37.4
     - +34.6
     - +24.1
     - +9.6
     - +39.3
     - +20.3
   * - routability target 0.65, placed
     - -93.1
     - -101.5
     - -18.0
     - +42.2
     - -60.2
     - -28.0
   * - target 0.65, net weight 10, global route
     - +36.9
     - +25.6
     - +8.1
     - +63.4
     - +48.9
     - +31.6
   * - target 0.65, net weight 10, placed
     - -51.8
     - -32.8
     - -26.0
     - -58.4
     - -45.0
     - -18.3

A region is an inclusive group of the named cells in a box
(``odb::dbRegion_create``, ``setRegionType INCLUSIVE``, ``dbBox_create``,
``dbGroup_create``, ``addInst``) made in ``flow/place.tcl`` before the
global placement. The placer still kept every other cell out of the box.
The egress and FIFO filled theirs at a low density around an empty middle
and pushed the ranking and the lanes into the rest of the core, and the
frontier with the top-level muxes, packed above the adjacency pair, made
the crossbar denser than before. Both were stopped after their first
draws, and the region code was taken out of the flow again.

Padding the top-level logic by a site on each side eased the crossbar and
draw 3, but the own draw and draws 4 and 6 got worse. A density of 0.50
helped five draws and left draw 3 at 113.

The placer weighs congestion on a global route of its own, which knows
neither the route stage's reserve of 25% nor the clock tree, the hold
buffers and the repairs that come after it. ``-routability_target_rc_metric``
sets the share of the tracks at which the placer starts to swell cells in
crowded places (1.0 by default). Lower targets took the overflow down at
every draw, but the placed WNS grew with them, to -93 and -101 ps at 0.65,
past the derivative's limit on placed timing of 5% of the period (-62 ps),
on paths from
the frontier into the lanes and the ranking. Doubling the timing weight of
nets (``-timing_driven_net_weight_max 10``, 5 by default) brought every
draw back within -62 ps at 0.65 and kept the overflow at 61 edges. That
setting was kept on the frozen netlist, and dropped on the netlist of the
registered lane slot (last section).

The soft blockages over the gaps between the macro groups answered the
overflow that remained at draw 2 with a target of 0.70: 41 of its 45 edges
were M6 edges at the west edge of P2 (x 64 um, y 44 to 86 um), crossed by
84 of the frontier's own nets, where the frontier lay on both sides of the
table. Kept out of the gaps, the logic crowded the band above the row
instead, and the gap code was taken out too. A target of 0.60 with the
same net weight was worse again at the own draw and draw 3 (15 and 18
edges after repair), with draw 3 placed at -85.2 ps.

What limits it
--------------

With the kept setting the own draw routes globally without overflow, and
draws 2 to 6 keep 21, 16, 6, 7 and 11 edges after repair, so the
requirement of six clean draws is still not met and ``ROUTE_OVERFLOW=allow``
stays. ``flow/route_map.tcl`` on draws 2, 3 and 6 of the kept setting
shows where the rest lies:

.. list-table::
   :header-rows: 1

   * - draw
     - edges after repair
     - where
     - nets through them
   * - 2
     - 21
     - 20 on M6 at the west edge of P2, x 64 um, y 56 to 80 um
     - 56 of the frontier's own nets, 32 from top-level logic to macro pins
   * - 3
     - 16
     - 10 on M6 at both edges of A1 near the south edge (y 9 to 21 um),
       the rest over the ranking and the egress
     - 22 from the adjacency tables' read data to the frontier and the
       top-level logic, 26 within the ranking, 40 within the egress and
       FIFO
   * - 6
     - 11
     - 10 on M6 at the east edge of P3, x 200 um, y 62 to 82 um
     - top-level logic to macro pins and to the lanes, lanes to the
       ranking and the store

.. figure:: l6_congestion_kept.png

   Draw 2 with the kept setting, after repair. The M6 tracks over P2 are
   full from its middle to its top band, and the edges over capacity lie
   at its west edge and at the south end of A1.

Over a table only M6 runs east and west, and the route's reserve leaves
6 of its 9 tracks in a gcell. Where logic of the frontier or the top
level is placed low in the gap beside a table, its wires to the other
side cross the table on M6 and overflow at the table's edge. The
crossbar and the ranking, which caused most of the first overflow, are
no longer where the edges lie. The gap blockages that would answer this
pushed that logic into the band above the row and made the own draw and
draw 3 worse, so a blockage over only the lower part of the gaps, or
one over the gap west of P2 and east of P3 alone, is the next step to
judge. The placed WNS of the kept setting is within its limit at every
draw, but by only 3.6 ps at draw 4 (-58.4 ps) and 10.2 ps at the own
draw.

The hold buffers are not a cause at any draw that was counted, and the
broadcast trees' buffers sit near none of the edges. The frontier's
change to a registered slot per lane touches the paths that limit the
placed WNS, so it may let the routability target go lower without the
doubled net weight. Every figure here is a global route: the kept
setting was not taken through detailed routing or sign-off.

Scripts and settings
--------------------

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``flow/route_map.tcl``
     - the route stage's first global route and repair again, with the
       gcell edge maps (``route_map_first.txt``, ``route_map_repaired.txt``)
       and the counts in ``route_map.log`` under ``MAP_DIR``
   * - ``flow/unit_picture.tcl``
     - placement picture with the units highlighted, or plain with
       ``PICTURE_PLAIN=1``
   * - ``flow/congestion_picture.py``
     - map of the horizontal gcell edges over a plain picture

The setting of the frozen netlist (``place_options`` in the derivative's
settings, passed to ``global_placement`` by ``flow/place.tcl``) was built
again through the derivative's own targets, which gave the figures of the
attempt at every draw. Both were taken out again with the netlist of the
registered lane slot.

::

   make l6-global-route THREADS=2
   make l6-draws L6_DRAWS="2 4" THREADS=2
   make l6-draws L6_DRAWS="3 5 6" THREADS=2

On the netlist with the registered lane slot
--------------------------------------------

The attempts above ran on the frozen netlist. Those that were carried to
the netlist of commit bf6dddd (the frontier's registered lane slot) ran
with the scan chains formed along the clock tree (run record Hold repair
of the six-lane derivative), each draw in a folder of its own at two
threads, through placement, the clock tree stage and the route stage's
global route. Placed WNS is setup at SS after placement, and overflow the
gcell edges over capacity after the route stage's repair.

.. list-table::
   :header-rows: 1

   * - setting
     - placed WNS, draws 1 to 6 (ps)
     - overflow, draws 1 to 6
     - total
   * - chains by leaf net (before)
     - -15.3, -13.3, +24.7, +32.6, -0.1, -23.7
     - 36, 60, 60, 36, 41, 84
     - 317
   * - chains along the tree (kept), port buffers left on their flops
     - the same
     - 10, 50, 35, 31, 23, 44
     - 193
   * - the same, density 0.50
     - +4.2, +7.4, -48.4, -71.2, -129.0, -24.1
     - 22, 41, 24, 20, 14, 36
     - 157
   * - the same, one site of padding on the lanes' cells
     - -2.1 (own), +5.2 (6)
     - 35 (own), 45 (6)
     - stopped
   * - the same, padding on the lanes' and the frontier's cells
     - +42.9 (own), +37.7 (6)
     - 73 (own), 53 (6)
     - stopped
   * - routability target 0.65, net weight 10
     - -163.1, -155.4, -94.7, -146.7, -72.9, -134.4
     - 1, 7, 0, 8, 0, 4
     - 20
   * - routability target 0.70, net weight 10
     - -51.0, -9.4, -6.2, -4.6, -44.7, -63.1
     - 1, 4, 12, 4, 9, 1
     - 31
   * - routability target 0.70, net weight 15
     - -24.0, -116.3, -132.7, -96.7, -128.4, -115.0
     - 0, 15, 2, 3, 4, 3
     - 27
   * - routability target 0.65, net weight 20
     - -122.4 (own), -133.4 (2), -56.8 (4)
     - 0, 7, 8 (own, 2, 4)
     - stopped

On this netlist the routability-driven placement that the frozen netlist
kept (0.65, net weight 10) cost 73 to 163 ps of placed setup at every
draw. Each lane now holds the book multiplexer that synthesis put at the
top level before (the lanes grew by 400 to 570 cells), so the placer's
swelling of crowded cells stretches the paths from the frontier's
registers into the lanes' adders. At 0.70 the overflow fell to 31 edges
and five draws kept placed setup within 5% of the period, but draw 6
missed it at -63.1 ps. The flow keeps no routability-driven placement,
so that placed setup holds at all six draws, and the overflow of 193
edges stands open (``signoff/pending``). A lower density spread the cells
but missed placed setup at two draws. The padding trials were stopped at
two draws, both worse than the kept setting at the own draw.

On the netlist of release 2.0
-----------------------------

Release 2.0 (commit 1db2dda) keeps the six lanes' running book
multiplexers inside the lanes, since synthesis keeps the hierarchy and
optimizes across its borders. Each lane takes ``issue_book`` or one of the
eight words of ``hop_one_store`` (``running_book`` in ``ipe_lane.v``), so
the 720 bits leave the frontier as broadcast nets to all six lanes. The
record above counted the top-level multiplexers of the frozen netlist, and
the 193 edges of 2.0 had not been mapped.

All runs of this part are on the working tree of commit 9e73bed, whose
build inputs equal those of 1db2dda, with 2.0's synthesized netlist
(SHA-256 ``2016a0cb...``, copied from the release build, 67,920 cells).
The placer's own draw is the release build's layout. Draws 2 to 6 were
made with ``make l6-draws L6_DRAWS=N THREADS=2``, two at a time, and
``flow/route_map.tcl`` ran on each draw's clock tree database as in the
record's command above (``MAP_DIR=build/l6/analysis/draw_N``, two
threads). The counts of both routes of the map equal those of the route
stage at every draw.

.. list-table:: Release 2.0, edges over capacity and what crosses them after repair
   :header-rows: 1

   * - draw
     - first route
     - after repair, by layer
     - above the row (y 97 to 122 um)
     - distinct nets
     - from the store to the lanes
     - lanes to lanes
   * - own
     - 19
     - 10: M3 4, M4 5, M6 1
     - 9
     - 153
     - 82
     - 31
   * - 2
     - 52
     - 50: M2 6, M3 2, M4 24, M5 3, M6 15
     - 38
     - 772
     - 294
     - 167
   * - 3
     - 40
     - 35: M2 6, M3 6, M4 17, M5 4, M6 2
     - 30
     - 512
     - 248
     - 106
   * - 4
     - 34
     - 31: M2 6, M4 22, M5 1, M6 2
     - 29
     - 484
     - 227
     - 124
   * - 5
     - 28
     - 23: M2 1, M3 1, M4 14, M6 7
     - 12
     - 336
     - 111
     - 47
   * - 6
     - 69
     - 44: M2 6, M3 3, M4 23, M5 2, M6 8, M7 2
     - 37
     - 682
     - 239
     - 219
   * - sum
     - 242
     - 193
     - 155
     - 2,939
     - 1,201
     - 694

The nets from the store to the lanes are those driven by the hop-one store
or by the buffers of its broadcast trees, and they are the largest class
at every draw. The edges lie in the band between the macro row and the
ranking, over the lanes' upper logic, between x 97 and 166 um at every
draw (155 of the 193 edges). The rest lie over the ranking (y above
130 um) or at the edges of the tables. The cells within two gcells of the
edges, by class:

.. list-table:: Release 2.0, cells within two gcells of the edges after repair
   :header-rows: 1

   * - draw
     - lanes' logic
     - broadcast buffers and drivers
     - repair buffers
     - ranking
     - egress and FIFO
     - others
     - all
   * - own
     - 298
     - 70
     - 24
     - 2
     - 13
     - 6
     - 413
   * - 2
     - 995
     - 402
     - 121
     - 122
     - 103
     - 101
     - 1,844
   * - 3
     - 932
     - 425
     - 61
     - 3
     - 79
     - 25
     - 1,525
   * - 4
     - 645
     - 448
     - 122
     - 37
     - 10
     - 33
     - 1,295
   * - 5
     - 233
     - 106
     - 78
     - 79
     - 145
     - 77
     - 718
   * - 6
     - 783
     - 271
     - 102
     - 112
     - 31
     - 102
     - 1,401

Most of the cells near the edges are the lanes' own logic, which in 2.0
holds the book multiplexers (which of them are multiplexer cells was not
counted), and the buffers of the store's broadcast trees come next. Hold
buffers are 0 to 11 of them. The overflow of 2.0 is therefore the
broadcast of the running books, spread over the six lanes instead of
being packed at the store as in the frozen netlist.

Book selection from two words
-----------------------------

In issue cycle c lane L handles path slot 6c + L (hop one) or 6(c - 2) + L
(hop two). The six slots of a cycle are consecutive, lane 0 holds the
lowest, and six slots span at most two groups of eight, so every live
path of a cycle is in lane 0's group or in the next one. The frontier
therefore forms two words from lane 0's registered slot, and each lane
takes one of them.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``running_low``
     - 80
     - ``issue_book`` when lane 0's group is 0, else the hop-one store's
       word for lane 0's group (word g - 1)
   * - ``running_high``
     - 80
     - the store's word for the next group (word g)
   * - ``path_high``
     - 1 a lane
     - the lane's group differs from lane 0's

All three are decoded from ``path_slot``, which is registered at the end
of the issue cycle, so the lanes see them in the same cycle as before and
the schedule is unchanged. The schedule was listed for every issue cycle
of six lanes (cycles 0 to 13). Cycle 1 has lanes 2 to 5 idle, with slots
that wrap to 124 to 127 (group 15), and cycle 2 has all six idle. In
cycle 3 lane 0 holds slot 6 (group 0, idle) and lanes 2 to 5 the slots 8
to 11 of group 1, which take ``running_high``, the store's word 0. No slot
lies past 71, and in cycle 13 all six lanes are in group 8, where
``running_high`` is not used. An idle lane may take either word, since its
result register loads only when ``path_live`` is set.

The change replaces the frontier's ``issue_book`` and ``hop_one_store``
outputs and the lanes' ``path_group`` input in ``l6/rtl.patch`` (files
``ipe_frontier.v``, ``ipe_lane.v`` and ``ipe.v``). The broadcast falls from
720 bits to 160 and six select bits. It adds no flop, and the cycles are
those of 2.0.

.. list-table:: Synthesis, same command
   :header-rows: 1

   * - figure
     - release 2.0
     - two words
   * - cells
     - 67,920
     - 65,135
   * - flops
     - 15,131
     - 15,131
   * - area (um2)
     - 21,692.7
     - 21,389.1
   * - lanes, all six (cells)
     - 15,195
     - 12,164
   * - frontier (cells)
     - 7,932
     - 7,950
   * - cells outside the units (``top``)
     - 5,601
     - 6,053
   * - clock margin by synthesis's layout estimate
     - 36 ps
     - 5 ps

The two 80-bit multiplexers were placed outside the frontier
(``top``), and each lane lost about 500 cells. The estimate's latest path
is now inside the ranking (``u_ranking.g_stage[1].word[98]`` to
``u_ranking.quote_valid[1]``), not through the lanes. The ranking's RTL is
unchanged, and why the estimate of that path fell was not traced.

The derivative's bench (``signoff run signoff/ipe_l6.toml --only
lock,design,bench -j 2``) passed 15 of 15 items, and all 43 of its figures
equal those of 2.0's sign-off in ``runs/signoff.csv`` (update interval 15
cycles, one-hop latency 10.91 cycles, lead latency at most 12 cycles). The
lock check was not applicable.

Attempts on the new netlist
---------------------------

Every attempt was synthesized once and judged at all six draws, each
placed, given its clock tree and routed globally in a folder of its own
(``make l6-global-route THREADS=2`` for the own draw, ``make l6-draws
L6_DRAWS=N THREADS=2`` for the others, three or four at a time), on the
working tree of 9e73bed with the new ``l6/rtl.patch``. Placed WNS is setup
of ``clk`` at SS after placement, with the limit of -62 ps. Insertion is
the latest ``clk`` sink at SS on estimated wires after the clock tree
stage's repair, and on the global route after its repair. The release
figure of 344.9 ps, against the limit of 350, is read after detailed
routing and has no counterpart here. The longest ``clk`` chain is 469
flops at every draw of every attempt. Instances are counted after the
clock tree stage's repair.

.. list-table:: Edges over capacity, first route and after repair
   :header-rows: 1

   * - attempt
     - own
     - 2
     - 3
     - 4
     - 5
     - 6
     - sum after repair
   * - release 2.0
     - 19, 10
     - 52, 50
     - 40, 35
     - 34, 31
     - 28, 23
     - 69, 44
     - 193
   * - two words
     - 30, 20
     - 14, 6
     - 15, 10
     - 8, 5
     - 4, 3
     - 8, 6
     - 50
   * - two words, ranking padded by one site (kept)
     - 7, 6
     - 6, 4
     - 11, 7
     - 1, 0
     - 3, 3
     - 4, 1
     - 21
   * - two words, two sites on the ranking, egress and FIFO
     - 68, 56
     - 33, 21
     - 57, 42
     - not run
     - not run
     - not run
     - stopped

.. list-table:: Placed WNS of ``clk`` at SS, ps
   :header-rows: 1

   * - attempt
     - own
     - 2
     - 3
     - 4
     - 5
     - 6
   * - release 2.0
     - -15.3
     - -13.3
     - +24.7
     - +32.6
     - -0.1
     - -23.7
   * - two words
     - -51.3
     - -57.0
     - -44.0
     - -28.7
     - -49.5
     - -50.8
   * - ranking padded by one site (kept)
     - -48.6
     - -12.8
     - +12.5
     - -44.6
     - +4.4
     - +19.8
   * - two sites on the ranking, egress and FIFO
     - -69.1
     - -45.8
     - +2.2
     - not run
     - not run
     - not run

.. list-table:: Insertion of ``clk`` at SS after the clock tree stage and on the global route, ps
   :header-rows: 1

   * - attempt
     - own
     - 2
     - 3
     - 4
     - 5
     - 6
   * - release 2.0
     - 357.3, 339.3
     - 350.0, 329.4
     - 323.5, 307.0
     - 331.0, 317.0
     - 329.9, 313.6
     - 318.6, 310.6
   * - two words
     - 324.9, 309.2
     - 332.1, 317.9
     - 313.9, 306.9
     - 334.0, 317.1
     - 330.0, 311.4
     - 332.9, 316.2
   * - ranking padded by one site (kept)
     - 334.6, 322.0
     - 329.6, 307.0
     - 354.6, 336.8
     - 347.9, 327.8
     - 314.1, 302.3
     - 315.5, 301.3
   * - two sites on the ranking, egress and FIFO
     - 334.3, 316.8
     - 331.3, 315.7
     - 320.1, 302.6
     - not run
     - not run
     - not run

.. list-table:: Instances after the clock tree stage's repair
   :header-rows: 1

   * - attempt
     - own
     - 2
     - 3
     - 4
     - 5
     - 6
   * - release 2.0
     - 84,227
     - 84,372
     - 84,269
     - 84,211
     - 84,859
     - 84,457
   * - two words
     - 81,742
     - 81,778
     - 81,920
     - 81,723
     - 81,418
     - 81,595
   * - ranking padded by one site (kept)
     - 82,017
     - 81,742
     - 81,686
     - 81,686
     - 81,365
     - 81,910

Two words alone took the overflow from 193 edges to 50, and no edge of
the own draw and of draws 2 and 4 is crossed by a net from the store
any more (9 of 178 nets at draw 3, 5 of 34 at draw 5, 4 of 118 at draw
6). Of the 50 edges, 29 lay over the ranking (y above 130 um), most in a
cluster at x 91 to 106 um, y 137 to 148 um, and the ranking's own nets
were 255 of the 280 distinct nets at the own draw, 73 of 118 at draw 2 and
92 of 118 at draw 6. Placed setup got worse at every draw, by 27 to 69 ps,
though it stayed within the limit. The worst paths run from
``path_edge`` into the lanes' adders at the own draw and draw 3, and from
lane 0's ``path_slot`` group through the two words' multiplexers into a
lane at draws 2 and 4 (``u_frontier.path_slot[4]`` to
``g_lane[4].u_lane.cand_book[46]`` at draw 2, reaching the lane's
multiplexer at 375 ps).

The ranking was then padded by one site on each side of its cells, as the
egress and the FIFO already are (24,941 cells, ``place_padding`` in
``flow/l6_settings.tcl``). That left 21 edges, with draw 4 clean. The map
of each draw, after repair:

.. list-table::
   :header-rows: 1

   * - draw
     - edges after repair
     - where
     - nets through them
   * - own
     - 6 (M4)
     - 5 at x 194.9 um, y 148 to 152 um, over the egress and the FIFO,
       one over the ranking
     - egress and FIFO nets 65 of 110, clock nets 22, ranking nets 20
   * - 2
     - 4 (M3 1, M5 3)
     - x 58 um, y 66 to 83 um, in the gap west of P2
     - ranking nets 49 of 51
   * - 3
     - 7 (M2 2, M4 5)
     - 5 at x 61 to 72 um, y 139 to 144 um, over the ranking, 2 over the
       egress
     - ranking nets 89 of 112
   * - 4
     - 0
     -
     -
   * - 5
     - 3 (M6)
     - 2 at x 115 um, y 119 um, above the frontier, one at x 234 um
     - frontier nets 17 of 39
   * - 6
     - 1 (M6)
     - x 200.6 um, y 73.5 um, the east edge of P3
     - top-level nets to macro pins and the frontier

No edge of this setting is crossed by a net from the store. Placed setup
recovered at draws 2, 3, 5 and 6, and the own draw and draw 4 stay within
the limit by 13.4 and 17.4 ps.

Every edge left lies inside padded logic or at a table's edge, so two
sites on the ranking, the egress and the FIFO were tried next. The cells
then needed more room, the placer pushed logic into the gaps beside the
tables, and the own draw had 56 edges after repair, all below the row's
top edge, 49 of them at the west edge of P2 (x 64 um) and the east edge
of P3 (x 199 to 201 um), 40 on M6. These are the crossings of the tables
that the record describes above for the gaps. Its placed setup missed
the limit at -69.1 ps, so the attempt was stopped after three draws.

.. figure:: l6_congestion_words.png

   Draw 2 after repair, release 2.0 (top) and with two words and the
   ranking padded by one site (bottom), horizontal edges only. The
   release's 45 horizontal edges over capacity lie over the lanes' logic
   above the adjacency pair and over the ranking. The four edges of the kept
   setting are on M3 and M5 and do not show.

Commands of the kept setting:

::

   make l6-synth THREADS=2
   signoff run signoff/ipe_l6.toml --only lock,design,bench --out build/signoff/ci_l6 -j 2
   make l6-global-route THREADS=2
   make l6-draws L6_DRAWS=N THREADS=2            (N = 2 to 6, one call a draw)
   <flow/route_map.tcl as above, LAYOUT_DIR=build/l6/draw_N>
   python3 flow/congestion_picture.py --map .../route_map_repaired.txt --base plain.png --output ...
   magick top.png bottom.png -append -resize 900x -colors 64 -strip runs/l6_congestion_words.png

Detailed route of the kept own draw
-----------------------------------

The own draw of the kept setting was taken on through the route stage,
the timing ECO and the final stage (``make l6-route THREADS=2``, then
``make l6-final THREADS=4``, same working tree). The detailed router went
over the 6 edges left and ended with no violation, and the antenna check
found none. Slack of ``clk`` in the flow's own report, against 2.0's own
draw after detailed routing:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - kept setting
   * - setup, SS
     - +32.53 ps
     - +27.13 ps
   * - hold, SS
     - +43.03 ps
     - +41.82 ps
   * - setup, FF
     - +282.20 ps
     - +275.88 ps
   * - hold, FF
     - +11.18 ps
     - +12.87 ps
   * - insertion, SS, latest sink
     - 344.85 ps
     - 326.24 ps
   * - router violations
     - 0
     - 0

The timing ECO changed nothing, and the final stage's figures equal those
after detailed routing. Sign-off did not run on this layout.

Pins held at release 2.0's places
---------------------------------

The attempts above ran with the pins where the pin placer put them, and
the pin placer places them from the netlist, so every new netlist had
moved them: the merged netlist of release 2.1 (the two words and the
egress's shown pointer) moved most signal pins of the LEF against 2.0's,
which the chip's floorplan cannot take. On that netlist with its own pin
places the placer's own draw kept 295 edges over capacity after repair
(356 on the first route), and ``flow/route_map.tcl`` found 1,510 of the
nets through them joining ranking cells only, with the ranking placed
between the frontier and the egress above the macro row.

From release 2.1 the derivative's floorplan places every signal pin from
a table of 2.0's places (``flow/l6_pins.txt``, written by
``flow/pin_table.py`` from 2.0's committed LEF with ``make
l6-pin-table``), and the LEF of 2.1 has the pins of 2.0 byte for byte.
With the pins held, the same netlist and settings gave these figures at
the route stage's global route. The own draw is the closing run's layout
(``make l6-gds THREADS=6`` in a clean checkout of commit 9bf7e16), draws 2
to 6 were made on the same netlist with ``make global-route`` and the
derivative's variables, ``LAYOUT_DIR=build/l6/draw_N PLACE_SEED=N
THREADS=2``. Insertion is the latest ``clk`` arrival at SS in the clock
tree stage's report, before routing.

.. list-table:: Release 2.1, pins at 2.0's places
   :header-rows: 1

   * - draw
     - first route
     - after repair
     - placed setup WNS at SS
     - ``clk`` insertion after the tree
   * - own
     - 85
     - 47
     - +7.5 ps
     - 358.1 ps
   * - 2
     - 15
     - 8
     - -29.4 ps
     - 348.6 ps
   * - 3
     - 8
     - 6
     - -46.1 ps
     - 356.2 ps
   * - 4
     - 14
     - 10
     - +8.3 ps
     - 370.8 ps
   * - 5
     - 12
     - 9
     - +8.1 ps
     - 338.1 ps
   * - 6
     - 4
     - 2
     - -43.1 ps
     - 330.6 ps
   * - sum
     - 138
     - 82
     -
     -

Against 2.0's 193 edges after repair (242 on the first route), the six
draws keep 82, and no draw is free of overflow. Every draw is placed
within the limit of -62 ps, and the own draw routed in detail with no
violation. The insertions of draws 3 and 4 in the table are read before
the tree stage's repair; after it they are 356.0 and 370.4 ps.

Map with the pins held
----------------------

``flow/route_map.tcl`` ran on the own draw (the closing run's clock tree
database of 9bf7e16) and on draw 4, the worst of draws 2 to 6, at four
threads each. Its counts equal the route stage's (own draw 85 and 48,
draw 4 14 and 10), and its repaired congestion reports are the stage's
byte for byte. The stage reports 47 at the own draw because one gcell at
(162.45, 139.65) um is over capacity on both M2 and M4.

.. list-table:: Own draw after repair, by place
   :header-rows: 1

   * - place
     - edges
     - layers
     - nets through them
   * - east edge of P3, x 196.7 to 200.6 um, y 38 to 78 um
     - 26
     - M6
     - 54 at the main group: egress gated clock 25 (10 trunk, 15 leaf),
       egress and FIFO 17, top level to the macros 8, macros to lanes 3
   * - west edge of P3, x 184.1 um, y 48 to 52 um
     - 2
     - M6
     - egress clock 4, macro to lanes 1
   * - over the ranking, x 137 to 167 um, y 129 to 142 um
     - 11
     - M2 4, M4 3, M6 4
     - 148, of which 117 join ranking cells only
   * - west of the adjacency pair, x 76 to 108 um, y 108 to 121 um
     - 7
     - M2 2, M4 5
     - 110: lanes to ranking and store 36, top level 18, store to top
       level 13
   * - gap west of A0 (x 103.7 um) and P2's west edge (x 63.8 um)
     - 2
     - M5, M6
     - top level and frontier to the lanes and macros

On the first route 61 of the 85 edges lie at P3. Over a price table only
M6 runs east and west, and the route's reserve leaves 6 of its 9 tracks.
Every edge over capacity at P3 carries 7. The nets across P3 join egress
and FIFO cells that the placer put low in the gaps on both sides of the
table, 1,859 egress cells (242 to 284 from each of the six queue banks)
and 861 FIFO cells. The banks' rows are clock-gated, so the egress's gated
clock trees cross the table too, and a trunk net (one that reaches only
tree buffers) takes three M6 tracks under the trunk rule. At 24 of the 28
edges at P3 one or two of them are present.

The queue was split at the own draw only. There the ranking settled east
(its centre at x 167 um, against 62 to 63 um at draws 2 to 6 and 59 um in
2.0's own draw) and took the field above the east tables. Every 12 um band
above the row is at 46 to 51% cell area, about the target of 0.56 once the
padding is counted, so the area that does not fit goes into the gaps.
Release 2.0's own draw had its low egress cells in one gap (514 east of P3
and 14 west of it), and none of its 10 edges lay below the row's top.

Draw 4 has the same shape at another table. Of its 10 edges, 6 are M6
edges at P2's west edge (x 63.8 to 68.4 um, y 73 to 77 um), crossed by 15
of the frontier's own nets and 9 top-level nets to the macros, with 2,750
and 3,234 frontier cells in the gaps beside P2. None carries a trunk net.

The pins are not a cause. The pin table holds 2.0's places exactly (none
of 270 differs), no pin lies within 20 um of the P3 or P2 groups, and the
pins that the egress drives are within 10 um of the pin placer's places
for this netlist.

.. figure:: l6_congestion_held.png

   Release 2.1's own draw with the pins held, first global route (top)
   and after repair (bottom), horizontal edges only. The M6 tracks over
   P3 are full over the table's height, with the overflow at its east
   edge.

Attempts with the pins held
---------------------------

Two attempts were judged at all six draws (``make l6-global-route
THREADS=2`` and ``make l6-draws L6_DRAWS=N THREADS=2``, six side by side,
on the working tree of 0dbefac). Neither changes the synthesized netlist
(a1a9ef92...).

1. The trunk rule on M7 only (``set clock_trunk_layers M7`` in the
   derivative's route settings), so that the egress's gated trunks take
   one M6 track over P3. Placement and the tree are unchanged.
2. A target density of 0.60 in place of 0.56, so that the field above the
   row takes the area that spills into the gaps beside the tables.

.. list-table:: Edges over capacity, first route and after repair
   :header-rows: 1

   * - setting
     - own
     - 2
     - 3
     - 4
     - 5
     - 6
     - sum after repair
   * - release 2.1
     - 85, 47
     - 15, 8
     - 8, 6
     - 14, 10
     - 12, 9
     - 4, 2
     - 82
   * - trunk rule on M7 only
     - 51, 26
     - 8, 4
     - 12, 5
     - 19, 10
     - 8, 6
     - 4, 4
     - 55
   * - density 0.60
     - 276, 212
     - 9, 6
     - 2, 1
     - 69, 48
     - 11, 6
     - 10, 6
     - 279

.. list-table:: Placed WNS of ``clk`` at SS, ps (limit -62)
   :header-rows: 1

   * - setting
     - own
     - 2
     - 3
     - 4
     - 5
     - 6
   * - release 2.1 and trunk rule on M7 only
     - +7.5
     - -29.4
     - -46.1
     - +8.3
     - +8.1
     - -43.1
   * - density 0.60
     - +26.2
     - -21.6
     - -36.9
     - -94.8
     - -0.9
     - -25.9

.. list-table:: Latest ``clk`` arrival at SS after the tree stage's repair and on the repaired global route, ps
   :header-rows: 1

   * - setting
     - own
     - 2
     - 3
     - 4
     - 5
     - 6
   * - release 2.1
     - 358.1, 346.7
     - 348.6, 331.6
     - 356.0, 338.9
     - 370.4, 348.9
     - 338.1, 316.0
     - 330.6, 314.7
   * - trunk rule on M7 only
     - 358.1, 351.2
     - 348.6, 335.6
     - 356.0, 343.4
     - 370.4, 357.5
     - 338.1, 319.8
     - 330.6, 319.5
   * - density 0.60
     - 373.4, 366.6
     - 359.9, 338.1
     - 337.4, 320.3
     - 344.7, 330.2
     - 332.4, 314.1
     - 350.7, 334.1

The longest ``clk`` chain is 469 flops at every draw of both attempts.
Instances after the tree stage's repair are 84,121, 83,207, 83,360,
83,318, 83,089 and 83,518 for release 2.1 and the first attempt, and
83,672, 82,715, 83,490, 83,112, 82,537 and 82,758 for the second.

The trunk rule on M7 only cleared 24 of the 28 edges at P3 and left 26 at
the own draw and 55 in all, but no draw is free of overflow, and it raises
the insertion on the global route by 3.8 to 8.6 ps at every draw. It also
takes the rule off the trunk's M6 nets, which the specification
(Six-lane derivative, Clock) places under double spacing on M6 and M7, so
it is not kept. The higher density put the own draw's ranking and egress
in one crowd (212 edges after repair), and draw 4 missed the placed setup
limit at -94.8 ps, so it is not kept either. Release 2.1's setting stays.

What is open
------------

With the pins held at 2.0's places, release 2.1 keeps 82 gcell edges over
capacity after repair over the six draws (47 at the own draw, 28 of them
at P3), so ``ROUTE_OVERFLOW=allow`` and the pending row stay. The cause at
the own draw is a queue split across P3, whose nets and gated trunks
cross the table on the only east-west layer there. A fix needs the
placement to keep the egress and FIFO out of the gaps beside the tables.
On the frozen netlist a region held the queue in a box but kept every
other cell out of it, and soft blockages over the gaps crowded the band
above the row instead (Attempts), so the target is not attempted again in
2.1, whose attempts together with 2.0's are more than three. The
synthesis estimate's clock margin fell from 36 to 5 ps on a ranking path
with the two words, which was not traced. Only the own
draw is routed in detail, and its router leaves no violation (run record
Releases, Release 2.1).

Grid of release 2.2
-------------------

Release 2.2 widens the M6 straps to 0.416 um and sets the M7 pairs at
5.4 um (run record Static IR drop of the six-lane derivative, Grid), which
takes 24.0% of the M6 and 23.4% of the M7 tracks, against 18.1% and 11.7%.
M7 carried 23% of its resources at the global route and no congestion, so
the M7 straps were not expected to move the overflow. The six draws were
judged again on the new grid with the pins held (``make l6-gds THREADS=6``
for the own draw and ``make l6-draws THREADS=4``):

.. list-table:: Gcell edges over capacity, before and after repair
   :header-rows: 1

   * - draw
     - release 2.1
     - release 2.2
   * - own
     - 85 and 47
     - 34 and 30
   * - 2
     - 15 and 8
     - 15 and 11
   * - 3
     - 8 and 6
     - 15 and 6
   * - 4
     - 14 and 10
     - 26 and 25
   * - 5
     - 12 and 9
     - 15 and 9
   * - 6
     - 4 and 2
     - 4 and 4

The sum after repair is 85, against 82. At the own draw 25 of the 30 lie
at the east and west edges of P3, at x 184 and 199 to 201 um, as in 2.1,
so the cause is unchanged, and the derivative still routes in detail over
the overflow with ``ROUTE_OVERFLOW=allow``, with no router violation.
Draws 2 to 6 were not routed in detail.

Grid of release 2.3
-------------------

Release 2.3 keeps the straps of 2.2 and sets them further apart, M6 at
4.59 um and the M7 pairs at 5.76 um, so that they take 24.0% of the M6
and 23.4% of the M7 tracks by the target check's count (run record Static
IR drop of the six-lane derivative, Grid of release 2.3). The six draws
were judged again with the pins held, on a build of commit 6d34a81
(``make l6-final-picture THREADS=8`` for the own draw, and ``make l6-draws
L6_DRAWS=N THREADS=3`` for N = 2 to 6, five side by side):

.. list-table:: Gcell edges over capacity, before and after repair
   :header-rows: 1

   * - draw
     - release 2.2
     - release 2.3
   * - own
     - 34 and 30
     - 101 and 61
   * - 2
     - 15 and 11
     - 26 and 19
   * - 3
     - 15 and 6
     - 28 and 28
   * - 4
     - 26 and 25
     - 37 and 18
   * - 5
     - 15 and 9
     - 16 and 8
   * - 6
     - 4 and 4
     - 6 and 6

The sum after repair is 140, against 85. The placement is 2.2's: the
placed DEFs of 2.2's closing build and of this build hold their 74,532
components at the same places, so the rise comes from the straps' new
places in the route stage. Sorted by the middle of each edge in the route
stage's congestion report, the own draw's 61 lie 33 over P3 (6 at its
west edge, x 184.4 um, and 27 at its east edge, x 197.5 to 200.9 um, where
the tightest edge lies on M6), 6 over P2, 1 over A0, 2 in a channel and
19 in the logic above the macro row (y above 87 um), where 2.2's own draw
had 3. At draws 2 to 6 most edges lie above the macro row (18, 23, 15, 5
and 4), and the tightest edge of each is on M2, M4 or M6. The M6 straps,
now 100 in place of 106, leave more east-west tracks over the core in all,
but they stand at other heights against the gcell rows; which gcell edges
lost tracks to them was not traced. The derivative routes in detail over
the overflow with ``ROUTE_OVERFLOW=allow``, and the router leaves no
violation at the own draw. Draws 2 to 6 were not routed in detail.
