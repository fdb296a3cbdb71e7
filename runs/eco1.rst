ECO 1: lead quote under egress overload
=======================================

Release 1.1 misses the one-hop bound of 15 cycles when more quotes are
made than the order-entry link can move. Its lead quote waited twice for
credits, once in the last issue cycle of the update before (which holds
the hand-off) and once in the first issue cycle of its own update, and a
lead of issue cycle 1 waited a third time. The ECO gives those cycles
reserve rows of the quote queue, so they never wait after the hand-off.
It is applied to the routed, signed-off layout of release 1.1 by
``make eco``. The design and its two reviews are in the specification
(Egress, lead quotes and credits) and the design review (Review of the
lead-quote ECO).

Change
------

The patch ``eco/rtl.patch`` changes three files of the frozen RTL in a
copy under ``build/eco1/src``:

* The quote queue grows from 8 to 8 + R rows of ``LANES`` entries, with
  R = ceil(8 / ``LANES``) + 1, so 11 rows and 44 entries at four lanes.
  The write, read, acknowledgement and per-bank row pointers take 4 bits
  and wrap at 11.
* The frontier drives ``reserve_next`` high when its next cycle is the
  last issue cycle or a hop-one cycle. The egress's one allow flop then
  compares the used credits with 40 instead of 28.
* ``issuing``, the SRAM read enables, the frontier's clock-gate enables
  and the ingress keep the logic of 1.1.

The bench patch ``eco/tb.patch`` adds the figures and tests listed below.

The ECO stage
-------------

``make eco`` checks that release 1.1's final DEF has its SHA-256
(``eco/release_1.1.sha256``, 25effa4b...), synthesizes the patched RTL
with the released synthesis script, and compares the released and the
patched netlists endpoint by endpoint. An endpoint is kept on its
released cone only where its cone in the patched netlist is proven equal
to one in the released netlist over a common cut of at most 18 nodes.
Every other endpoint gets the patched netlist's cone, copied into 1.1's
final database. The gates that no longer drive anything are swept, and
every new flop joins one of the 25 ``clk`` chains ahead of its last flop.
The new cells are then placed with every released cell locked, the 12
new clock gates get branches built like the released ones, the changed
nets are routed incrementally, the released timing rounds run, and the
final files and the GDS are written. The final stage stops if a released
cell moved. The patched netlist is proven equal to the patched RTL
(``make eco-equiv``), and the same proof fails on a patch that leaves
the enable of one queue row's clock gate on its released cone
(``make eco-equiv-fault``).

The whole stage took under 3 minutes at eight threads, after the 2.5
minutes that rebuild release 1.1.

Frozen figures
--------------

From ``make eco`` on commit e2bab0e, and the frozen check of the sign-off
command:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - endpoints compared, re-connected
     - 23,823, 1,814 (1,650 flop inputs, 160 clock-gate enables, 2 SRAM
       addresses, 2 SRAM enables)
   * - cells added
     - 11,776: 1,107 flops, 12 clock gates, 75 clock buffers, 9,430
       copied gates and 1,152 others (repair buffers, tie cells and fill)
   * - released cells removed
     - 7,929
   * - released cells resized, moved
     - 0, 0
   * - nets rerouted
     - 25,268
   * - scan chains
     - 24 ``clk`` chains of 482 flops and one of 476, the ``oe_clk``
       chain of 115
   * - global route of the changed nets
     - 32 gcell edges over capacity by 33 tracks, all with free tracks
   * - detailed route
     - 0 violations

The change itself needs about 800 re-connected endpoints, 752 of them the
FIFO's write data. Synthesis of the patched RTL rebuilt arithmetic in
ranking and the lanes that the RTL does not touch, and the local proof
could not match about 1,000 of those endpoints, so their cones were
copied too. This is the main cost of the ECO: 9,430 copied gates where
the change needs a few thousand.

Trials of the ECO stages
------------------------

