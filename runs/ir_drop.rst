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

The block's power at the workload was 48.0 mW, of which 44.0 mW are the
six SRAMs at the 5 mW that the analysis takes for each, counted at their
typical view. The M6 strap share rose from 9.6% to 17.7% of the tracks.
The drop rests on the assumed pad size; a bump fed at one point was not
analysed on the final grid.
