Trial synthesis and the lane count
==================================

The full RTL was synthesized at six and at four lanes at commit bb07c56
(RTL as of 78ec708), at the slow corner with LVT and RVT cells, with every
register kept, by ``make BUILD=build/trialN LANES=N synth``, which that
commit allowed. The lane count is now set only by ``IPE_LANES`` in
``rtl/ipe_lanes.vh``, which the RTL, the bench and the Makefile read, and
make refuses a ``LANES`` that differs from it, so such a trial now edits
that file in a copy of the checkout. Cells are
counted by instance-name prefix, so logic that synthesis shared between
units is counted under ``top``.

.. list-table::
   :header-rows: 1

   * - unit
     - estimate, 6 lanes
     - cells, 6 lanes
     - cells, 4 lanes
   * - ranking
     - 20,000
     - 25,044
     - 18,656
   * - frontier with hop-one store
     - 10,500
     - 7,948
     - 6,112
   * - egress and FIFO
     - 8,500
     - 10,661
     - 7,462
   * - lanes, all
     - 15,000
     - 13,064
     - 7,727
   * - duplicate check
     - 3,000
     - 164
     - 111
   * - ingress and configuration
     - 2,300
     - 205
     - 208
   * - shared (``top``), synchronizers, macros
     - 0
     - 7,329
     - 3,286
   * - total
     - 59,000
     - 64,415
     - 43,562

At six lanes the netlist has 13,228 flops and 21,091 um2 of cells and
macros; at four lanes 11,060 flops and 15,429 um2. The duplicate check's
comparators are mostly merged into the lanes and ``top`` by the counting
rule, not missing. Ranking is 25% over its estimate because each of its 72
slots selects its candidate from every lane before the compare.

Placement adds taps, repair and port buffers, and the clock tree and hold
buffers follow. Placed at this commit, the four-lane design has 52,675
instances and the six-lane design 77,899 (see the placement record), so
about 60,000 and 85,000 are expected after the clock tree and hold repair.
Four lanes come nearest to the planned 50,000 placed instances, and
``LANES`` is 4. The update interval target then becomes
ceil(72 / 4) + 4 = 22 cycles, against the limit of 16 that the
specification's limits file states for six lanes. That goal stays open in
signoff/pending with this reason.

Synthesis estimated the clock as met with 19 ps (six lanes) and 6 ps (four
lanes) to spare. Its latest path at four lanes runs from
``u_frontier/path_edge[5]`` to ``g_lane[0].u_lane/cand_book[52]``, the
lane's leg-to-result cycle.
