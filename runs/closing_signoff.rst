Closing sign-off
================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
78a0d69 with ``build/`` a link to an empty folder, at the default four
threads and four sign-off jobs. It synthesized, laid out and routed the
block, built the views, ran the sign-off command and then the project's
own checks, in 36 minutes. The layout is the one of the global route and
hold records (commit 6bc2c53 flow): its final DEF is byte-identical to
that of the earlier run at four threads.

::

   SIGNOFF PASS ipe: 29 passed; not applicable: frozen, antenna, levels, faults, record
   6 passed, 0 failed

The limits were those of the specification, equal to the locked copy
(``lock``: 2 of 2 items passed), with the update interval at most 22
cycles for four lanes and the frozen outline as a goal.

Sign-off command
----------------

.. list-table::
   :header-rows: 1

   * - group
     - lines of the report
   * - timing
     - ``setup/func/SS``: 0.070165 ns, ``g_lane[2].u_lane.u_price.u_macro/rd_out[92]``
       to ``g_lane[2].u_lane.cand_book[1]$_DFF_P_/D``; hold 0.0127 ns at FF
       (func and shift); shift setup 6.671 ns at SS; 42 of 42 slack items,
       13 of 13 electrical, 16 of 16 clocks
   * - function
     - bench 16 of 16 (interval 21, latency 10.91 cycles; egress load 0.533
       quotes a core cycle, interval 135 cycles); gatesim 24 of 24;
       coverage 100% lines, 99.408% branches (not
       ``rtl/ipe_reset_sync.v:42``); mutants 29 of 30 and 18 of 20
   * - logic
     - equiv 6 of 6, rtl 7 of 7, structure 7 of 7, crossings 6 of 6
   * - layout
     - placement 4 of 4, macros 7 of 7, grid 7 of 7, routing 6 of 6 (0 of
       52,302 nets open, 0 violations, 0 nets above M7), 50,923 placed
       cells, 52.6% utilization, 464,754 um of wire
   * - power
     - 48.07 mW at TT over the workload, 43.93 mW of it the SRAMs; static
       drop 1.9371% (13.6 mV) on VSS at the lane 0 price table (10.52,
       44.064), 0.875% (6.12 mV) on VDD at ``clkbuf_0_u_frontier__00759_``
   * - decks
     - DRC: 0 markers beyond 64,785 in 15 rules that stock blocks break
       too, on 74 of the die's 368 windows, SRAMs as black boxes; LVS 7 of
       7
   * - project
     - goals 4 of 4 (interval, latency, die area 34,075.3 um2), rebuilt 6
       of 6 (the committed views equal the ones just built)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock-report``
     - ``clk`` 320.7 ps insertion and 44.8 ps skew at SS, 192.8 and 29.5 ps
       at FF, over 10,947 sinks; ``oe_clk`` 164.8 and 8.6 ps, 92.6 and
       5.7 ps, over 119 sinks; pass
   * - ``make check-targets``
     - SLVT 2,870 of 50,923 cells (5.6%); strap share M6 19.2%, M7 12.9%;
       no shapes above M7; starting utilization 50.00%; pass
   * - ``make check-floorplan``
     - macro order, orientation, channels, halos, channel mouths and
       keep-outs, pins, layers, strap share, 26 chains with the longest at
       438; pass
   * - ``make sim-x``
     - RTL and final netlist: ``in_ready`` and ``out_valid`` known at every
       sample after reset; pass
   * - ``make scan-shift``
     - all 26 chains shifted through the final netlist; pass

Notes
-----

The timing of paths through the SRAMs, the power and the IR drop rest on
the SRAM's typical-only view and are estimates. The DRC deck ran on a
sample of windows, as the sign-off command draws them, so markers outside
them were not looked for. The release bars were run on the same build
afterwards (``runs/release.rst``).
