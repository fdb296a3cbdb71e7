Static IR drop of the six-lane derivative
=========================================

Feed at one point a bump
------------------------

Until release 2.1 every level was analysed with each bump feeding its M7
strap at points every 2 um along 16 um, as under a square landing pad.
Such a pad cannot be drawn. The M7 straps stand as ``VDD`` and ``VSS``
pairs 0.544 um wide and 0.096 um apart, so a pad on M7 over one rail's
strap covers the other's, and the technology has no layer above M7. A bump
can only land on a strap of its own net. ``flow/power_sources.py`` now
writes one feed point a bump, the point of its own strap nearest to the
bump's centre, and the sign-off configurations of all three levels include
those points.

Both feeds were analysed on release 2.1's final layouts, built by make from
a clean checkout of cfcc22e at ``THREADS=6`` (final DEFs 25effa4b...,
cdc4bcc7... and 292f282e..., as released), each from a copy of the
level's sign-off configuration that includes its own feed points:

::

   python3 flow/power_sources.py build/l6/layout/ipe_floorplan.def build/ir_s10/ps_l6_point.toml \
       --offset checkerboard --min-distance 40 --pad 0
   signoff run build/ir_s10/ipe_l6_point.toml --only power,ir --out build/ir_s10/so_l6_point -j 2

.. list-table::
   :header-rows: 1

   * - level
     - feed points, ``VDD`` / ``VSS``
     - 16 um pads (as released)
     - one point a bump
   * - ``ipe``
     - 24 / 24
     - 0.88% / 0.93%
     - 1.57% / 1.96%
   * - ``ipe_eco1``
     - 24 / 24
     - 0.94% on the worse rail
     - 1.58% / 1.98%
   * - ``ipe_l6``
     - 18 / 17
     - 1.96% / 2.03%
     - 3.25% / 3.37%, fail

The figures are ``VDD`` / ``VSS``, those with pads from the sign-off of
each release. Both rails of the derivative were worst
at the middle of ``u_adjacency_0``:

::

   fail drop/VDD: 3.2516 % (at most 3), 22.8 mV at u_adjacency_0.u_macro (118.52, 44.064)
   fail drop/VSS: 3.3671 % (at most 3), 23.6 mV at u_adjacency_0.u_macro (118.52, 44.064)

Cause
-----

The derivative draws 65.0 mW, 58.6 mW of it in the eight SRAMs, and the
checkerboard gives each rail 17 or 18 bumps, so a bump carries about
5.5 mA, against 2.9 mA in release 1.2. The current enters one strap of
0.544 um at one point and leaves it only through the M6 straps of its net,
one every 4.32 um. In the analysis's current table, the ``VSS`` strap at x
134.4 um carries 4.5 to 4.7 mA on each side of its bump at y 9.37 um, and
summing the segments' currents against the sheet resistance of M7
(0.401 ohm a square) gives 17 mV along the first 10 um of that strap.

The bump columns stand at x 15, 58, 91, 134, 177, 209 and 253 um, so only
the two end price tables have a column over them. ``u_adjacency_0`` (x 110
to 127 um) lies 7.5 um from the column at 134 um and 19 um from the one at
91 um, and its top 24 um have no M6 straps, which leave that band to the
wires crossing the adjacency pair.

Bump patterns
-------------

The pattern can move only within the rule that no two bumps, of either
rail, stand closer than 40 um. The columns snap to the straps, which stand
every 10.8 um, and the SRAMs stand 28.7 to 45.7 um apart, so no 40 um
pattern puts a column on every SRAM. Of the shifted and staggered patterns
counted, none gave the worse rail more than 18 bumps. Six were analysed
on release 2.1's layout, with a copy of the generator that shifts the grid
and staggers its rows (power and IR only, as above):

.. list-table::
   :header-rows: 1

   * - pattern
     - bumps ``VDD`` / ``VSS``
     - ``VDD`` drop
     - ``VSS`` drop
   * - checkerboard (release 2.1)
     - 18 / 17
     - 3.25%
     - 3.37%
   * - checkerboard 14.4 um west, a column on ``u_adjacency_0``
     - 15 / 15
     - 3.91%
     - 4.56% at the lane 0 price table
   * - the same, 5 um south
     - 15 / 15
     - 3.80%
     - 4.48%
   * - rows 34.6 um apart and staggered, rails alternating along a row
     - 18 / 18
     - 4.24%
     - 3.60%
   * - the same, rails alternating by row
     - 18 / 18
     - 4.53%
     - 4.15%
   * - staggered 10 um east, along a row
     - 18 / 21
     - 5.41%
     - 3.45%
   * - staggered 10 um east, by row
     - 21 / 18
     - 2.87%
     - 3.54%

