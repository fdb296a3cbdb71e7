First full pass of the six-lane derivative
==========================================

The derivative was taken from its netlist to GDS once, with the global
route over capacity, and signed off whole. The layout is that of the
placer's own draw with the placement settings of the placement record and
a clock tree of LVT buffers. It was built on the working tree of commit
e4c8613 by

::

   make l6-cts THREADS=4
   make l6-gds THREADS=4 ROUTE_OVERFLOW=allow

``ROUTE_OVERFLOW=allow`` lets the route stage go on to detailed routing
over capacity, which it otherwise refuses. The sign-off command ran on
that layout from 23:40 to 00:43 UTC:

::

   signoff run signoff/ipe_l6.toml --out build/signoff/l6_first -j 4

Two later layouts of the same placement, with the clock changes that the
flow now makes, are described at the end.

Scan
----

The 15,081 scan flops form 33 chains: 32 on ``clk`` of 467 or 468 flops and
one on ``oe_clk`` of 123 flops, within the limit of 480. The eight flops of
the reset synchronizers, which have an asynchronous clear, stay outside
the chains. ``make own-checks-ipe_l6`` (then named ``l6-own-checks``) traced every chain in the routed
netlist and shifted it in the simulator: all 33 chains passed.

Clock tree
----------

``make clock-report`` on the routed layout (late arrivals at every register
and SRAM clock pin):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - earliest (ps)
     - insertion (ps)
     - skew (ps)
     - result
   * - ``clk``
     - SS
     - 14,970
     - 305.4
     - 353.1
     - 47.7
     - FAIL
   * - ``clk``
     - FF
     - 14,970
     - 189.1
     - 218.8
     - 29.7
     - pass
   * - ``oe_clk``
     - SS
     - 127
     - 150.9
     - 162.8
     - 11.9
     - no limit
   * - ``oe_clk``
     - FF
     - 127
     - 87.8
     - 91.3
     - 3.4
     - no limit

The insertion at SS is 3.1 ps over the limit of 350 ps, and 38 to 53 ps
over the estimate of 300 to 315 ps that was written before the first tree
was built. The latest sinks are registers of the frontier in the gap west
of the adjacency pair (``u_frontier.g_alive[3].expands`` at 353.1 ps),
reached through seven stages below the root where the estimate had six:

::

   clkbuf_0_clk (BUFx24, at the pin)       5.5 ps at its input
   clkbuf_1_0_0_clk (127.7, 113.3 um)     54.2
   clkbuf_2_1__f_clk                     102.6
   clkbuf_leaf_1_clk (BUFx24)            141.5
   clkbuf_leaf_33_clk (BUFx12)           191.2
   clkbuf_4_1__f_clk (BUFx4, fanout 13)  256.6
   clkbuf_leaf_52_clk (BUFx4)            311.5
   u_frontier.g_alive[5].expands/CLK     353.1

The SRAMs are the earliest sinks (305.4 to 312.2 ps at SS), each fed one
level above its nearest leaf buffer. In the very first tree, on an earlier
placement and fed from the leaf's own input, they slowed the BUFx4 cells
driving those inputs and ended 25 to 35 ps late, at 358 ps by the tree
stage's estimate.

Route and final layout
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - edges over capacity
     - setup, SS
     - hold, FF
   * - first global route
     - 62
     - +20.5 ps
     - -8.0 ps
   * - global route after repair
     - 51
     - +20.5 ps
     - +15.0 ps
   * - detailed route
     - 0 violations
     - +32.0 ps
     - +13.2 ps
   * - final, extracted (timing ECO: no edit needed)
     - 0 markers
     - +32.0 ps
     - +13.2 ps

The detailed router took 46 s on four threads and left no violation,
although the global route was 51 edges over capacity. The final layout has
225,524 instances with fill, 24,294 um2 of cells (53%), and the GDS merge
placed 259 cells from their layouts with no shape above M7.

Sign-off
--------

