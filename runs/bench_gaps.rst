Testbench gaps
==============

The last whole sign-off left three mutants alive, all of them the term
``hit[select] & stage_first[select]`` of ``candidate_first`` in
``rtl/ipe_ranking.v`` line 259, stuck at 0, for ranking slots 21, 62 and
66. The design review also named ``test=reset_oe`` for the acknowledgement
that is sent again after an order-entry reset, which that run never
reached, and every run held ``oe_clk`` at exactly 5:4 against ``clk``. The
RTL is unchanged. The bench gained one test, a directed re-send case with
two ordering checks, and a way to run any test with ``oe_clk`` off its
nominal period.

Surviving mutants
-----------------

The mutated netlist of the sign-off command names the lane of each
survivor. Mutant 16 is the term
of lane 2 in slot 21, mutant 106 that of lane 1 in slot 62, and mutant 91
that of lane 0 in slot 66. Under the specification (Ranking, and Paths,
schedule and pruning) these lanes never carry the first candidate of
those slots, so the three mutants cannot be seen at the ports.

* The ranking slot of a target is the path slot s of its first live path,
  and path slot s is priced by lane s mod ``LANES``. Only that path is
  marked first.
* The merge moves a group's candidate into the lowest lane of the group.
  A lower lane of the same issue cycle could hold ranking slot s only with
  a live path to the same target in a lower path slot, which would then
  be the first path itself.
* The first candidate of slot s therefore reaches the slot compare only in
  lane s mod 4, which is lane 1 for slot 21 and lane 2 for slots 62 and 66.
  The mutated term of any other lane is 0 in every reachable state. In the
  RTL the frontier sets ``lane_first`` only together with the lane's own
  path slot as the ranking slot.

The sign-off command replaces a mutant only when a proof finishes in about
a minute. This one needs the invariant above over the frontier's target
store, so the three stay survivors, and no bench can catch them. A probe
in a scratch copy of the bench, not kept, counted the stage registers of
every run in the simulator of ``tools/``. No lane ever held a first
candidate of a slot other than its own (0 hits in all 12 runs), while
slots 21, 62 and 66 took 88 first candidates each in
``test=ranking+fresh_start``.

The new test ``fresh_start`` checks the ranking rule at exactly these
slots. Sources 60 and 50 reach targets 90 to 92 and 93 to 95 first through
neighbour 1 edge 5, neighbour 6 edge 6 and neighbour 7 edge 2 (path slots
21, 62 and 66), and source 60 reaches targets 90 to 92 again later
through slots 29, 70 and 71. Each round sets high prices at source 60
and then sends three updates of it, each worse on both sides than what the
last update kept in those slots, either its own update or one of source 50
at far better prices. The last of the three also finds one side of the
first candidate empty, so that the later candidate must improve an emptied
side. The reference model starts every target afresh, and the test
checks that the model quotes each of the three targets in the issue cycle
of its ranking slot. The test runs behind ``ranking`` as
``+test=ranking+fresh_start``.

Repeated acknowledgement
------------------------

The old case waited for the acknowledgement with ``@(posedge oe_clk)``
in the test, which woke before the monitor had counted the transfer at the
same edge, so the loop left one ``oe_clk`` period late. A scratch copy
printed 1.551 to 1.552 ns in every round, so ``oe_rst_n`` fell 1.6 to
4.4 ns after the transfer, always after the next ``clk`` edge. By then the
transfer report had won, and the baseline logs show ``0 acknowledgements
repeated``.

The new case waits on the count itself and places ``oe_rst_n`` by the
``clk`` schedule. In eight rounds it falls at one to four fifths of the
time between the transfer and the next ``clk`` edge, where the reset
reaches the core no later than the report, and in four rounds a quarter to
one and three quarters of a period after that edge. Each round then sends
a book update, a held edge write and another update. Two checks were added
to the monitor, following the interface description (Ordering, and First
access after a reset):

