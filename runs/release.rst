Releases
========

Releases are named by commit, since a clone of the repository holds no
tags.

Release 2.3
-----------

Release 2.3 is the build inputs of commit 1e150dc: release 2.2 with one
count of the strap share in the floorplan's power grid step, the floorplan
check and the target check (e515aeb), the derivative's M6 straps at
4.59 um and its M7 pairs at 5.76 um (6d34a81), its timing models' output
tables at loads 2 fF apart up to 18 fF (0c01666, c3741e5), the views'
input stamps (394dd8a) and the pending row of the route draws (1e150dc).
The later commits change the record, the release target's log folder
(34fbfba) and documents.

The closing run built the three levels from a clean clone of 1e150dc with
``build/`` a link to an empty folder, at ``THREADS=6`` (19:42 to 19:51),
and ran each level's sign-off with ``SIGNOFF_FLAGS=--record
SIGNOFF_J=4`` as a make call of its own: ``make signoff-ipe`` 19:51 to
20:27, ``make signoff-ipe_l6`` 19:51 to 21:13 (the sign-off command until
21:05, then the own checks) and ``make signoff-ipe_eco1`` 20:27 to 21:16.
``make release-ipe_l6`` ran beside the derivative's sign-off, 19:51 to
21:07, and compared the new layout's 61 figures with 2.2's record. The
release bars of ``ipe`` ran from 21:07 to 21:45 and those of
``ipe_eco1`` from 21:16 to 22:03, so that no more than three sign-off
commands ran side by side.
Final DEFs: ``ipe`` 25effa4b... and ``ipe_eco1`` cdc4bcc7..., as
released, and ``ipe_l6`` 12213c04..., as in the layout of 6d34a81 at
``THREADS=8``.

::

   SIGNOFF PASS ipe: 29 passed; not applicable: frozen, antenna, levels, faults, record
   ipe own checks: 6 passed, 0 open, 0 failed
   ipe: 7 passed, 0 open, 0 failed
   SIGNOFF PASS ipe_eco1: 30 passed; not applicable: antenna, levels, faults, record
   ipe_eco1 own checks: 6 passed, 0 open, 0 failed
   ipe_eco1: 7 passed, 0 open, 0 failed
   SIGNOFF PASS ipe_l6: 29 passed; not applicable: frozen, antenna, levels, faults, record
   ipe_l6 own checks: 13 passed, 0 open, 0 failed
   ipe_l6: 14 passed, 0 open, 0 failed

   SIGNOFF PASS ipe: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ipe_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS ipe_l6: 30 passed; not applicable: frozen, antenna, levels, faults

The last lines are the release bars. ``make release-ipe_l6`` started in
the same second as the sign-off calls, before any of them had made
``build/signoff``, so ``tee`` could not open its log there: the sign-off
command's release bars printed ``SIGNOFF PASS ipe_l6: 30 passed``, with
the record check at 61 of 61, on the make's own output, and the target
failed on the missing log. The target makes the folder first since
34fbfba. The derivative's release bars ran again on
the same build from 21:18 to 22:35, against the record that the run had
written, and ``make release-ipe_l6`` passed with the line above (record 61
of 61).

The static drop with one feed point a bump:

.. list-table::
   :header-rows: 1

   * - level
     - ``VDD``
     - ``VSS``
   * - ``ipe``
     - 1.57% (11.0 mV)
     - 1.96% (13.8 mV)
   * - ``ipe_eco1``
     - 1.58% (11.0 mV)
     - 1.98% (13.9 mV)
   * - ``ipe_l6``
     - 2.55% (17.8 mV)
     - 2.57% (18.0 mV)

The derivative's own check ``check-targets`` read 24.0% of the M6 tracks
(654 of 2,725 under 100 straps) and 23.4% of the M7 tracks (955 of 4,086
under 91 straps), and ``check-floorplan`` the same. ``views-model-check``
passed with at most +0.4 ps of optimism (SS, 5 fF, ``scan_out[11]``,
early arc). The record check wrote the three levels' figures to
``signoff.csv``, where five of the derivative's lines changed (cell area
12,633.3 um2, hold slack 7.2 ps, power 65.06 mW, setup slack 32.2 ps, wire
length 961,282 um) and none of ``ipe`` or ``ipe_eco1``. The derivative's
excerpt is ``release_2.3_ipe_l6_signoff.txt``.

