Static IR drop on VSS
=====================

The second whole sign-off (commit 6f4da78, ``make signoff
SIGNOFF_FLAGS=--record``) passed every check but one:

::

   FAIL  ir   fail drop/VSS: 4.4371 % (at most 3), 31.1 mV at
              g_lane[0].u_lane.u_price.u_macro (10.52, 44.064)

VDD passed. The drop was worst at the two price tables at the west and
east ends of the macro row, 31.1 and 30.6 mV, and about 11 to 17 mV over
the rest of the row, against 4 to 9 mV over the logic above it. The VSS
bumps sit half a pitch off the VDD bumps, so the nearest VSS bump
columns (x = 37.2 and 188.4 um) lie 27 um from the end tables. Each bump
was one feed point, and the M7 segments next to the feed points carried
up to 5 mA, so the current crowded into a single via stack under each
bump.

Two changes were made, each on its own reasoning. A bump lands on the
strap with a pad, not a point, so each bump now feeds the M7 strap of its
net along the 16 um under its pad (points every 2 um). The lateral path
from a bump to the end tables runs on the horizontal M6 straps, which took
only 9.6% of their tracks, so their pitch was halved from 8.64 to 4.32 um.

.. list-table::
   :header-rows: 1

   * - grid and feed
     - commit
     - VSS drop
     - VDD drop
   * - M6 at 8.64 um, one point a bump
     - 6f4da78
     - 4.44% (31.1 mV), fail
     - pass
   * - M6 at 8.64 um, 16 um pads
     - 6f4da78 with the new feed points
     - 3.27% (22.9 mV), fail
     - pass
   * - M6 at 4.32 um, 16 um pads
     - feb0f06
     - 1.95% (13.6 mV)
     - 0.75%

The M6 strap share rose from 9.6% to 17.7% of the tracks.

Feed at one point a bump
------------------------

The drop on the final grid rests on the assumed pad size, so the grid of
feb0f06 was also analysed with each bump fed at one point, the point of
its M7 strap nearest to the bump's centre. Both feeds were run on the
same layout, built by make at b63de9d (whose layout scripts are those of
feb0f06), with the same version of the sign-off command, each from a copy
of the sign-off configuration that includes its own feed points:

::

   python3 flow/power_sources.py build/ir_dev/layout/ipe_floorplan.def \
       build/ir_dev/power_sources_point.toml --pad 0
   signoff run build/ir_dev/ipe_point.toml --only power,ir --out build/ir_dev/so_point -j 2
   signoff run build/ir_dev/ipe_pad.toml --only power,ir --out build/ir_dev/so_pad -j 2

.. list-table::
   :header-rows: 1

   * - feed
     - feed points, VDD / VSS
     - VSS drop
     - VDD drop
   * - 16 um pads, points every 2 um
     - 204 / 165
     - 1.95% (13.6 mV)
     - 0.75% (5.3 mV)
   * - one point a bump
     - 24 / 20
     - 2.84% (19.9 mV)
     - 1.31% (9.2 mV)

The worst VSS drop stays at the westmost price table in both cases
(``g_lane[0].u_lane.u_price.u_macro`` at 10.52, 44.064 um), and the
eastmost price table is within 0.3 mV of it. The worst VDD drop is at
``_11336_`` (108.081, 61.83 um), beside the ``clk`` leaf buffer
``clkbuf_leaf_1_clk``, in both. The point feed still meets the limit of
3%, by 1.1 mV on VSS.

Power behind the drop
---------------------

The power check read 48.0 mW for the workload at the TT corner, with
``clk`` at 1.2412 ns. That figure is made of three parts, taken from the
check's per-instance table and the currents that the IR analysis was given:

