Hold repair of the six-lane derivative
======================================

The derivative's clock tree stage repairs hold with a margin of 15 ps over
the 10 ps hold uncertainty of the constraints. At the placer's own draw the
repair added 3,415 buffers, and 3,145 of them were on scan links. The scan
chains are now formed anew after the tree, along the clock tree, which
leaves 300 buffers on scan links at that draw and 309 to 572 at two other
draws.

All runs are on the working tree of commit e4c8613 with the derivative's
netlist of the trial synthesis record, at three threads. The placer's own
draw is in ``build/l6/layout`` (``make l6-cts``, ``make l6-global-route``),
draws 3 and 5 in ``build/l6/draw_3`` and ``build/l6/draw_5`` (``make
l6-draws L6_DRAWS=3``, then 5). The RTL of these runs does not have the
frontier's registered lane slot. The logs, the measurements and the link
tables of every run are in ``build/l6/hold_runs``.

Measurement
-----------

``flow/hold_classes.tcl`` reads a clock tree or routed database in the
layout tool, with the environment of the clock tree stage and ``HOLD_DB``
naming the database. ``HOLD_SPEF`` adds extracted parasitics instead of the
placement estimate, and ``HOLD_TABLE`` names a file that takes one line for
each scan link. Hold buffers are the cells that repair names ``hold`` and a
number. Each is classed by the pins that it drives, through any hold buffers
after it, and a functional one also by what drives it. The scan chains are
traced from the scan inputs through buffers and pairs of inverters, and each
link is timed at both corners, once as it stands and once with every hold
buffer taken out in memory, which is the slack that repair met.

Hold buffers by class
---------------------

At the placer's own draw:

.. list-table::
   :header-rows: 1

   * - class
     - after the tree
     - after routing
   * - scan link (QN to SI)
     - 3,121
     - 3,717
   * - scan link that also feeds the ranking unit
     - 24
     - 26
   * - ingress, from the input ports
     - 202
     - 246
   * - ranking, from the ranking unit
     - 67
     - 184
   * - FIFO, from the FIFO
     - 1
     - 24
   * - egress, SRAM inputs and others
     - 0
     - 10
   * - all
     - 3,415
     - 4,207

The ingress buffers serve the input ports, whose minimum input delay is 0.
After routing the timing ECO stage adds its own hold buffers under the same
name, so that column counts both stages. Hold WNS at FF was +14.94 ps after
the tree's repair and +12.26 ps on the final database with its SPEF, at
``u_egress.g_bank[2].g_row[4].entry[58]`` SI.

Why scan links need buffers
---------------------------

Links were counted on the clock tree database with the hold buffers taken
out. A link is short of margin if its slack at either corner is under
15 ps. Skew is the capture clock less the launch clock at FF, after
pessimism removal, and delay runs from the launch clock to SI.

.. list-table::
   :header-rows: 1

   * - links
     - count
     - skew (ps)
     - delay (ps)
     - SI hold (ps)
     - slack at FF (ps)
   * - same leaf, meet margin
     - 10,110
     - 0.6
     - 44.2
     - 6.1
     - 27.4
   * - same leaf, short of margin
     - 9
     - 0.3
     - 31.7
     - 7.7
     - 13.8
   * - other leaf, meet margin
     - 1,998
     - 11.5
     - 49.7
     - 4.9
     - 23.3
   * - other leaf, short of margin
     - 2,931
     - 15.9
     - 41.3
     - 7.3
     - 8.2

The hold uncertainty is 10.0 ps on every link. A link whose delay is the
flop's own clock to QN (about 41 ps at FF) meets the margin only if its skew
stays under about 9 ps, since 41 - 7 - 10 - 15 leaves 9. Links on one leaf
net never come near that. The slow corner was never the worse corner for a
link short of margin.

Skew of the 2,935 buffered links at FF:

.. list-table::
   :header-rows: 1

   * - skew (ps)
     - 0-5
     - 5-10
     - 10-15
     - 15-20
     - 20-25
     - 25-30
     - over 30
   * - links
     - 11
     - 239
     - 1,109
     - 1,052
     - 444
     - 79
     - 10

The skew does not come from the tree's balance. Between the two leaves of a
link the mean clock arrival differs by 0.0 ps (standard deviation 3.6 ps),
and 14.1 ps of the skew is the 5% early and late derate on the part of the
clock path that the two leaves do not share, which pessimism removal leaves
in. Orienting links by arrival can therefore gain little, which is what the
trial in bands of 20 ps found.

The chain order did not make the buffered links long. They were 2.7 um on
average (95% under 8.1 um), and only 42 links between leaves were longer
than 40 um. What made them many was the number of leaf changes. A chain
held one horizontal band of its domain, about 5 um high, and the leaf
clusters of the tree cross many bands, so the 33 chains passed through 4,954
leaf groups, 12 of which returned to a leaf seen earlier in the chain.

Chains along the clock tree
---------------------------

With ``scan_restitch_order tree`` the chains of each clock domain are formed
anew after the tree:

#. Every leaf group (the flops on one leaf net) goes to the tile of
   ``scan_restitch_tile`` um that holds its centre. The tiles are taken in a
   serpentine that begins at the top row, by the scan ports.