Before the run, the counts were seen on release 2.2's grid (build of
e515aeb): the floorplan step stopped (``strap share M6: 694 of 2725 tracks
under 106 straps, 25.5%``, ``straps take more than 25.0% of the M6
tracks``) and the floorplan check failed on 2.2's placed derivative
(25.5% and 25.1%), where the former count had passed it at 24.0% and
23.4%. The derivative's own checks on a build of 6d34a81 failed at
``views-model-check`` (0.54 ps at SS and 5 fF, design review R23-1); the
other twelve passed.

CI (``.ci/run`` in a clean clone, with an empty home) passed 23 steps
with none failed on 0c01666 (19:19 to 19:37, beside the first closing
build) and on e15c273 (21:50 to 22:06, beside the release bars), whose
build inputs are those of 1e150dc with the release target's log folder.

Misses and what was not run:

* The global route keeps 140 gcell edges over capacity after repair over
  the six draws (85 in 2.2), and only the own draw was routed in detail
  (run record Global route closure of the six-lane derivative, Grid of
  release 2.3).
* The timing models' worst arc is 0.4 ps optimistic against 0.5 ps
  allowed.
* Hold at FF is 7.2 ps (2.2: 8.2 ps), and setup at SS 32.2 ps (2.2:
  42.7 ps).

Release 2.2
-----------

Release 2.2 is the build inputs of commit fa06002: release 2.1 with the IR
feed points at one point a bump for every level, the derivative's M6
straps at 0.416 um and its M7 straps in pairs at 5.4 um, and its views
rebuilt from that layout. The later commits change CI's steps, documents
and records, which no build or sign-off reads.

The closing run built the three levels from a clean checkout of fa06002
with ``build/`` a link to an empty folder, at ``THREADS=6`` (14:28 to
14:45), and ran each level's sign-off with ``SIGNOFF_FLAGS=--record
SIGNOFF_J=4`` as a make call of its own: ``make signoff-ipe`` 14:39 to
15:26, ``make signoff-ipe_l6`` 14:46 to 16:38 and ``make signoff-ipe_eco1``
15:37 to 16:39, the last started when ``ipe`` had ended, so that no more
than three sign-off commands ran side by side. ``make release-ipe_l6`` ran
beside the derivative's sign-off, 14:46 to 16:27, and its record check
compared the new layout's 61 figures with 2.1's record. Final DEFs:
``ipe`` 25effa4b... and ``ipe_eco1`` cdc4bcc7..., as released, and
``ipe_l6`` dda54ea0..., as in the layout of the grid trial (run record
Static IR drop of the six-lane derivative, Grid).

::

   SIGNOFF PASS ipe: 29 passed; not applicable: frozen, antenna, levels, faults, record
   ipe own checks: 6 passed, 0 open, 0 failed
   ipe: 7 passed, 0 open, 0 failed
   SIGNOFF PASS ipe_eco1: 30 passed; not applicable: antenna, levels, faults, record
   ipe_eco1 own checks: 6 passed, 0 open, 0 failed
   ipe_eco1: 7 passed, 0 open, 0 failed
   SIGNOFF PASS ipe_l6: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff step failed: ipe_l6, check-targets
   ipe_l6 own checks: 12 passed, 0 open, 1 failed
   ipe_l6: 13 passed, 0 open, 1 failed

   SIGNOFF PASS ipe_l6: 30 passed; not applicable: frozen, antenna, levels, faults

The last line is the derivative's release bars. The static drop with one
feed point a bump:

.. list-table::
   :header-rows: 1

   * - level
     - ``VDD``
     - ``VSS``
   * - ``ipe``
     - 1.57% (11.0 mV)
     - 1.96% (13.8 mV)
   * - ``ipe_eco1``
     - 1.58% (11.0 mV)
     - 1.98% (13.9 mV)
   * - ``ipe_l6``
     - 2.53% (17.7 mV)
     - 2.71% (18.9 mV)