* After ``oe_rst_n``, a non-lead quote may not leave ahead of an
  acknowledgement that is still outstanding, nor ahead of the repeat of
  one that had just been transferred. The repeat is accepted once only,
  and only before the next acknowledgement and the first non-lead quote.
* Over the rounds whose reset fell before the next ``clk`` edge, at least
  one acknowledgement must come twice. The specification leaves open which
  wins when the reset and the report meet at the same edge, so one repeat
  is required rather than one a round.

The Verilator log of the sign-off run printed the first line once for
each of the three ``oe_clk`` settings of the run:

::

   acknowledgement sent again in 8 of 8 rounds with oe_rst_n before the next clk edge, 0 of 4 later
   reset_oe+reset_oe@200+reset_oe@-200: ... 24 acknowledgements repeated, 0 core and 132 oe resets

In the sign-off coverage data, the arm ``else if (peer_reset)`` of
``rtl/ipe_egress.v`` line 315, whose line 316 puts an outstanding
acknowledgement back to pending, ran in 1,880 cycles of the ``reset_oe``
run against 581 before. The arm runs in every core cycle of an
order-entry reset, so branch coverage cannot tell a re-send from an idle
reset. Lines stay at 100% and branches at 99.408% (168 of 169), the same
as before. The scratch probe counted the reset cycles that found an
acknowledgement outstanding and no longer pending in the core. There were
8 in the ``reset_oe`` test before (held acknowledgements, never
transferred) and 48 in the three tests after, 16 a test, the difference
being the eight repeats of each test.

Clock phase
-----------

At 5:4 the ``oe_clk`` edges fall at only four offsets from the last
``clk`` edge, 311 ps apart. A test of a chain can now be named as
``egress@200`` or ``egress@-200``, which runs it with the ``oe_clk``
period 200 ppm long or short, as two clock sources of 100 ppm each can
give. It starts after a pause of a random part of a period, drawn from
the test's own random numbers, so the seed sets the start phase. At
200 ppm the phase moves 0.31 ps a period, and a test of a few microseconds
meets every 1 ps step. The bench records the offset of every ``oe_clk``
edge and fails a variant whose largest gap between offsets exceeds 10 ps.
The egress, egress-load and reset tests run at both offsets behind their
nominal test in the same run, so the sign-off still has 12 runs. Every
check is the same, and each counted check of the reset tests now counts
from the start of its own test. The runs took 5.51 s and 7.95 s together
in two sign-off runs (the figure ``rtl_simulation_s``, a wall time that
follows the load of the machine), against 5.16 s before and a budget of
40 s. The table is from the Verilator logs of the sign-off run
after the change (see Results), and ``make bench`` printed the same.

.. list-table::
   :header-rows: 1

   * - test
     - ``oe_clk``
     - update interval (cycles)
     - quotes per ``clk`` cycle
     - ``oe_clk`` offsets seen, largest gap
   * - ``egress``
     - nominal / +200 / -200 ppm
     - 95.39 / 101.51 / 103.21
     - 0.308 / 0.316 / 0.321
     - 4, 311 ps / 1,241, 1 ps / 1,241, 1 ps
   * - ``egress_load`` (window of 49 intervals)
     - nominal / +200 / -200 ppm
     - 135.00 / 135.04 / 135.00
     - 0.533 / 0.533 / 0.533
     - 4, 311 ps / 1,241, 1 ps / 1,241, 1 ps
   * - ``reset_core``
     - nominal / +200 / -200 ppm
     - 94.10 / 94.14 / 94.13
     - 0.004 / 0.004 / 0.004
     - 4, 311 ps / 1,241, 1 ps / 1,241, 1 ps
   * - ``reset_oe``
     - nominal / +200 / -200 ppm
     - 30.51 / 30.62 / 30.82
     - 0.117 / 0.117 / 0.116
     - 4, 311 ps / 1,241, 1 ps / 1,196, 2 ps
   * - ``reset_both``
     - nominal / +200 / -200 ppm
     - 89.89 / 89.89 / 89.34
     - 0.015 / 0.015 / 0.015
     - 4, 311 ps / 1,241, 1 ps / 1,241, 1 ps

