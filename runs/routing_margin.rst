Global route margin
===================

The keep-outs of the macro row (soft blockages over the channels, their
mouths and the outer top corners of the adjacency pair) and the M6
corridor over the pair were chosen from a few trials (the routing closure
record), and one of three placements left an edge over capacity. The
route stage now reports, for each global route, the gcell edge with wires
that has the fewest free tracks, where a track taken by a blockage or the
router's reserve counts as used, together with the free tracks of its two
neighbours on each side across the same cut. It still fails on any edge
over capacity. The placement can be drawn again with ``PLACE_SEED``,
which make counts among the inputs of the placement stage.

Runs
----

Each run is the flow of commit 6f36756 to the route stage in a build
folder of its own, ``make BUILD=FOLDER THREADS=N [PLACE_SEED=S] route``,
from the same synthesized netlist. The same figures came from an earlier
working tree with the same layout scripts.

.. list-table::
   :header-rows: 1

   * - threads, seed
     - edges over capacity, first / repaired
     - tightest edge
     - full edges
   * - 4, the placer's own
     - 0 / 0
     - M4 at (162.45, 123.69) um, 0 free of 6, neighbours 0 free
     - 6,043 of 281,722
   * - 8, the placer's own
     - 0 / 0
     - the same edge and figures
     - 6,043 of 281,722
   * - 4, seed 2
     - 1, stage stopped
     - M6 at (88.92, 6.84) um, the west edge of adjacency table A0,
       -1 free of 5
     - 6,832 of 281,965
   * - 4, seed 3
     - 16 (17 by the stage's own count), stage stopped
     - M4 at (123.69, 101.46) um, -1 free of 6, neighbours -2
     - 6,889 of 285,029

At eight threads the placement and both global routes came out the same
as at four. The edges over capacity of seed 3 lie together on M4 in the
logic above the adjacency channel's mouth (x 121 to 133 um, y 95 to
107 um, with one more at x 80 um and one at x 152 um). Their nets belong
to lanes 0 and 1, the frontier and the ranking, with their clock leaf
nets, and not to the write bus of the price tables. Seed 2 left its edge
at the foot of A0's west edge.

Not done
--------

The keep-outs and the corridor were not derived from track supply and
net demand, the floorplan was not changed, and the specification's
Floorplan section states no such derivation. The committed flow meets
zero overflow at four and at eight threads with the placer's own draw,
but not at seeds 2 and 3, so the route margin stays open. The two failed
seeds show the stage's check failing as intended. The derivation should
start from the seed-3 cluster, which is a crowding of lane logic above the
channel's mouth rather than of the pair's pin band.