The derivative's own check ``check-targets`` failed on the strap share,
25.5% of the M6 and 25.1% of the M7 tracks against 25%. The check counts a
track as taken within the spacing that the strap's width asks for
(0.072 um), while the floorplan's count, which guided the grid trial, uses
the minimum spacing (0.032 um) and read 24.0% and 23.4%. The row
``own-ipe_l6:check-targets`` was added to ``signoff/pending`` after the
run, and ``make own-checks-ipe_l6`` on the same build from a checkout of
2dfe359 (17:12 to 17:26) then gave ``signoff step open: ipe_l6,
check-targets, in signoff/pending`` and ``ipe_l6 own checks: 12 passed, 1
open, 0 failed``. The record check wrote the three levels' figures to ``signoff.csv``,
where five of the derivative's lines changed (cell area 12,625 um2, hold
slack 8.2 ps, power 65.05 mW, setup slack 42.7 ps, wire length
958,659 um). The derivative's excerpt is ``release_2.2_ipe_l6_signoff.txt``.

Memory in use on the 47 GB machine, sampled every five minutes, was at
most 41.0 GB (15:44). A CI trial of the derivative's group ran beside the
three sign-off commands from about 15:35, under ``nice``, and a watchdog
stopped it at 15:41, when less than 3.5 GB was available; the sign-off
commands were not touched.

After the run, the same straps at pitches of 4.59 um (M6) and 5.76 um
(M7) were laid out from the floorplan at ``THREADS=6`` and checked with
``make check-targets`` and ``signoff run --only power,ir -j 8``: 24.0% of
the M6 and 23.4% of the M7 tracks, and a drop of 2.57% on ``VSS`` and
2.55% on ``VDD`` at ``u_adjacency_0``, but 61 gcell edges over capacity
after repair at the own draw (against 30) and +26.7 ps of setup at the
final stage. That grid meets both targets on these checks; it was not
signed off or judged at the other draws, so the release keeps the grid
that was signed off.

Misses and what was not run:

* The strap share of the derivative, as above.
* The release bars of ``ipe`` and ``ipe_eco1`` were not run with the new
  feed points; their sign-off passed.
* The global route keeps 85 gcell edges over capacity after repair over
  the six draws, and only the own draw was routed in detail.

Release 2.1
-----------

Release 2.1 is the build inputs of commit a07c62d: the derivative with the
lanes' running books taken from two words of the frontier, the egress's
word feed past an unread lead quote, the timing models' output tables from
flat timing with an output timed apart where it runs through another
output port's net, the egress's unused ``lead_pending`` input removed, and
the pins held at release 2.0's places.

The closing run built each level from a clean checkout with ``build/`` a
link to an empty folder, at ``THREADS=6`` and ``SIGNOFF_J=4``. ``ipe`` and
``ipe_eco1`` were built and signed off from commit 0a18f47 (``make signoff
SIGNOFF_LEVELS="ipe ipe_eco1" SIGNOFF_GROUPS=ipe,ipe_eco1
SIGNOFF_FLAGS=--record``, 01:45 to 03:27), since the later commits change
only the derivative's patch, the egress proof's harness, report scripts
and records, which their builds and sign-off do not read. The derivative
was built and signed off from a07c62d (``make signoff-ipe_l6
SIGNOFF_FLAGS=--record``, 02:02 to 04:44, built by 02:17). Final DEFs:
``ipe`` 25effa4b... and ``ipe_eco1`` cdc4bcc7..., as released, and
``ipe_l6`` 292f282e..., as in the first closing run of 2.1 (synthesized
netlist a1a9ef92..., the same with and without ``lead_pending``).

::

   SIGNOFF PASS ipe: 29 passed; not applicable: frozen, antenna, levels, faults, record
   ipe own checks: 6 passed, 0 open, 0 failed
   ipe: 7 passed, 0 open, 0 failed
   SIGNOFF PASS ipe_eco1: 30 passed; not applicable: antenna, levels, faults, record
   ipe_eco1 own checks: 6 passed, 0 open, 0 failed
   ipe_eco1: 7 passed, 0 open, 0 failed
   SIGNOFF PASS ipe_l6: 29 passed; not applicable: frozen, antenna, levels, faults, record
   ipe_l6 own checks: 13 passed, 0 open, 0 failed
   ipe_l6: 14 passed, 0 open, 0 failed

The record check wrote 59 figures of the derivative and those of ``ipe``
and ``ipe_eco1`` to ``signoff.csv``, and no line of the file changed
against commit 0dbefac. The derivative's excerpt, with its worst setup
path at SS and worst hold path at FF, is ``release_2.1_ipe_l6_signoff.txt``.
Its own checks gave::

   clk     slow    15020     263.0     329.6      66.6   pass
   clk     fast    15020     176.6     217.6      41.0   pass
   oe_clk  slow      127     171.2     182.3      11.1   no limit
   scan chains: 33 chains, longest 469 (at most 480), 15131 of 15131 flops on a chain
   SS      10    derated  output min   129    -0.5   scan_out[32]  +0.0      scan_out[27]