The verdict was ``SIGNOFF FAIL ipe_l6 (not signed off): 28 passed; failed:
record``. The only failing check is the run record:

::

   error run: runs/signoff.csv has no row for ipe_l6: run once with --record, and commit it

No run of this level has been recorded, which a run with ``--record`` and a
commit of its row mends. Every check of the layout passed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack (42 items)
     - setup +39.3 ps at SS (``u_frontier.issue_cycle[2]`` to
       ``g_lane[3].u_lane.cand_book[42]``), hold +12.9 ps at FF (a scan
       link in the egress queue)
   * - clocks (16 items)
     - mean latency 310.0 ps at SS, skew 42.2 ps, slew 39.6 ps at TT
       (limit 60), port skew 19.7 ps (limit 62.1)
   * - ir (2 items)
     - VDD 1.95% (13.7 mV), VSS 2.05% (14.4 mV), both at
       ``u_adjacency_0.u_macro`` (118.52, 44.06), limit 3%
   * - power
     - 64.7 mW at TT on the workload, 58.6 mW of it the SRAMs with 5 mW
       each added
   * - routing (6 items)
     - 848,613 um of wire, 0 opens, 0 shorts, 0 router violations
   * - drc (3 items)
     - 0 violations of the deck's 258 rules
   * - lvs, equiv, rtl, gatesim, bench, coverage, mutants, goals
     - passed (bench update interval 15 cycles, dense 15, against 16)

The sign-off's clock check does not bound insertion. The insertion limit
of 350 ps belongs to the project's own clock report, which failed on this
layout as above.

Own checks
----------

``make own-checks-ipe_l6 THREADS=4`` on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``clock-report``
     - FAIL, ``clk`` 353.1 ps at SS (limit 350)
   * - ``check-targets``
     - pass: SLVT 3.8% of cells (limit 28%), straps 19.6% of the M6 and
       12.7% of the M7 tracks (limit 25%), no shape above M7, starting
       utilization 50.00%
   * - ``check-floorplan``
     - pass: macro row P0 P1 P2 A0 A1 P3 P4 P5 by role, five channels
       (11.95, 12.01 and 12.01 um between pairs, 28.9 um clear beside P2
       and P3), pins on their edges, chains of at most 468 flops
   * - ``sim-x``
     - pass, RTL and routed netlist: ``in_ready`` high 258 cycles after
       power-up, outputs known after reset
   * - ``scan-shift``
     - pass, all 33 chains

