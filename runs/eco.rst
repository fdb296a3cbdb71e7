ECO rounds
==========

The ECO stage reads the routed database, extracts it with the sign-off
rules and repairs it only where an end misses setup, or hold by the
floor of 5 ps, at either corner. A forced round (``ECO_ROUND=1``) on a
copy of the routed database made by the flow of commit 6f4da78 ended at
-10.1 ps of hold at the fast corner, where the routed database had
+13.1 ps.

Cause
-----

The round repaired setup, then hold with the 15 ps margin, then slew.
Hold repair found 16 ends under the margin and left +17.2 ps on the
estimated wires, with 1,256 buffers and 444 resized cells. Slew repair
then found two nets over its margin, which it does not find on the
routed database itself. One of them, ``_05963_``, is driven by
``_09200_`` and feeds ``wd_in[126]`` of all four price tables over about
200 um, and hold repair had just put a buffer on it for lane 0. Slew
repair moved the driver to the SL flavor and put lanes 2 and 3 behind a
new buffer. The short path to lane 1's table became 35 ps faster, and no
hold repair came after it. Hold at the fast corner, before and after
slew repair:

::

     4   44.97  134.66   43.97  250.81 v _09200_/Y (AND2x2_ASAP7_75t_R)
                108.38   16.91  267.73 v g_lane[1].u_lane.u_price.u_macro/wd_in[126] (fakeram_256x128)
                                 24.58   slack (MET)

     3    8.13   22.88   23.35  230.24 v _09200_/Y (AND2x2_ASAP7_75t_SL)
                 18.12    2.76  233.00 v g_lane[1].u_lane.u_price.u_macro/wd_in[126] (fakeram_256x128)
                                -10.15   slack (VIOLATED)

After routing and extraction the same end read -10.1 ps. Placement and
wiring were not at fault. Detailed placement moved no cell (total
displacement 0), and only the nets whose pins had changed lost their
wires. The router redrew 27 neighbouring nets whose pins had not
changed, two clock leaf nets of the egress among them, but the worst end
lay on none of them.

Fix
---

* Slew is repaired first, then setup, then hold, so that hold repair
  sees the final drivers.
* Hold repair in the ECO pads only the ends under the margin. The layout
  tool otherwise also pads ends that meet it narrowly, which made the
  1,256 buffers for 16 ends.
* Cells that the repair left unchanged are locked during detailed
  placement. The wires of every net whose pins changed or moved are
  removed before the incremental global route ends.
* Rounds repeat until setup is met, hold reaches the floor at both
  corners, and no slew, load or fanout limit and no router rule is
  broken. They stop at the round limit of 4, or after a round that edits
  nothing. The stage then fails, lists the ends under their bounds with
  their slack, and removes ``ipe_eco.def``, so make stops and runs the
  stage again the next time.
* A clean routed database is copied unchanged.

Results
-------

Slack is the layout tool's on extracted wires, in ps. The second and
third rows are the old order of repairs.

.. list-table::
   :header-rows: 1

   * - run
     - round
     - cells added / resized
     - setup WNS slow
     - hold WNS slow / fast
     - limit / router violations
     - time (s)
   * - routed database
     -
     -
     - +51.0
     - +37.9 / +13.1
     - 0 / 0
     -
   * - forced, old order, one round
     - 1
     - 1,257 / 445
     - +50.9
     - +37.9 / -10.1
     - 0 / 0
     - 12
   * - the same, in rounds
     - 2
     - 1,127 / 734
     - +50.9
     - +43.6 / +17.4
     - 0 / 0
     - 9
   * - forced, new order, all ends padded
     - 1
     - 1,256 / 444
     - +50.9
     - +37.9 / +17.2
     - 1 / 0
     - 11
   * -
     - 2
     - 1,128 / 735
     - +50.9
     - +43.6 / +17.4
     - 0 / 0
     - 10
   * - forced, new order, missed ends only
     - 1
     - 18 / 0
     - +51.0
     - +37.9 / +15.1
     - 0 / 0
     - 9
   * - not forced
     - none
     - none
     - +51.0
     - +37.9 / +13.1
     - 0 / 0
     - 4