Only the ``egress_load`` figures are egress rates. The others are the
pace of each test's own stimulus, which differs between the variants
because each draws its own random numbers. The egress under load kept 8
words in 15 ``clk`` cycles at both offsets (0.667 per ``oe_clk`` cycle),
and its worst lead quote latency rose from 23.35 to 23.74 cycles at
+200 ppm and 23.70 at -200 ppm. The variants print their interval and
rate as FIGURE lines with the suffix ``_oe_plus_200ppm`` or
``_oe_minus_200ppm``.

Results
-------

Before is the clean checkout of commit 46d833b, after is the working tree
on that commit, both with ``signoff run signoff/ipe.toml --only
bench,coverage,mutants --out build/signoff/NAME -j 2``. ``make bench
THREADS=2`` passed all 12 runs with the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bench runs, tests in them
     - 12, 13
     - 12, 24
   * - mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20, the same draw and survivors
   * - lines, branches
     - 100%, 99.408%
     - 100%, 99.408%
   * - ``peer_reset`` arm of line 315 in ``test=reset_oe``
     - 581 cycles
     - 1,880 cycles (three tests)
   * - acknowledgements sent twice
     - 0
     - 24 (8 in each ``reset_oe`` test)
   * - ``oe_clk`` offsets from ``clk`` in a test
     - 4
     - 4 at nominal, 1,196 to 1,241 in a variant
   * - run time of all runs
     - 5.16 s
     - 5.51 s (7.95 s in an earlier run, whose bench differed in two
       comments)

Each new check was run once on a bad input in scratch copies under
``build/``, none of which is kept. The RTL copies ran in the simulator of
``tools/``, four-state unless noted.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``fresh_start``, model comparison
     - RTL copy with the term stuck at 0 in the lane that carries the first
       candidate (slot 21 lane 1, slot 62 lane 2, slot 66 lane 2, each on
       its own), two-state from zeros
     - each fails at update 3, the first of source 60, for example
       "unexpected quote ... (target 90 bid 1030 x 8 ask 0 x 0 tag 3),
       expected ... ask 1108 x 5"; four-state, ``out_data`` is unknown
   * - ``fresh_start``, model comparison
     - RTL copy with the term stuck at 0 in lane 2 of slot 21, as mutant 16
     - passes, as the argument above expects
   * - ``fresh_start``, slot self-check
     - bench copy without the edge of neighbour 1 slot 5
     - "fresh start update makes no quote for target 90 from ranking slot
       21"
   * - ordering after ``oe_rst_n``
     - RTL copy that queues the outstanding acknowledgement only behind the
       first quote queued after the reset
     - "quote ... (target 212 ...) left ahead of ack ... (instrument 211
       slot 1 ...), which oe_rst_n left outstanding"; the old bench passes
       this copy
   * - acknowledgement sent twice
     - bench copy that puts every reset 300 ps after the next ``clk`` edge
     - "no acknowledgement sent again in 0 rounds with oe_rst_n ahead of
       its report"
   * - phase sweep
     - ``+test=egress@0``, a variant at the nominal period, in Verilator
     - "egress: oe_clk phase not swept, largest gap 311 ps between 4
       offsets, limit 10 ps"

The natural-lane forms of the three mutants were already caught by
``test=ranking`` before this change. With them a four-state run fails on
unknown quote data, because the kept sides have no reset.

Open points
-----------

The three survivors stay in every mutants report, and the ranking logic
cannot be changed for them. The repeat check asks for one repeat over the
early rounds, not one in each. ``clk`` always runs at its nominal period,
the offsets have no jitter, and only ``oe_clk`` moves against it. Gate-level
runs and the whole sign-off were not run. The figures of the interface
description, Quote load above the egress rate, still name the nominal
clocks only.
