Timing models of the six-lane derivative
========================================

The derivative's SS and FF models (``views/l6/ipe_SS.lib`` and
``views/l6/ipe_FF.lib``) are written by the layout tool's
``write_timing_model`` from the routed block, one corner a session, with
the constraints less ``set_driving_cell``. ``make views-model-check``
reads each model at the chip level as the one cell of a wrapper netlist
and compares every port arc with flat timing of the final netlist and
SPEF at the same corner. An arc may give at most 0.5 ps of slack above
flat timing, which covers interpolation in the tables. In release 2.0 the
check failed on eight output arcs, by up to 0.74 ps, and its row stood in
``signoff/pending``.

All runs below are on the working tree of commit 9e73bed with release
2.0's layout of the derivative (final DEF 5c148855...), copied with its
timestamps, at two threads a session. The flat side of every comparison
reads the same netlist and SPEF, so the flat figures are common to all
runs. Differences are the model slack less the flat slack at the chip
with the constraints' derates, so a positive figure is optimistic.

Cause
-----

The writer takes no load points. The tables of the clock-to-output arcs
have the load points 5.76, 11.52, 23.04, 46.08, 92.16 and 184.32 fF and
the model pin's own capacitance, which stands for the block's side of the
port net. The chip's 10 fF load lies between two points, and on the long
output nets of the scan chains the delay is concave in the load, so
linear interpolation reads low. Release 2.0's record gives the figures on
``scan_out[15]`` (run records, Releases, Release 2.0, Models' optimism).
The same shape makes the tables read low at any load between two points,
not only at the chip's load.

Fix
---

The view session now writes every clock-to-output table again from flat
timing of the block, in the same way as the reset arcs' setup tables
(``flow/views_output_arcs.tcl``, sourced by ``flow/views.tcl`` after the
writer). Each table keeps the writer's clock slews and load points and
gains points at the external loads 0, 3, 6, 9, 10, 12, 15, 18, 21, 24, 30
and 40 fF, each added to the pin's own capacitance. Every entry is the
latest (late table) or earliest (early table) arrival at the port from a
register of the arc's clock, with the derates set to 1.0 because the
delay arcs carry none, and each output captured at the port by the ideal
clock, so that the reference register's reconvergence credit does not
choose the path. The transition tables are the port's slew at the same
loads. Paths into ``in_ready`` and ``out_valid`` from the reset ports are
left out of these arcs. The four combinational arcs from the reset ports
keep the writer's tables, because their early paths are false paths.

The session stops when an output arc has another timing type, when flat
timing has no path for an arc of the model, or when flat timing has
output paths from a clock that the model has no arc for.

The comparison now runs with every output loaded with 5, 10 and 20 fF.
At 10 fF, the chip's load and a table point, it checks that the tables
hold flat timing. At 5 and 20 fF, between points, it checks the
interpolation against the 0.5 ps allowance.

Three index sets were tried. A point at the chip's load alone passed at
10 fF and failed at 5 and 20 fF. Points 5 fF apart (0, 2.5, 7.5, 10,
12.5, 17.5, 22.5, 30 and 40 fF) still failed at SS and 5 fF, up to 0.72
ps on ``scan_out[14]``, whose pin capacitance is 10.56 fF and whose
delay bends most at small loads. Points 3 fF apart up to 24 fF pass.

Results
-------

The table gives the worst optimism of the clock-to-output arcs at each
corner and load, read from the slack lists of the comparison sessions:
``build/l6/views_2.0/work`` for the release 2.0 tables,
``build/l6/views_point/work`` for a point at the chip's load alone (the
table script run by hand with the external loads 0 and 10 fF on the
release's raw models), and ``build/l6/views/work`` of ``make views-l6``
for the fix.

.. list-table::
   :header-rows: 1

   * - corner, load
     - release 2.0 tables
     - point at the chip's load only
     - points 3 fF apart
   * - SS, 5 fF
     - +1.53 ps (``scan_out[14]``), 4 arcs over 0.5
     - +1.60 ps (``scan_out[14]``), 10 arcs over 0.5
     - +0.35 ps (``scan_out[14]``)
   * - SS, 10 fF
     - +0.74 ps (``scan_out[15]``), 4 arcs over 0.5
     - +0.01 ps (``out_data[13]``)
     - +0.01 ps (``out_data[13]``)
   * - SS, 20 fF
     - +1.59 ps (``scan_out[4]``), 7 arcs over 0.5
     - +1.55 ps (``scan_out[4]``), 10 arcs over 0.5
     - +0.11 ps (``scan_out[5]``)
   * - FF, 5 fF
     - +0.62 ps (``scan_out[11]``), 2 arcs over 0.5
     - +0.59 ps (``scan_out[4]``), 3 arcs over 0.5
     - +0.10 ps (``scan_out[11]``)
   * - FF, 10 fF
     - +0.74 ps (``scan_out[15]``), 4 arcs over 0.5
     - +0.01 ps (``scan_out[24]``)
     - +0.01 ps (``scan_out[24]``)
   * - FF, 20 fF
     - +0.89 ps (``scan_out[4]``), 3 arcs over 0.5
     - +0.92 ps (``scan_out[4]``), 4 arcs over 0.5
     - +0.06 ps (``out_data[35]``)

``flow/views.py compare`` on the release 2.0 tables (``views/l6`` of
9e73bed, in ``build/l6/views_2.0``, run with ``make views-model-check``
and the derivative's variables) ended with exit status 1 and 24
optimistic arcs, the eight of ``signoff/pending`` at 10 fF among them:

.. code-block:: text

   optimistic: SS 5 fF output max scan_out[14] clk fall: +1.53
   optimistic: SS 10 fF output max scan_out[15] clk fall: +0.74
   optimistic: SS 20 fF output max scan_out[4] clk rise: +1.59
   optimistic: FF 20 fF output max scan_out[4] clk fall: +0.89

The same comparison on the tables with a point at the chip's load alone
ended with 27 optimistic arcs at 5 and 20 fF and none at 10 fF.

With the fix, ``make views-model-check`` with the derivative's variables
(those of its own checks) passed, and the worst lines were these:

.. code-block:: text

   corner  load  derates  arc          ports  worst  port          optimism  port
   SS      5     derated  output max   129    -0.3   scan_out[14]  +0.3      scan_out[14]
   SS      5     derated  output min   129    -0.5   out_valid     +0.0      out_data[21]
   SS      10    derated  output max   129    +0.0   scan_out[1]   +0.0      out_data[13]
   FF      20    derated  output min   129    -0.2   out_valid     +0.1      out_data[35]

At 10 fF every output arc lies within 0.01 ps of flat timing on the
optimistic side, which is the rounding of the tables. Every arc of both
models agrees within 0.5 ps at SS and 0.3 ps at FF or is pessimistic.
The reset arcs through to ``in_ready`` and ``out_valid``, whose tables
are the writer's, are at most 0.02 ps optimistic at any load. The input
arcs did not change. The abstract, both SDC views and the scan chain
list came out byte for byte as committed, and the derivative's final DEF
stayed 5c148855....

Corners and driving cell
------------------------

Each model is written in a session that reads only its own corner's
libraries (``build/l6/views/work/model_FF.log`` lists the FF libraries and
the macro's typical view alone), and the constraints of the model and the
comparison sessions are the functional constraints without
``set_driving_cell``. The FF model's clock-to-output arcs agree with flat
FF timing within 0.3 ps at every load (early ``in_ready`` from ``clk`` at
10 fF: model slack 317.541 ps, flat slack 317.543 ps), and its early
``in_ready`` table starts at 335.63 ps against 560.04 ps in the SS model. A slow clock-to-output in the FF model, or a
driving cell counted into every arc, would show here as tens of
picoseconds. Neither needed a change.

Levels of release 1.1 and 1.2
-----------------------------

The view flow is shared, so ``make views`` (release 1.1) and ``make
views-eco1`` (release 1.2) ran with the same change, on layouts rebuilt
in this build folder whose final DEFs are byte for byte the releases'
(25effa4b... and cdc4bcc7...). Their models change in the output tables
alone, and ``make views-update``, ``views-update-eco1`` and
``views-update-l6`` copied the new models into ``views/``,
``views/eco1/`` and ``views/l6/``. Every other text view of the three
levels came out byte for byte as committed. ``make views-model-check``
passed on both levels.

.. list-table::
   :header-rows: 1

   * - level
     - SS worst optimism, 5 / 10 / 20 fF
     - FF worst optimism, 5 / 10 / 20 fF
     - largest difference, SS / FF
   * - ``ipe``
     - +0.08 / +0.02 / +0.05 ps
     - +0.07 / +0.02 / +0.03 ps
     - -0.46 / -0.28 ps (``scan_out[8]``, early, 5 fF)
   * - ``ipe_eco1``
     - +0.08 / +0.02 / +0.06 ps
     - +0.07 / +0.04 / +0.03 ps
     - -0.46 / -0.28 ps (``scan_out[8]``, early, 5 fF)
   * - ``ipe_l6``
     - +0.35 / +0.01 / +0.11 ps
     - +0.10 / +0.01 / +0.06 ps
     - -0.46 / -0.29 ps (``out_valid``, early, 5 fF)

A negative difference is an early arc that the model gives short, which
is pessimistic for hold. Release 1.1's committed models, compared in the
same way before the change (``build/views_1.1``), also passed, with at
most +0.34 ps at SS and 5 fF (``scan_out[0]``) and +0.13 ps at FF, since
its output nets are shorter.

An output behind another output's net
-------------------------------------

On release 2.1's layout (build inputs of commit 9bf7e16, final DEF
292f282e...) the check failed at one output only. The early arcs of
``out_data[89]`` were optimistic by 2.87, 9.98 and 13.32 ps at SS and by
1.03, 3.67 and 12.47 ps at FF (5, 10 and 20 fF, fall edge), while every
other arc stayed within 0.5 ps.

The path reports of the table writer's entry and of flat timing name the
cause. ``flow/views_arc_report.tcl`` writes three reports of one output at
one corner and load: flat timing as the comparison times it, the same
without derates (as the writer times), and the writer's setting of one
step, in which other outputs carry the loads that the step gave them. At
SS and 10 fF, ``out_data[89]``'s point 10.30 fF is step 6 of its table,
and at step 6 ``scan_out[32]`` stood at 12 fF external, one point further
along its own list (7.90 fF of its own, then 3, 3.62, 6, 9, 10, 12 fF and
so on). The reports agree up to the register's output and first differ
at the slew buffer that drives net ``_00090_``:

::

   flat timing, all outputs at 10 fF (late path)
        2   17.90  145.28   78.80  295.81 ^ load_slew11000/Y (BUFx2_ASAP7_75t_R)
                   147.17    9.45  305.27 ^ _16340_/A (INVx1_ASAP7_75t_R)
                                  432.69   data arrival time
   table writer, step 6 (scan_out[32] at 12 fF)
        2   19.90  161.43   84.00  301.01 ^ load_slew11000/Y (BUFx2_ASAP7_75t_R)
                   163.58   10.64  311.66 ^ _16340_/A (INVx1_ASAP7_75t_R)
                                  443.22   data arrival time

Net ``_00090_`` is the output of ``u_fifo.output_word[89]`` after a slew
buffer. It drives the port ``scan_out[32]`` directly, because the oe_clk
chain ends on that register, and it drives ``out_data[89]`` through an
inverter and the port buffer. The load on ``scan_out[32]`` therefore moves
``out_data[89]``, by 3.9 ps a fF early and 5.1 to 5.7 ps a fF late at SS
(flat timing with ``scan_out[32]`` at 6, 10, 12 and 24 fF). The writer set
every output to its own point of the same step, and the two lists do not
line up, because each holds the writer's own points above the pin's
capacitance. The old table entries at step 6 (414.49 ps early rise, 443.22
ps late fall) are exactly the arrivals of the writer's setting, and the
flat arrivals without derates are 406.32 and 432.69 ps. The cause is in
the table writer, not in the layout or the comparison.

The writer now looks for outputs whose port net also drives logic, and
for the outputs in that logic's fan-out. Each such output is timed on its
own after the main pass, with the outputs whose nets it runs through at
the same external load as its own, which is how the constraints load
every output (10 fF). On the derivative this finds ``out_data[89]`` behind
``scan_out[32]`` and nothing else, and on release 1.1 and 1.2 it finds
nothing, so their models are written byte for byte as before. The new
tables hold the flat arrivals (406.32 and 432.69 ps at step 6).

.. list-table:: Worst optimism of the derated arcs on release 2.1's layout, ps
   :header-rows: 1

   * - corner, load
     - tables of the 2.1 closing run
     - tables written again
   * - SS, 5 fF
     - +2.87 (out_data[89])
     - +0.20
   * - SS, 10 fF
     - +9.98 (out_data[89])
     - +0.00
   * - SS, 20 fF
     - +13.32 (out_data[89])
     - +0.10
   * - FF, 5 fF
     - +1.03 (out_data[89])
     - +0.10
   * - FF, 10 fF
     - +3.67 (out_data[89])
     - +0.00
   * - FF, 20 fF
     - +12.47 (out_data[89])
     - +0.20

The old tables' comparison exits with an error and lists the twelve
optimistic arcs, and the new ones pass, with the flat side of the same
closing build. A model arc still cannot follow another pin's load: a chip
that loads ``scan_out[32]`` more than ``out_data[89]`` gets a later
``out_data[89]`` than its model gives, at the rates above.

::

   VIEWS_REPORT_PORT='out_data[89]' VIEWS_LOAD=10 VIEWS_REPORT_LOADS='scan_out[32]=12' \
     VIEWS_REPORT_DIR=<folder> VIEWS_CORNER=SS VIEWS_FINAL=build/l6/layout/ipe_final \
     SDC_FILE=build/l6/views/work/model_constraints.sdc LAYOUT_SETTINGS=flow/l6_settings.tcl \
     <the router in batch, as tools/views.mk runs a view session> flow/views_arc_report.tcl

Not checked
-----------

The tables were compared at zero clock slew and at 5, 10 and 20 fF only.
Above 40 fF external the points are the writer's own (46.08, 92.16 and
184.32 fF), and interpolation there was not compared. The transition
tables were not read back, and the slew at the port is that of the port's
worst path, which for ``in_ready`` and ``out_valid`` may come from a
reset port. The combinational reset arcs were compared only late, since
their early paths are false paths. Release 1.2's committed models were not
compared at 5 and 20 fF before the change. The whole sign-off was not run
on the new views, so its rebuilt check was not run against them.