#. In each tile the groups follow the clock tree depth first, from the
   clock port through buffers and clock gates. Below each tree net the next
   to visit is the nearest branch or group, with ``scan_restitch_skew_cost``
   um added for each ps by which its mean clock falls later than
   ``scan_restitch_lead`` ps ahead of the group taken last.
#. The flops of a group are taken nearest first and then untangled by
   2-opt.
#. The sequence is cut into the domain's chains as evenly as it goes (467 or
   468 flops, the limit being 480). Each scan input takes the first flop of
   its chain and each scan output, or its port buffer, the last. No chain
   ends on the first stage of a synchronizer.

Consecutive groups are then mostly leaves of one branch, whose common clock
path takes the derate away. The derivative's route settings set:

::

   set scan_restitch_order tree
   set scan_restitch_tile 40
   set scan_restitch_skew_cost 1
   set scan_restitch_lead 5

Without ``scan_restitch_order`` the stage keeps the order by leaf in
first-seen order. With it left out, the derivative's clock tree DEF came out
byte for byte as before (SHA-256 ``1e09409c...76357``).

Before and after
----------------

Global route figures are before and after the route stage's repair, setup
WNS is at SS for the group clk, hold WNS is after the tree's repair.

.. list-table::
   :header-rows: 1

   * - figure
     - own draw, before
     - own draw, after
     - draw 3, before
     - draw 3, after
     - draw 5, before
     - draw 5, after
   * - hold buffers, scan links
     - 3,145
     - 300
     - 5,204
     - 572
     - 2,548
     - 309
   * - hold buffers, functional
     - 270
     - 279
     - 549
     - 612
     - 383
     - 396
   * - links between leaves
     - 4,929
     - 840
     - 5,863
     - 1,071
     - 4,279
     - 818
   * - of them buffered
     - 2,935
     - 269
     - 4,396
     - 513
     - 2,324
     - 268
   * - hold WNS at FF (ps)
     - 14.94
     - 15.00
     - 15.01
     - 11.84
     - 15.01
     - 15.04
   * - hold WNS at SS (ps)
     - 39.72
     - 40.58
     - 35.75
     - 41.56
     - 35.13
     - 38.87
   * - edges over capacity
     - 20 / 12
     - 44 / 25
     - 173 / 172
     - 221 / 184
     - 30 / 26
     - 19 / 18
   * - setup WNS at global route (ps)
     - 44.50 / 19.33
     - -22.74 / 21.04
     - 17.84 / 18.06
     - 25.15 / 25.15
     - 11.57 / 19.73
     - 27.79 / 16.03
   * - scan links in all (um)
     - 63,032
     - 65,886
     - 60,207
     - 63,075
     - 69,564
     - 61,780
   * - longest scan link (um)
     - 70.6
     - 86.9
     - 153.6
     - 203.8
     - 77.6
     - 109.8

The remaining buffered links between leaves have a mean skew of 13.5 ps at
the own draw, and the derate part of the skew fell from 14.1 to 10.3 ps. The
worst setup path at the own draw's first global route is
``u_ranking.quote_valid[4]`` D at -22.74 ps, with two more quote_valid bits
below zero, all repaired by the route stage. The global route's counts and
setup figures moved by several times the difference between trials from one
small change to the next (see below), so a single draw says little.

Every chain still shifts. At each of the three draws the chain tracer found
all 33 chains, 15,081 of 15,081 scan flops, 468 flops at most, in a netlist
written from the clock tree database, and the simulator shifted every chain
(``make scan-shift NETLIST=... CHECKS_DIR=...``, ``scan shift: all 33
chains passed``). With one SI tied to 0 in a copy of that netlist the tracer failed
with ``FAIL chain 8: 311 flops ... broken behind
g_lane[0].u_lane.cand_book[0]``.

Trials that were not kept
-------------------------

Each was run at the own draw and judged at its global route.

.. list-table::
   :header-rows: 1

   * - trial
     - scan hold buffers
     - edges over capacity
     - setup WNS (ps)
     - result
   * - serpentine over leaf groups in 12 um strips, next of 6 groups by
       distance and arrival
     - 421
     - 26 / 16
     - 44.17 / 43.70
     - links between leaves still skewed by the derate
   * - the same in 20 um strips, window 10
     - 388
     - 34 / 21
     - 10.09 / 19.97
     - as above
   * - the same with the derate below the common tree net in the cost
     - 403
     - 29 / 17
     - 29.43 / 19.21
     - as above
   * - depth first along the whole tree, nearest branch next
     - 141
     - 39 / 37
     - -32.52 / 20.73
     - draw 3 229 / 182, scan links 79,697 um
   * - depth first, branches in a short tour over their centres
     - 117
     - 20 / 17
     - 44.07 / 16.43
     - draw 3 2,002 / 895
   * - tiles of 40 um, branches in a tour
     - 210
     - 39 / 27
     - 19.42 / 17.93
     - draw 3 227 / 208, 491 scan buffers
   * - tiles of 25 um, branches in a tour
     - 617 (draw 3)
     - 1,933 / 1,901 (draw 3)
     - -31.03 / 14.51 (draw 3)
     - failed

