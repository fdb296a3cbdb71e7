Trial synthesis of the six-lane derivative
==========================================

The derivative's sources (release 1.2's RTL with ``eco/rtl.patch`` and the
derivative's patch as of commit d2ec326, with its egress change) were
synthesized on the working tree of commit e4c8613 by ``make l6-synth
THREADS=4``, at the slow corner with LVT and RVT cells and every register
kept, as release 1.1 is. Cells are counted by instance-name prefix
(``build/l6/synth/cells_by_unit.txt``), so logic that synthesis shared
between units is counted under ``top``, and the lanes' and adjacency
tables' areas include their SRAMs.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - clock gates
     - area (um2)
   * - ranking
     - 25,142
     - 4,819
     - 156
     - 4,004.6
   * - egress and FIFO
     - 13,391
     - 7,351
     - 85
     - 2,960.4
   * - lanes, all six, with their price tables
     - 12,506
     - 540
     - 6
     - 9,813.6
   * - frontier with hop-one store
     - 7,963
     - 2,036
     - 30
     - 1,248.3
   * - duplicate check
     - 164
     - 162
     - 2
     - 47.8
   * - ingress and configuration
     - 207
     - 169
     - 3
     - 53.1
   * - reset synchronizers
     - 20
     - 12
     - 0
     - 4.6
   * - adjacency tables
     - 4
     - 0
     - 0
     - 2,809.2
   * - shared (``top``)
     - 7,133
     - 0
     - 0
     - 765.1
   * - total
     - 66,530
     - 15,089
     - 282
     - 21,706.7

The plan expects about 66,000 cells and 15,000 flops. The netlist has 0.8%
more cells and 0.6% more flops. The egress change adds 200 flops, all in
the FIFO (the lead FIFO and the deeper word FIFO), against the netlist of
the same sources without it (66,492 cells, 14,889 flops). Synthesis
estimated the clock as met with 18 ps to spare; its latest path runs from
``g_lane[0].u_lane/cand_book[19]`` into the ranking's first stage.

Outline
-------

The floorplan counts each plain flop at the size of its scan twin, which
replaces it after the floorplan, so the standard cells take 11,570.3 um2
and the eight SRAMs 11,235.8 um2, 22,806.1 um2 in all. At 50% starting
utilization and W = 1.5 H the floorplan script takes 646 rows of 4,843
sites:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 261.522 x 174.420 um, 45,614.7 um2
   * - die, with the 2.16 um margin
     - 265.842 x 178.740 um
   * - starting utilization
     - 50.00%
   * - aspect ratio
     - 1.499
   * - farthest ``clk`` sink from the middle of the west edge
     - about 351 um (Manhattan)

The plan estimated about 263 x 176 um with the reserve rows. The
derivative's settings (``flow/l6_settings.tcl``) now hold this outline as
4,843 sites by 646 rows, frozen with the derivative's RTL, and the layout
built with the frozen outline has the same final DEF as the one computed
from the netlist.
