Placement at the real clock
===========================

The floorplan and placement scripts were first run on the six-lane netlist
(working tree of commit 2cc0bea, 40 scan chains), then on the four-lane
netlist chosen by the trial synthesis (commit aef1f54, a clean clone run
by the CI script). Both runs place at the slow corner with 5% derates on
cells and nets, 10% on the macro's typical-only view, ideal clocks and
estimated wires, after the scan flops are swapped in and the chains are
stitched by location.

.. list-table::
   :header-rows: 1

   * - figure
     - six lanes
     - four lanes
   * - core (um)
     - 257.8 x 171.7
     - 220.6 x 147.2
   * - starting utilization
     - 50.0%
     - 50.0%
   * - placed instances
     - 77,899
     - 52,675
   * - utilization after placement
     - 51.6%
     - 51.5%
   * - setup WNS, slow corner
     - +13.1 ps
     - +39.2 ps
   * - setup TNS
     - 0
     - 0
   * - global route overflow after its extra iterations
     - 0
     - 0
   * - strap share M6, M7 (grid script)
     - 8.9%, 11.6%
     - 8.9%, 11.9%

At four lanes the worst path in the placement report is the lane's cycle
from the registered path fields through the leg data, the ratio products
and the 27-bit sums to ``cand_book``. The reset input ``rst_n`` is bounded
by a maximum delay of one period to the core's reset synchronizers and
meets it. Placement is within the requirement of 5% of the period (no
worse than -62 ps) with 101 ps to spare at four lanes.

The timing-driven placer pulled each lane's logic toward the frontier and
ranking rather than into the lane's channel, so the channels hold only
routing and taps. Nothing fences the lanes, and the placement meets
timing without it. Global routing found its tightest area at 119% of what
detailed routing can fill, on 0.3% of the die, which its extra
iterations removed.