.. list-table::
   :header-rows: 1

   * - part
     - power
     - source
   * - standard cells
     - 4.0 mW
     - TT Liberty at the workload's activity
   * - six SRAMs, by their Liberty
     - 14.0 mW, 2.31 to 2.36 mW each
     - the SRAM's typical view, its only one, at the workload's activity
   * - six SRAMs, assumed
     - 30.0 mW, 5.0 mW each
     - the specification's 5 mW for each SRAM, which sign-off adds to the
       Liberty figure

The 44.0 mW that sign-off reports for the macros is the sum of the last
two rows, and the IR analysis took 7.31 to 7.36 mW for each SRAM, not
5 mW. Of each SRAM's Liberty figure, 2.17 mW is the clock pin's energy of
1.345 pJ an edge at 805.664 MHz and 0.13 mW is leakage. Only the 4.0 mW
of the standard cells come from a characterized view, so the block's
power and both drops are estimates. The power check says as much in a note.

VSS against VDD
---------------

On the final layout of 78a0d69, with one feed point a bump, ``VSS``
dropped 2.84% and ``VDD`` 1.57% (the 1.31% of the run above was read on
the layout of b63de9d):

::

   drop/VDD  1.5676 % (at most 3), 11 mV at clkbuf_0_u_frontier__00759_ (116.532, 41.31)
   drop/VSS  2.8387 % (at most 3), 19.9 mV at g_lane[0].u_lane.u_price.u_macro (10.52, 44.064)

The two grids are alike. In the final DEF each rail has 21 M7 straps, 46
M6 pieces (34 straps, cut the same way by the corridor) and 150 M5 straps,
all of the same widths, and 690 M6-M7 and 3,372 M5-M6 via arrays. Over
every SRAM each rail has 160 M5-M6 arrays and 872 (``VDD``) or 880
(``VSS``) M4-M5 arrays on the SRAM's supply pins. ``-starts_with POWER``
only puts ``VDD`` first in each pair of straps, with the ``VSS`` strap
0.64 um east of it on M7 and 0.384 um north of it on M6.

The difference lies in where the bumps land. The two arrays shared one
lattice of 20 um, whose 11 columns across the straps were dealt out in
turn, so ``VDD`` took six columns (x = 12.48 + 40 i) and ``VSS`` five
(x = 32.48 + 40 i). The ``VDD`` columns run over both end price tables
and both adjacency tables, the ``VSS`` columns over the price tables of
lanes 1 and 2 only. The SRAMs draw 43.9 of the 48.1 mW, and on either
rail an SRAM with a bump on it dropped far less than one without. The
feed points below are those on the SRAM's footprint, with one point a
bump:

.. list-table::
   :header-rows: 1

   * - SRAM
     - ``VDD`` points
     - ``VDD`` drop
     - ``VSS`` points
     - ``VSS`` drop
   * - lane 0 price table
     - 3
     - 7.4 mV
     - 0
     - 19.9 mV
   * - lane 1 price table
     - 3
     - 7.4 mV
     - 2
     - 10.6 mV
   * - adjacency table 0
     - 3
     - 10.5 mV
     - 0
     - 15.5 mV
   * - adjacency table 1
     - 3
     - 10.4 mV
     - 0
     - 15.7 mV
   * - lane 2 price table
     - 0, one 0.4 um off its edge
     - 8.0 mV
     - 2
     - 10.7 mV
   * - lane 3 price table
     - 3
     - 7.7 mV
     - 0
     - 19.8 mV

The nearest ``VSS`` feed points lie 18 um beyond the inner edges of the
end tables, and their current crosses that gap on the M6 straps. The
worst ``VDD`` point shows the same the other way round. It lies between
the adjacency tables, under the ``VSS`` column at x = 112.48, where
``VDD`` has no bump.