``views-model-check`` passed with at most +0.2 ps of optimism at SS and FF
and 5, 10 and 20 fF (run record Timing models of the six-lane derivative,
An output behind another output's net), and its pending row is gone.

The release bars then ran on the same builds, one level a call, with at
most three sign-off commands side by side (``make release
RELEASE_LEVELS=ipe`` 03:10 to 04:18, ``RELEASE_LEVELS=ipe_eco1`` 03:29 to
04:53 and ``RELEASE_LEVELS=ipe_l6`` 04:25 to 06:39, started when the
derivative's sign-off command had ended). The derivative's record check
compared 61 of 61 figures within their tolerance. Release 2.1 therefore
has release verdicts at all three levels::

   SIGNOFF PASS ipe: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ipe_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS ipe_l6: 30 passed; not applicable: frozen, antenna, levels, faults

Memory in use on the 47 GB machine, sampled every five minutes (``free
-m``), was at most 37.8 GB (03:50, 10.6 GB still available), with the
derivative's sign-off and the release bars of ``ipe`` and ``ipe_eco1``
side by side. With the three sign-off commands alone it reached 35.1 GB
(02:25), so each level's release bars started only as another sign-off
command ended. Beside the make calls ran only the six draws of the second
route attempt (to 02:02, while ``ipe`` was being built) and CI from 04:45.

Changes from release 2.0 and their runs:

.. list-table::
   :header-rows: 1

   * - change
     - run
   * - each lane takes its running book from two 80-bit words that the
       frontier forms, in place of the 720-bit broadcast (no new flops)
     - ``l6_route_closure.rst``: 2.0's six draws mapped, then the
       attempts; global route of 2.1 at six draws, 82 edges after repair
       against 193, mapped again with the pins held
   * - words behind an unread lead quote are stored, and the shown write
       pointer stops at the lead quote and catches up one entry a
       ``clk`` cycle (8 new ``clk`` flops)
     - ``l6_egress_proof.rst`` and ``l6_bench.rst``: ``lead_rate`` at 12
       quotes in 15.00 cycles, the one-step assertion and its failing
       copy, the controls of the proof and the jitter build
   * - the models' clock-to-output tables written from flat timing, the
       comparison at 5, 10 and 20 fF, and an output behind another
       output's net timed with that port at its own load
     - ``l6_models.rst``: the old tables fail at ``out_data[89]`` (up to
       13.32 ps), the new ones pass
   * - the egress's unused ``lead_pending`` input removed
     - equivalence, the egress proof and its controls, the bench; the
       synthesized netlist is unchanged
   * - reset tests at ``oe_clk`` of 300 ps and 4.9648 ns
     - ``l6_bench.rst``, Far clock ratios
   * - the frontier proof's invariant of the registered lane slot
     - ``l6_mutants.rst``, Release 2.1: mutant 14 closes from the first
       reset edge on, 23 and 110 stay undecided at the step ``hits``
   * - the derivative's pins placed from a table of 2.0's places
     - ``l6_route_closure.rst``, Pins held at release 2.0's places

The first closing run of 2.1 (clean clone of d9bf029, then 9bf7e16, 21:58
to 00:59) built the same final DEFs and signed off the derivative
(``SIGNOFF PASS ipe_l6: 29 passed``, record of 0dbefac), but its
``views-model-check`` failed at ``out_data[89]``, the release bars of
``ipe_eco1`` were killed by the out-of-memory killer with three sign-off
runs, own checks and a build side by side, and those of the derivative
did not start. That run led to the table writer's change and to the
order of this one.

Misses and what was not run:

* The global route still overflows at every draw (82 edges after repair,
  47 at the own draw), and the derivative routes in detail over it with
  ``ROUTE_OVERFLOW=allow``. The router leaves no violation.
* Draws 2 to 6 were not routed in detail, and their ``clk`` insertion
  after the tree is up to 370.4 ps (draw 4) against the 350 ps read on
  the routed layout.
* ``ipe`` and ``ipe_eco1`` were signed off from 0a18f47 and not again
  from a07c62d.

Release 2.0
-----------

Release 2.0 is commit 1db2dda, the six-lane derivative ``ipe_l6``. ``make
signoff SIGNOFF_FLAGS=--record THREADS=6 SIGNOFF_J=4`` ran from a clean
clone of 1db2dda with ``build/`` a link to an empty folder, and built and
signed off the three levels side by side (``ipe``, ``ipe_eco1`` and
``ipe_l6``) in 84 minutes, 14:14 to 15:38:

::

   SIGNOFF PASS ipe: 29 passed; not applicable: frozen, antenna, levels, faults, record
   ipe own checks: 6 passed, 0 open, 0 failed
   ipe: 7 passed, 0 open, 0 failed
   SIGNOFF PASS ipe_eco1: 30 passed; not applicable: antenna, levels, faults, record
   ipe_eco1 own checks: 6 passed, 0 open, 0 failed
   ipe_eco1: 7 passed, 0 open, 0 failed
   SIGNOFF PASS ipe_l6: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff step open: ipe_l6, views-model-check, in signoff/pending
   ipe_l6 own checks: 7 passed, 1 open, 0 failed
   ipe_l6: 8 passed, 1 open, 0 failed
   levels: 0 failed

The release bars then ran on the same build, as two calls of ``make
release``: ``RELEASE_LEVELS="ipe ipe_eco1"`` from 15:18, while the
derivative was still being signed off, and ``RELEASE_LEVELS=ipe_l6`` once
its sign-off had ended:

::

   SIGNOFF PASS ipe: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ipe_eco1: 31 passed; not applicable: antenna, levels, faults
   levels: 0 failed

The release bars of ``ipe`` and ``ipe_eco1`` passed (15:18 to 16:04).
Those of ``ipe_l6`` were stopped unfinished in that run, and ran to
their end in a run of their own: from a clean checkout of commit
9e73bed, whose build inputs are those of 1db2dda (the commits after it
change records only), with ``build/`` a link to an empty folder, make
built the derivative's sign-off inputs at ``THREADS=6`` (final DEF
5c148855... again), and ``make signoff-ipe_l6`` and ``make release
RELEASE_LEVELS=ipe_l6`` then ran side by side on that build at
``SIGNOFF_J=4``, from 19:25 to 21:43 and 19:25 to 21:42 (excerpt
``runs/release_2.0_ipe_l6_release.txt``):

::

   SIGNOFF PASS ipe_l6: 30 passed; not applicable: frozen, antenna, levels, faults
   ipe_l6: 8 passed, 1 open, 0 failed

   SIGNOFF PASS ipe_l6: 30 passed; not applicable: frozen, antenna, levels, faults

The first two lines are the sign-off with its record check compared
against ``runs/signoff.csv`` (58 of 58 figures within their tolerance)
and the own checks, with ``views-model-check`` open as before; the last
is the release bars. Release 2.0 therefore has release verdicts at all
three levels.

Final DEFs: ``ipe`` 25effa4b... (release 1.1 byte for byte), ``ipe_eco1``
cdc4bcc7... (as released), ``ipe_l6`` 5c148855... (as in the closing run
of 3d2faa1); the derivative's synthesized netlist 2016a0cb... and GDS
30b401cc.... The record check wrote the run's figures of the three levels
to ``signoff.csv``; of the derivative's, ``die_area_um2`` is 47,516.6.

Changes from the closing run of 3d2faa1, whose derivative failed on
coverage alone:

* The derivative's signed-off bench no longer defines ``IPE_SYNC_JITTER``,
  and ``ipe_sync`` has no hook for a bench module, so coverage and
  mutants build the RTL alone (coverage 3 of 3 items, mutants 2 of 2).
* The jitter run is a bench build of its own (``make bench-jitter``),
  with the jitter model ``tb/ipe_sync_jitter.sv`` in place of
  ``rtl/ipe_sync.v``, at seeds 1 to 6; its control (``make
  bench-jitter-control``) runs it on the egress copy without the wait on
  ``~lead_pending`` and must fail at each seed. Both are steps of CI and
  own checks of the derivative, and both passed in the sign-off
  (``l6_egress_proof.rst``, Testbench with synchronizer jitter).
* The derivative's bench list holds eleven runs; coverage is 100% of 503
  lines and 99.46% of 185 branches, and mutants 28 of 30 and 18 of 20 of
  control, with survivors 14, 23, 93 and 110 as before (``l6_bench.rst``).

Models' optimism
~~~~~~~~~~~~~~~~

The one open own check, ``views-model-check``, finds the models up to
0.74 ps optimistic on eight output arcs (SS: ``out_data[42]`` +0.58,
``scan_out[9]`` +0.64, ``scan_out[15]`` +0.74 and +0.50; FF:
``scan_out[14]`` and ``scan_out[15]``, up to +0.74). Its cause was read
on the SS view of the working build (final DEF 5c148855..., the release's), with flat timing of the final netlist and
parasitics in the layout tool (the setup of ``flow/views_compare.tcl``,
then ``set_timing_derate -early 1.0`` and ``-late 1.0``, and for each load
``set_load L [get_ports scan_out[15]]`` and the worst arrival at the
port from ``find_timing_paths -rise_to``). The model's table for the arc
has the load points 6.83 (the model pin's own capacitance), 11.52, 23.04,
46.08 and 92.16 fF; the chip's 10 fF load makes 16.83 fF, between the
second and the third.

.. list-table::
   :header-rows: 1

   * - load on the port (fF)
     - total (fF)
     - flat arrival, rise (ps)
     - model table (ps)
   * - 0
     - 6.83
     - 533.47
     - 533.75
   * - 4.69
     - 11.52
     - 552.21
     - 552.50
   * - 10
     - 16.83
     - 569.97
     - 569.48, interpolated
   * - 16.21
     - 23.04
     - 589.04
     - 589.33

The delay is concave in the load on these long nets (3.34 ps/fF from
11.52 to 16.83 fF, 3.07 beyond), so the chord between two table points
lies 0.78 ps under flat timing at the chip's load, less the 0.29 ps by
which the table's points lie above it: the model reads 0.49 ps low there,
as the comparison found (+0.50 on this arc). The layout tool's
``write_timing_model`` takes no load points. A fix would write these
tables again with a point at the chip's load from flat timing, as the
views' script already does for the reset arcs; it is not made in 2.0, and
the row stays in ``signoff/pending``.

Open in 2.0: the global-route overflow at all six placement draws
(routed over, ``l6_route_closure.rst``), the models' optimism above, the
word feed's stall at each lead quote (design review, L6E-6), and mutants
14, 23 and 110 (``l6_mutants.rst``).

Release 1.2
-----------

Release 1.2 is commit 3c8c6d9, the functional ECO of release 1.1 on its
routed database (``eco1.rst``). ``make signoff SIGNOFF_FLAGS=--record``
ran from a clean clone of 3c8c6d9 with ``build/`` a link to an empty
folder, at four threads and three sign-off jobs for each level, and built
and signed off both levels side by side: ``ipe``, release 1.1 with its
final DEF equal byte for byte to the release's, and ``ipe_eco1``. ``make
release`` then ran the release bars of both on the same build:

::

   SIGNOFF PASS ipe: 29 passed; not applicable: frozen, antenna, levels, faults, record
   ipe: 6 passed, 0 failed
   SIGNOFF PASS ipe_eco1: 30 passed; not applicable: antenna, levels, faults, record
   ipe_eco1: 6 passed, 0 failed
   levels: 0 failed

::

   SIGNOFF PASS ipe: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ipe_eco1: 31 passed; not applicable: antenna, levels, faults
   levels: 0 failed

The release bars include the record check of each level against
``signoff.csv`` as the sign-off run recorded it.

The final DEF of ``ipe`` has release 1.1's SHA-256 (25effa4b...), and the
ECO's final DEF (cdc4bcc7...) was the same at four threads in this run
and at eight threads in the working build. The record check wrote 48
figures of ``ipe_eco1`` to ``signoff.csv``, and those of ``ipe`` were
unchanged.

Changes from 1.1, in ``eco/`` and the ECO's configuration
``signoff/ipe_eco1.toml``:

* The quote queue has reserve rows for the last issue cycle and the
  hop-one cycles, 44 entries at four lanes, and the allow flop takes the
  reserve's limit when the frontier's next cycle is one of them. The
  first quote of an update keeps the 15-cycle bound under egress
  overload, and an acknowledgement can no longer pass a full queue.
* The bench prints the lead latency of issue-cycle-1 updates under the
  egress load, the interval of a back-to-back 72-path run, and times the
  leads of every hop-one cycle, and has the tests ``reserve_ready``,
  ``reserve_edge``, ``ack_full`` and the three reserve resets.
* 1,107 new flops, 12 clock gates and 75 clock buffers, 24 scan chains of
  482 flops, and new hand-off views in ``views/eco1``.

Still open in 1.2:

* The three mutants of the ranking's first-flag merge survive, as in
  1.1, and a mutant of the frontier's ``update_ready`` (``~active``
  stuck at 1) survives because the ECO leaves no word waiting in the
  ingress while the frontier is busy.
* The reserve limit never binds in any bench run.
* The ECO's incremental global route keeps 32 gcell edges over capacity
  inside the router's reserve. The global route margin of 1.1 at other
  placement seeds and the unchecked bump spacing stay as in 1.1.

Release 1.1
-----------

Release 1.1 is commit 6f36756, the design of release 1.0 with the
hand-off corrections, the bench additions and the flow changes listed
below. ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of
6f36756 with ``build/`` a link to an empty folder, at the default four
threads and four sign-off jobs, and ``make release`` then ran the release
bars on the same build:

::

   SIGNOFF PASS ipe: 29 passed; not applicable: frozen, antenna, levels, faults, record
   6 passed, 0 failed
   SIGNOFF PASS ipe: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars include the record check, which held the run's main
figures within 2% of ``signoff.csv`` as recorded by the sign-off run. The
final DEF is byte for byte that of release 1.0 (SHA-256 25effa4b...),
so timing, size, clocks, routing, DRC and LVS repeat the figures of the
closing sign-off of 1.0 (``closing_signoff.rst``). The GDS lost its
eight placement-blockage shapes on layer 26/0 and nothing else. What
changed in the figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - static IR drop, 16 um pads, ``VSS`` / ``VDD``
     - 1.94% / 0.88%
     - 0.93% (6.54 mV) / 0.88% (6.12 mV), both at
       ``clkbuf_0_u_frontier__00759_``
   * - static IR drop, one feed point a bump, ``VSS`` / ``VDD``
     - 2.84% / 1.31% (grid of feb0f06)
     - 1.96% / 1.57% (``ir_drop.rst``)
   * - reset arcs of the timing models against flat timing
     - up to 239.7 ps optimistic
     - none optimistic (``views.rst``)
   * - bench runs, tests
     - 12 runs
     - 12 runs, with ``fresh_start`` and the ``oe_clk`` variants at
       +200 and -200 ppm of egress, egress load and the three reset tests
   * - re-sent acknowledgements after ``oe_rst_n``
     - 0
     - 24 in the ``reset_oe`` run
   * - lead quote under egress load, nominal / +200 / -200 ppm
     - 23.35 cycles, nominal only
     - 23.35 / 23.74 / 23.70 cycles
   * - mutants caught
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20, the same three survivors

Changes from 1.0:

* The GDS merge leaves out the DEF's placement blockages, and the view
  script fails on any layer outside the kit's layer map.
* The setup tables of ``rst_n`` and ``oe_rst_n`` in both timing models
  are written from flat timing, and the model comparison fails on any
  optimistic arc.
* The ``VSS`` bumps stand in the ``VDD`` columns, half a pitch off in y.
  This is a changed requirement on the chip (integration notes, Power).
* The bench checks the ranking rule at slots 21, 62 and 66, reaches the
  re-sent acknowledgement with ordering checks after an order-entry
  reset, and runs the crossing tests with ``oe_clk`` off its period.
* The lead quote's latency under egress load is broken down
  (``lead_quote_latency.rst``).
* The ECO stage restarts from the routed database (``eco.rst``).
* The route stage reports its tightest gcell edge, and the placement can
  be drawn again with ``PLACE_SEED`` (``routing_margin.rst``).
* The lane count of the reset-from-unknown bench and of the floorplan
  check comes from ``rtl/ipe_lanes.vh``.

Still open in 1.1:

* The three mutants of ranking's first-flag merge survive. They cannot be
  seen at the ports (``bench_gaps.rst``), and the command's proof gives
  up on them.
* The global route has no edge over capacity at four and at eight
  threads with the placer's own draw, but 1 and 16 at placement seeds 2
  and 3 (and edges over capacity at five of seven draws). The
  specification's Floorplan section now counts track supply and net
  demand: the keep-outs are not the limit, the adjacency pair's M6 bands
  are, and no floorplan change tried made more draws clean
  (``routing_margin.rst``).
* The 20 um spacing between ``VDD`` and ``VSS`` bumps that the new
  pattern needs was not checked against any bump rule.
* Release 1.1 misses the specification's bound on the first implied
  update of a one-hop path, 15 cycles, under egress overload with
  ``out_ready`` high. The first quote of an update left after 23.35,
  23.74 and 23.70 cycles (nominal ``oe_clk``, +200 and -200 ppm) in
  ``test=egress_load``, and after 28.35, 28.58 and 28.58 cycles where the
  update's improving one-hop paths all issue in issue cycle 1, as the
  ECO's bench measures it on 1.1's RTL. The interface description of 1.1
  narrowed the bound to exclude this load and to leads of issue cycle 0.
* Release 1.1 sends an acknowledgement ahead of the queued quotes of
  earlier updates when its edge write comes with the quote queue exactly
  full (32 quotes). The ECO's bench test ``ack_full`` fails on 1.1's RTL
  with ``unexpected ack``. The design review's ECO1-4 found it.

Release 1.0
-----------

Release 1.0 is commit 6697fa9. Releases are named by commit, since a
clone of the repository holds no tags. It holds the design and
flow of the closing sign-off (commit 78a0d69) with the records, the
integration notes and the shared LEF reader of the target check added.

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of 6697fa9
with ``build/`` a link to an empty folder, at the default four threads and
four sign-off jobs, and ``make release`` then ran the sign-off command's
release bars on the same build:

::

   SIGNOFF PASS ipe: 29 passed; not applicable: frozen, antenna, levels, faults, record
   6 passed, 0 failed
   SIGNOFF PASS ipe: 30 passed; not applicable: frozen, antenna, levels, faults

The final DEF and the recorded figures are byte for byte those of the
closing sign-off, so its figures and report lines
(``closing_signoff.rst``) stand for the release. The release bars were
also run on the build of the closing sign-off, where they ended ``SIGNOFF
PASS ipe: 30 passed; not applicable: frozen, antenna, levels, faults``,
the record check among them (21 of 21 figures within 2% of
``signoff.csv``).

Views
~~~~~

``make signoff`` builds the views through ``make views``. Those of the
release build were:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size
     - make target
   * - layout
     - ``build/views/ipe.gds``
     - 97.9 MB
     - ``make views``
   * - abstract
     - ``build/views/ipe.lef`` (committed as ``views/ipe.lef``)
     - 423 kB
     - ``make views``, ``make views-update``
   * - timing model, SS
     - ``build/views/ipe_SS.lib`` (``views/ipe_SS.lib``)
     - 711 kB
     - ``make views``, ``make views-update``
   * - timing model, FF
     - ``build/views/ipe_FF.lib`` (``views/ipe_FF.lib``)
     - 707 kB
     - ``make views``, ``make views-update``
   * - scan netlist
     - ``build/views/ipe.v``
     - 13.5 MB
     - ``make views``
   * - scan chain description
     - ``build/views/ipe_scan_chains.txt`` (``views/ipe_scan_chains.txt``)
     - 4.7 kB
     - ``make views``, ``make views-update``
   * - parasitics
     - ``build/views/ipe_nominal.spef``
     - 76.4 MB
     - ``make views``
   * - constraints, functional mode
     - ``build/views/ipe_func.sdc`` (``views/ipe_func.sdc``)
     - 114 kB
     - ``make views``, ``make views-update``
   * - constraints, shift mode
     - ``build/views/ipe_shift.sdc`` (``views/ipe_shift.sdc``)
     - 114 kB
     - ``make views``, ``make views-update``

The sign-off command's rebuilt check held each committed text view equal
to the one just built (6 of 6 items).

Open at release
---------------

No target is open and nothing stands in ``signoff/pending``. The
estimates, the checks that were not run and the weaknesses are listed in
the integration notes, Estimates, checks not run and open items. The
sign-off command's own notes on this run include these: the equivalence
of 54 of 34,112 compare points rests on 20,000 random cycles rather than
a proof, ASAP7 has no LVS deck (the GDS's metal and vias were traced to
the cells' pins), the DRC deck ran on 74 of the die's 368 windows, the
crossing check lists the use of each reset in its own domain without
verifying it and does not search the shift mode, and paths through the
SRAMs are estimates.