A pattern that brings a column onto the adjacency tables takes it off an
end table, and the end table then drops more. None meets 3% on both rails,
so the checkerboard stays.

Grid
----

The grid may take 25% of the M6 and M7 tracks, and release 2.1's took
18.1% and 11.7%. Each change below was a whole layout of the derivative
from the floorplan at ``THREADS=6``, with the checkerboard and one point a
bump. The first M7 figure was also read on release 2.1's final DEF with the
floorplan's supply nets and pins of the new grid spliced in, and agreed
with the whole layout to 0.01%.

.. list-table::
   :header-rows: 1

   * - grid
     - M6 / M7 tracks
     - ``VDD`` drop
     - ``VSS`` drop
     - own draw, edges over capacity after repair
     - setup at the final stage
   * - release 2.1: M6 0.288 um at 4.32 um, M7 pairs at 10.8 um
     - 18.1% / 11.7%
     - 3.25%
     - 3.37%
     - 47
     - +35.1 ps
   * - M7 pairs at 5.4 um
     - 18.1% / 23.4%
     - 2.85%
     - 3.07%
     - 37
     - +32.8 ps
   * - M6 straps of 0.416 um
     - 24.0% / 11.7%
     - 2.87%
     - 2.96%
     - 12
     - +22.9 ps
   * - both
     - 24.0% / 23.4%
     - 2.53%
     - 2.71%
     - 30
     - +32.2 ps

M7 takes no more than 0.544 um by the technology's width table, so wider
M7 straps are not an option. Both changes are kept (``flow/l6_settings.tcl``,
power grid). The worst point stays at the middle of ``u_adjacency_0`` on
both rails, now with 0.29% of margin on ``VSS``. The layout routes with no
violation. At placement draws 2 to 6 the route stage's global route leaves
11, 6, 25, 9 and 4 edges over capacity after repair (85 with the own draw's
30, against 82 on release 2.1's grid), and 25 of the own draw's 30 lie at
the edges of price table P3, as before (run record Global route closure of
the six-lane derivative).

Grid of release 2.3
-------------------

Release 2.2's grid took 25.5% of the M6 and 25.1% of the M7 tracks by the
target check, which counts a track as taken within the spacing that the
strap's width asks for (0.072 um); the floorplan had counted with the
minimum spacing (0.032 um) and read 24.0% and 23.4%. The three counts are
now one (``flow/strap_share.py``). The same straps set further apart, M6
at 4.59 um and the M7 pairs at 5.76 um, take 24.0% (654 of 2,725 tracks
under 100 straps) and 23.4% (955 of 4,086 under 91 straps) by that count.
The layout was built from commit 6d34a81 (final DEF 12213c04..., the same
at ``THREADS=6`` and 8) and signed off in the closing run of release 2.3
(run record Releases, Release 2.3), with 35 bumps on the pattern x 13.76 +
40 i, y 9.37 + 40 j:

.. list-table::
   :header-rows: 1

   * - grid
     - M6 / M7 tracks, target check's count
     - ``VDD`` drop
     - ``VSS`` drop
     - own draw, edges over capacity after repair
     - setup at the final stage
   * - release 2.2: M6 at 4.32 um, M7 pairs at 5.4 um
     - 25.5% / 25.1%
     - 2.53%
     - 2.71%
     - 30
     - +32.2 ps
   * - release 2.3: M6 at 4.59 um, M7 pairs at 5.76 um
     - 24.0% / 23.4%
     - 2.55% (17.8 mV)
     - 2.57% (18.0 mV)
     - 61
     - +26.7 ps

The worst point of both rails is at the middle of ``u_adjacency_0`` (118.52, 44.06 um), as on 2.2's grid. The placement is 2.2's, and
the route stage's global route keeps more edges over capacity (run record
Global route closure of the six-lane derivative, Grid of release 2.3).

Not run
-------

* Dynamic drop and current density were not analysed. The technology gives
  no current limits.
* The bump patterns were analysed on release 2.1's grid only, not on the
  grids of 2.2 and 2.3.
* The draws were judged at the route stage's global route and not routed
  in detail.