The ``VSS`` array now stands in the ``VDD`` columns and is offset from the
``VDD`` array by half a pitch in y only. The pitch of 40 um and the pad of
16 um are kept, and the ``VDD`` bumps do not move. Each rail has 24 bumps,
and its columns stand on every SRAM but one, whose strap under the bump
lies 0.4 um beyond its edge (lane 2's price table for ``VDD``, lane 1's
for ``VSS``). A ``VDD`` and a ``VSS`` bump now stand 20 um apart in a
column, where they stood 28.3 um apart on the diagonal. Their pads face
each other along a whole edge across 4 um, where only their corners came
within 5.7 um before. The bump pattern is a requirement on the chip, so the
integration notes, Power, state the new one. ``flow/power_sources.py
--offset xy`` writes the former pattern, point for point as before. The
grid and the layout were not changed.

Both patterns were run on the same layout, the one of 78a0d69 as make
left it at 46d833b. The former points were written by the generator of
46d833b (the pad points by make, copied to
``build/ir_dev/power_sources_pad.toml``), the new ones by the changed
generator, and each run read a copy of the sign-off configuration that
includes its own feed points:

::

   python3 flow/power_sources.py build/layout/ipe_floorplan.def build/ir_dev/power_sources_point.toml --pad 0
   signoff run build/ir_dev/ipe_point.toml --only power,ir --out build/signoff/ir_point_before -j 4
   signoff run build/ir_dev/ipe_pad.toml --only power,ir --out build/signoff/ir_pad_before -j 4
   python3 flow/power_sources.py build/layout/ipe_floorplan.def build/ir_dev/ps_y_0.toml --pad 0
   python3 flow/power_sources.py build/layout/ipe_floorplan.def build/ir_dev/ps_y_16.toml
   signoff run build/ir_dev/ipe_y_0.toml --only power,ir --out build/signoff/ir_y_point -j 4
   signoff run build/ir_dev/ipe_y_16.toml --only power,ir --out build/signoff/ir_y_pad -j 4

.. list-table::
   :header-rows: 1

   * - feed
     - ``VSS`` offset
     - feed points, ``VDD`` / ``VSS``
     - ``VDD`` drop
     - ``VSS`` drop
   * - one point a bump
     - x and y
     - 24 / 20
     - 1.57% (11.0 mV) at ``clkbuf_0_u_frontier__00759_`` (116.53, 41.31)
     - 2.84% (19.9 mV) at the lane 0 price table (10.52, 44.06)
   * - one point a bump
     - y
     - 24 / 24
     - 1.57% (11.0 mV), as above
     - 1.96% (13.8 mV) at ``clkbuf_0_u_frontier__00759_`` (116.53, 41.04)
   * - 16 um pads
     - x and y
     - 204 / 165
     - 0.875% (6.1 mV) at ``clkbuf_0_u_frontier__00759_`` (116.53, 41.31)
     - 1.94% (13.6 mV) at the lane 0 price table (10.52, 44.06)
   * - 16 um pads
     - y
     - 204 / 198
     - 0.875% (6.1 mV), as above
     - 0.93% (6.5 mV) at ``clkbuf_0_u_frontier__00759_`` (116.53, 41.04)

With the new pattern and one point a bump, the lane 0 price table drops
9.1 mV on ``VSS``, and both rails are worst between the adjacency tables.
``VSS`` stays 2.8 mV above ``VDD`` there, because that point lies 4.4 um
from a ``VDD`` bump row (y = 45.735) and 15.3 um from the nearest ``VSS``
row (y = 25.735). The point feed now leaves 1.04% of margin on ``VSS``.

The layout was not rebuilt, and ``make THREADS=4 gds`` left the DEF and
the GDS as they were. ``signoff run signoff/ipe.toml --only
slack,electrical --out build/signoff/slack -j 4`` passed with the figures
of the closing sign-off (setup +70.2 ps at SS, hold +12.7 ps at FF, no
pin over its slew or capacitance limit). The grid check (``--only grid``)
passed with the new feed points. The whole sign-off was not run
with the new feed points. Whether the chip's bump rules allow bumps of
opposite nets 20 um apart in a column was not checked. Dynamic drop and
current density were not analysed.