Without tiles, a walk of the whole tree crossed the core wherever a branch's
leaves lay apart, as the gated branches of the egress queue do at draw 3.

Open points
-----------

- The global route is over capacity at every draw before and after, in the
  same place near (150, 103) um at the own draw, and the counts rose at the
  own draw and draw 3 and fell at draw 5.
- At draw 3 the tree's repair stopped at +11.84 ps at FF on ``u_ingress``
  head_word D from the input ports, under the 15 ps margin, where it reached
  +15.01 ps before.
- The new chains begin and end anywhere in the core, while the scan inputs
  stand at the top of the west edge and the scan outputs in the middle of
  the east edge, so the port nets are longer (5,310 against 2,963 um to
  their far pins at the own draw). Their timing was not looked
  at beyond the stage reports.
- The route, timing ECO and final stages and sign-off were not run on the
  new chains, so hold after routing is known for the old chains only.
- The measurement treats every buffer, CKINV or pair of inverters between
  QN and SI as part of a link and takes the cells named ``hold`` and a
  number for hold buffers. Before it followed CKINV cells it stopped one
  chain of draw 3 after 245 flops and said so (``222 of 15081 scan flops not
  traced``).
- The new order adds about 35 s to the clock tree stage (58 s against 19 s
  at the own draw).

On the netlist with the registered lane slot
--------------------------------------------

The same setting was then run on the netlist of commit bf6dddd (the
frontier's registered lane slot, 67,920 cells), at two threads, each draw
in a folder of its own: the clock tree stage and the route stage's global
route, as ``make global-route`` with the derivative's variables. The
figures before are the same netlist with the chains grouped by leaf net
(``scan_restitch_order leaf``). ``flow/hold_classes.tcl`` classed the
buffers of the placer's own draw, after the tree's repair and on the
final layout with its extracted parasitics. The figures after are those
of the restitch as fixed in commit 3d2faa1 (below).

.. list-table::
   :header-rows: 1

   * - figure, placer's own draw
     - chains by leaf net
     - chains along the tree
   * - hold buffers after the tree, scan links
     - 3,193
     - 389
   * - hold buffers after the tree, functional
     - 268
     - 295
   * - hold buffers on the final layout, scan links and functional
     - 3,743 and about 460 (first pass, frozen netlist)
     - 459 and 561
   * - hold WNS at FF / SS after the tree's repair
     - 14.47 / 35.99 ps
     - 14.95 / 38.38 ps
   * - hold WNS at FF / SS on the final layout (layout tool, extracted)
     - +11.8 / +42.6 ps (first pass sign-off)
     - 11.18 / 43.03 ps

Buffers that the tree stage's hold repair inserted, and gcell edges over
capacity at the global route, first and after the route stage's repair:

.. list-table::
   :header-rows: 1

   * - draw
     - hold buffers, by leaf net
     - hold buffers, along the tree
     - over capacity, by leaf net
     - over capacity, along the tree
   * - placer's own
     - 3,445
     - 684
     - 55, 36
     - 19, 10
   * - 2
     - 2,821
     - 727
     - 63, 60
     - 52, 50
   * - 3
     - 2,886
     - 678
     - 69, 60
     - 40, 35
   * - 4
     - 3,455
     - 754
     - 45, 36
     - 34, 31
   * - 5
     - 3,109
     - 702
     - 49, 41
     - 28, 23
   * - 6
     - 3,871
     - 945
     - 110, 84
     - 69, 44

The chains along the tree took the overflow after repair from 317 edges
over the six draws to 193, lower at every draw but draw 2. The hold
buffers on the final layout fell from about 4,200 to 1,020, and the worst
hold at FF is a scan link of the FIFO at 11.18 ps, under the repair's
margin of 15 ps as before.

Port buffer moved with logic behind it
--------------------------------------

The first version of the tree order moved each chain's scan output to its
new last flop by moving the first buffer between the old last flop and
the port. The tree stage puts a port buffer on every output net that also
feeds logic, and such a buffer drives that logic too. Moving it handed the
logic the new last flop. Ten chains of the layout of commit e8e0339 ended
so next to an ``oe_clk`` path, and the sign-off's crossing check of its
closing run failed on them::

   fail unlisted/func: 10 crossings with no [[crossing]] entry:
   g_lane[1].u_lane.cand_book[1] (clk) to u_fifo.output_word[16] (oe_clk), ...

The path ran from the new last flop through ``port_buffer_scan_out_6``
into the FIFO's output multiplexer. The restitch now walks from the
scan output toward the old last flop only over nets that feed nothing
else, and moves the port alone where a buffer's net has other loads, so
the buffer stays on its old flop. On the rebuilt layout the crossing check
(8 of 8), the equivalence check (6 of 6) and the gate-level simulation (24
of 24) pass. The figures of this record before this section's fix came
from the faulty version, whose hold buffers and overflow differed from the
fixed one's by a few percent. The chain tracer and the shift test had
passed on the faulty netlist, since the chains themselves were whole.
