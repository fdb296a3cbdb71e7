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