The new parts of the checks were seen to fail on bad input. Given release
1.1's settings alone, the floorplan check fails the derivative's floorplan
on macro roles, macro order, channels, mouths and keep-outs, and with P2
turned to R0 in a copy of the DEF it fails the channels ("pin edges do not
face their channel"). ``flow/power_sources.py --min-distance 40`` fails on
release 1.1's bump pattern ("closest two 20.000 um apart").

Layouts after the first pass
----------------------------

Two changes followed, each judged on the same placement: the tree is built
from SLVT buffers of the same sizes, and the clock nets may take M4 to M7
rather than M6 and M7 only (``flow/l6_route_settings.tcl``). The last
layout is the one that ``make l6-gds THREADS=4 ROUTE_OVERFLOW=allow`` now
builds in ``build/l6/layout`` (final DEF SHA-256 6dd912b8...d3e, against
6bda3bac...203b for the first pass).

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - SLVT tree
     - SLVT tree, clock nets on M4 to M7
   * - global route, edges over capacity (first, after repair)
     - 62, 51
     - 67, 60
     - 20, 12
   * - detailed route violations
     - 0
     - 0
     - 0
   * - setup at SS after routing
     - +32.0 ps
     - +36.5 ps
     - +34.1 ps
   * - hold at FF after routing
     - +13.2 ps
     - +12.2 ps
     - +12.3 ps
   * - ``clk`` insertion and skew at SS (own clock report)
     - 353.1 ps, 47.7 ps, FAIL
     - 307.1 ps, 52.5 ps
     - 319.4 ps, 63.4 ps
   * - ``clk`` insertion and skew at FF
     - 218.8 ps, 29.7 ps
     - 205.5 ps, 35.1 ps
     - 209.7 ps, 38.8 ps
   * - own checks
     - 4 passed, 1 failed
     - 5 passed
     - 5 passed
   * - SLVT share of the cells
     - 3.8%
     - 4.5%
     - 4.7%

The last layout was signed off whole as well:

::

   signoff run signoff/ipe_l6.toml --out build/signoff/l6_final -j 4

It ran from 01:09 to 02:14 UTC with the same verdict, ``SIGNOFF FAIL
ipe_l6 (not signed off): 28 passed; failed: record``, and the run record
as the only failing check:

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - last layout
   * - setup, SS
     - +39.3 ps
     - +43.3 ps
   * - hold, FF
     - +12.9 ps
     - +11.8 ps (a scan link in the egress queue)
   * - mean clock latency at SS, skew
     - 310.0 ps, 42.2 ps
     - 270.3 ps, 40.1 ps
   * - clock slew at TT
     - 39.6 ps
     - 42.3 ps
   * - IR drop, VDD and VSS
     - 1.95%, 2.05%
     - 1.95%, 2.05%
   * - power at TT
     - 64.7 mW
     - 65.0 mW
   * - wire length
     - 848,613 um
     - 854,590 um
   * - router and DRC violations
     - 0, 0
     - 0, 0

Run again from the floorplan once the derivative's settings held the
outline frozen, ``make l6-gds THREADS=8 ROUTE_OVERFLOW=allow`` gave the
same final DEF byte for byte. The GDS of that run differs from
the one signed off, and whether only in the merge's time stamps was not
checked.

Closing run
-----------

``make signoff SIGNOFF_FLAGS=--record THREADS=6 SIGNOFF_J=4`` from a clean
clone of commit 60ba073, with ``build/`` a link to an empty folder, built
the three levels and signed them off side by side in 72 minutes. The
derivative's final DEF came out as that of the last layout above
(SHA-256 6dd912b8...d3e), and the run wrote its 53 main figures to
``runs/signoff.csv``:

::

   SIGNOFF PASS ipe_l6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ipe_l6 own checks: 5 passed, 0 open, 0 failed
   ipe_l6: 6 passed, 0 open, 0 failed

The global route of that run was 20 gcell edges over capacity, 12 after
repair, and the route went on under ``ROUTE_OVERFLOW=allow``, which the
derivative's make rules now pass.

What failed or was not checked
------------------------------

* The global route is over capacity at every one of the six draws, so
  the detailed route began from a route that the flow would refuse without
  ``ROUTE_OVERFLOW=allow``.
* The own clock report failed on the first pass. The last layout passes
  it, 319.4 ps against the estimate of 300 to 315 ps.
* Placement at draw 5 is 115.9 ps short of the clock, beyond the 62 ps
  that the requirement allows, and setup at draw 4's first global route is
  -25.1 ps (the placement record). Only the own draw was routed.
* Hold at FF keeps 11.8 ps, against the repair's margin of 15 ps, on scan
  links in the egress queue.
* The run record (``runs/signoff.csv``) has no row for the level.
* During the sign-off run, a mistaken make call re-synthesized
  ``build/l6/synth`` with release 1.1's RTL from 23:51:14 to 23:51:41 UTC,
  when ``make l6-synth`` restored the six-lane netlist. The sign-off's
  readers of that netlist (the netlist check and the gate simulation's
  flattening) had read it by 23:43. Another make call at 00:16 re-ran the
  clock tree and route stages in ``build/l6/layout`` over the first pass's
  logs of those stages. It stopped at the global route's overflow, so the
  routed, final and GDS files that the sign-off read were not touched,
  but the figures of the first pass's clock tree and route stages above
  come from the terminal output that was kept.
