Clock tree and routing
======================

The first pass from the placed four-lane design to a routed, filled
database and GDS (commit e0fadeb, ``make THREADS=6 final gds``; the same
scripts before the tool commands moved into hooks gave a byte-identical
final DEF). Slack is the layout tool's own report at each stage, with 5%
derates and 10% on the macro, setup at the slow corner and hold at the
fast one, unless noted.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
     - instances
     - utilization
   * - clock tree, before repair
     - +4.4 / -170 (reset paths -115.6)
     - -60.3 / -4,428 (slow), -42.9 / -3,954 (fast)
     - 53,596
     - 52%
   * - clock tree, repaired (5,550 hold buffers)
     - +49.0 / 0
     - +14.95 / 0
     - 58,894
     - 53%
   * - global route
     - +26.9 / 0
     - -5.0 / -5.0
     - 58,894
     - 53%
   * - global route, repaired (930 hold buffers)
     - +26.9 / 0
     - +15.0 / 0
     - 59,835
     - 54%
   * - detailed route, extracted
     - +49.1 / 0
     - +13.1 / 0
     - 148,248 (88,413 fill)
     - 54%

The hold misses after the tree were mostly on scan paths, where each scan
flop's output feeds the next flop's scan input through a short wire, and
on the SRAM inputs, which need 50 ps of hold. Repair at both corners with
a 15 ps hold margin cleared them. Detailed routing went from 5,835
violations to none in five iterations, the wiring check found no fault,
and the GDS has no shape above M7. The ECO round made no edit, because no
end missed setup or fell below its hold floor.

Two things did not go as planned. Global routing ended with 8 gcell edges
over the capacity left by its 25% adjustment, though each still had free
tracks, and detailed routing then routed clean. The trunk's double-width
rule could not be drawn, because ASAP7 allows only 32 nm and then 160 nm
wires on M6 and M7 and the router drew 64 nm as a tapered wire without
its spacing; the trunk therefore has double spacing at minimum width, and
42 um of it is still tapered.

A forced ECO round on a copy of the routed database (1,256 hold
buffers, routed clean in 11 s) ended at -10.1 ps of hold at the fast
corner, so one round alone does not yet close hold when it is needed.