The last two rows are the stage as committed. The limit violation in
the fourth row was the slew at ``hold13664/A`` (371 ps against 320),
which the second round mended. In the forced round of the committed
stage no cell moved, the router drew the 18 new nets and redrew only the
18 nets that the buffers were put on, and the final stage found no
wiring fault and no DRC violation. The sign-off command's slack check passed on that layout:

.. list-table::
   :header-rows: 1

   * - layout
     - setup func SS (ps)
     - hold func FF (ps)
   * - routed, no ECO (last whole sign-off)
     - +68.9
     - +12.5
   * - forced ECO round
     - +68.9
     - +14.1

The unforced stage wrote ``ipe_eco.odb`` and ``ipe_eco.def`` equal to
the routed files (same SHA-256), and a second ``make eco`` had nothing
to do.

Two bad inputs were made from copies of the routed database. With the
hold buffers in front of 60 scan inputs taken out (hold at the fast
corner -0.5 ps), the unforced stage started on its own and closed in one
round (67 buffers, +15.1 ps). With two of those nets and their cells set
dont_touch, the first round mended the others (63 buffers), the second
edited nothing, and the stage exited 1, which stopped make:

::

   eco: not met after 2 rounds, 0 limit violations, 0 router violations
   hold at fast, ends under 5 ps:
   g_lane[2].u_lane.cand_book[68]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  179.37  178.93   -0.45 (VIOLATED)
   g_lane[0].u_lane.cand_book[56]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  178.85  179.14    0.29 (MET)

Commands
--------

The ECO settings are an input of the clock tree stage's stamp, so make
would have redone the clock tree and routing on a copy of the build.
Each run therefore used the command and environment of the ``eco`` rule
by hand, with ``LAYOUT_DIR`` set to a folder that held copies of
``ipe_route.odb`` and ``ipe_route.def``, and ``ECO_ROUND=1`` for the
forced runs. The make rule was checked on a copy with::

   make BUILD=COPY -o COPY/layout/route.stamp -o COPY/layout/ipe_route.def eco

once on the clean database and once on the dont_touch one. Sign-off
used ``signoff run CONFIG --only slack`` with the configuration's
``def`` set to the final DEF of the forced run.

Not checked
-----------

* The plain OpenROAD forms of the layout tool's procedures were not run,
  because OpenROAD cannot read the layout tool's database.
* No round missed setup or left router violations, so those exits were
  not seen. An error of the router, such as a pin without an access
  point, stops the stage without a retry.
* The route and clock tree stages repaired slew after hold too. Commit
  6bc2c53 puts slew first there as well.

Final layout
------------

The forced round was run once more on the routed database of commit
6bc2c53 (the layout of the closing sign-off), with the committed stage:

::

   routed: setup slow 67.3 fast 374.8 ps, hold slow 41.4 fast 13.8 ps, 0 limit violations
   eco round 1: 17 cells added, 1 resized, 0 removed, 0 moved, 34 nets changed; setup slow 67.3 fast 374.8 ps, hold slow 41.4 fast 15.2 ps; 0 limit violations; 0 router violations; 7 s

The unforced stage made no edit on that database (``eco: no edit
needed``).

Restart from the routed database
--------------------------------

The ECO settings (``eco_hold_floor``, ``eco_round_limit``) stood among
the routing settings, and the layout tool's hold option for the ECO among
the hooks of every stage, so that a change to either changed the clock
tree stage's stamp and make redid the clock tree and routing. The ECO
settings now have a file of their own (``flow/eco_settings.tcl``), the
ECO's tool option a hook file of its own (see ``tools/``), and the ECO
stage's stamp is made from the content of the routed database, the
scripts that every routed stage reads, and the ECO's own script, settings
and hooks. Neither new file is an input of an earlier stage.

Checked on the build of the current layout, with ``make THREADS=4
final``:

.. list-table::
   :header-rows: 1

   * - change
     - stages run
   * - the split itself (routing settings and hooks changed)
     - clock tree, routing, ECO, final; the routed database came out
       byte-identical (same SHA-256)
   * - none
     - none
   * - ``eco_round_limit`` 4 to 3
     - ECO, final
   * - ``eco_round_limit`` back to 4
     - ECO, final, with the same final DEF as before (same SHA-256)