The layout stages were first run on a stand-in patch (about 2,750 new
cells in the egress) and on a first patched database whose cone match
rested on random simulation alone. That database was not equal to the
patched RTL (the FIFO's write enables differ only in rare states), and
the match now needs a proof. What failed on the way, and the fix:

.. list-table::
   :header-rows: 1

   * - trial
     - result
     - fix
   * - the clock tree builder run on the new gated nets alone
     - three buffer levels, the new flops 33 ps late, insertion 359 ps
       against 350
     - each new branch is built like the released ones, a root buffer
       beside the gate and leaf buffers of the bank's released kind
   * - new cells seeded at their pins and legalized
     - 9,941 gcell edges over capacity in the egress
     - an incremental global placement at the released density of 0.62
       with the released cells locked: 16 edges
   * - the released timing rounds on the ECO
     - a released hold buffer resized and moved one row, which the final
       stage's check caught
     - released cells are held ``dont_touch`` from the placement stage's
       repair to the final stage
   * - no setup repair before routing
     - ``u_egress.issue_allow`` missed setup by 52.4 ps, and one timing
       round reached only +2.2 ps
     - setup repair with the released margin in the placement stage
   * - the released route stage's overflow check after an incremental
       route
     - could not run, since the router's usage no longer holds the
       unchanged nets
     - the stage reads the gcell grid and allows up to 50 edges inside
       the router's reserve, and the detailed route must end with zero
       violations

Slack of the changed logic
--------------------------

Setup slack at SS in the layout tool, of the endpoints that the select of
the first proposal reached (ECO1-3 and ECO1-6), on release 1.1's layout
and on the ECO's:

.. list-table::
   :header-rows: 1

   * - endpoint
     - 1.1, ps
     - ECO, ps
   * - frontier cycle clock-gate enable
     - 383.0
     - 394.5
   * - frontier issue clock-gate enable
     - 576.2
     - 632.8
   * - adjacency SRAM read enable
     - 262.5
     - 403.2
   * - lane SRAM read enable
     - 455.4
     - 356.0
   * - ``u_frontier.issue_valid``
     - 484.4
     - 493.4
   * - ``u_frontier.path_live``
     - 435.9
     - 362.1
   * - ``u_egress.in_flight``
     - 178.1
     - 141.2
   * - ``u_egress.issue_allow``
     - 116.6
     - 80.8
   * - ``u_ingress.accepting``
     - 360.1
     - 303.2

The allow flop lost 35.8 ps to the limit select and stays 80.8 ps
positive. The report lists a row for ``u_egress.reserve_allow``, a
register of the first draft that the patch no longer has.

Bench before and after
----------------------

The ECO's bench on 1.1's RTL and on the patched RTL, nominal ``oe_clk``
and +200 / -200 ppm:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - ECO
   * - ``egress_load_lead_latency_cycles``
     - 23.35 / 23.74 / 23.70
     - 11.10 / 11.73 / 11.72
   * - ``egress_load_cycle_1_lead_latency_cycles``
     - 28.35 / 28.58 / 28.58
     - 11.60 / 12.23 / 12.35
   * - ``reserve_ready_lead_latency_cycles``
     - 28.36
     - 11.61
   * - ``update_interval_cycles`` (workload)
     - 21.00
     - 21.00
   * - ``dense_update_interval_cycles``
     - 21.07
     - 21.07
   * - ``egress_load_update_interval_cycles``
     - 135.00 / 135.02 / 134.98
     - 135.00 / 135.02 / 135.06
   * - ``one_hop_latency_cycles`` (workload)
     - 10.91
     - 10.91
   * - ``ack_full``
     - fails: ``unexpected ack``
     - passes

Over ten ``oe_clk`` phases (``+seed=1`` to ``10``) the lead quote took
21.75 to 23.43 cycles on 1.1 and 10.50 to 11.18 with the ECO, and the
cycle-1 lead 28.25 to 28.47 and 11.50 to 12.22. Each check of the new
tests was seen to fail on a broken copy of the patched RTL: with the
queue back at 8 rows every new test fails on ordering, with quotes
dropped at 32 every loaded test fails, and with issue cycle 1 taken out
of the reserve the cycle-1 figure rises to 22.85.

Sign-off
--------

The whole sign-off of ``ipe_eco1`` in the closing run of commit 3c8c6d9
(``release.rst``) ended ``SIGNOFF PASS ipe_eco1: 30 passed; not
applicable: antenna, levels, faults, record``, and the five own checks
passed on the ECO's netlist and layout. Its frozen check held ports,
pins, pin order, outline, placement and clock tree, with the 9,123
exceptions of ``signoff/ipe_eco1_frozen.toml`` (``clock_tree: frozen.except
allows 1194 changes``), and counted 33,354 nets rerouted where the ECO
stage counts 25,268 nets whose wires it destroyed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup, functional, SS / TT / FF
     - +70.2 / +311.5 / +392.1 ps
     - +70.4 / +303.3 / +387.2 ps
   * - hold, functional, SS / TT / FF
     - +40.7 / +24.0 / +12.7 ps
     - +30.4 / +18.9 / +9.4 ps
   * - placed cells, cell area
     - 50,923, 8,517 um2
     - 54,770, 9,232 um2
   * - ``clk`` insertion and skew, SS
     - 320.7 and 44.8 ps
     - 321.9 and 42.7 ps
   * - IR drop with pads, power
     - 0.93%, 48.1 mW
     - 0.94%, 48.5 mW
   * - SLVT share
     - 5.6%
     - 8.5%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 17 of 20
   * - coverage, lines and branches
     - 100%, 99.4%
     - 100%, 99.4%

The new control survivor is the frontier's ``update_ready`` with
``~active`` stuck at 1. It would hand an update off while the frontier is
busy, which needs a book update waiting in the ingress during an issue
cycle. The ingress takes a word only while the second-last issue cycle
issues, and with the reserve the last issue cycle then always issues in
the next cycle, so the word never waits while the frontier is active.
No port test can reach the case. Hold at FF lost 3.3 ps, and the SLVT
share rose from 5.6% to 8.5% with the ECO's new cells. The cause of the
rise was not analysed.

What failed or was not checked
------------------------------

* No reserve cycle waited in any bench run: the used credits at a
  reserve issue reached 39 against the limit of 40. The reserve limit's
  compare and the compare of the order-entry reset branch therefore
  never bind in simulation.
* The workload has no improving hop-one edge in slots 4 to 7, so its
  one-hop figure counts no lead of issue cycle 1. Only ``egress_load``
  and ``reserve_ready`` time such leads.
* The reserve reset tests run at the nominal ``oe_clk`` only, 12 rounds
  each.
* ECO1-7 (seven lanes) was not run, since the block is built at four
  lanes.
* The ECO copies about 1,000 endpoints that synthesis only rebuilt.
* The global route of the changed nets leaves 32 gcell edges over
  capacity inside the router's reserve, which the ECO's route stage
  allows up to 50. The released route stage allows none.
* The timing rounds may not resize released cells, which stay
  ``dont_touch`` until the final stage.
