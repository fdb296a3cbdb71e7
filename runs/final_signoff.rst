Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
feb0f06 with an empty build folder: synthesis, floorplan, placement,
clock tree, routing, ECO round, final files, GDS and views, then the
sign-off command with every check and the project's own checks. The
command ended with

::

   SIGNOFF OPEN ipe (not signed off): 27 passed; open: goals; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

The one open item is the update interval goal, 21 cycles against the
locked 16, which holds for six lanes (see the trial synthesis record).
The figures of this run are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +61.8 / +291.3 / +371.4 ps
   * - hold slack, func, SS / TT / FF
     - +36.5 / +24.1 / +11.6 ps
   * - setup slack, shift, SS
     - +6,669 ps
   * - clock latency, skew, port skew, clock slew (sign-off)
     - 262 ps, 32.6 ps, 23.9 ps, 41.2 ps
   * - placed cells, cell area, utilization
     - 55,076, 8,834.6 um2, 53.6%
   * - power at the workload (estimate): standard cells, SRAMs by their
       typical-only Liberty, SRAMs at the specification's 5 mW each
     - 48.0 mW: 4.0, 14.0 and 30.0 mW
   * - static IR drop, worst rail (VSS), 16 um pads
     - 1.95% (13.6 mV)
   * - router violations, DRC beyond stock markers, LVS
     - 0, 0, pass
   * - coverage, lines / branches
     - 100% / 99.4%
   * - mutants, all / control
     - 29 of 30 / 18 of 20

Of the project's own checks, five passed and one failed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report, ``clk``, 10,947 register and macro pins
     - slow: insertion 311.0 ps, skew 37.8 ps; fast: 193.7 ps, 33.5 ps
   * - SLVT share
     - 1,636 of 55,076 standard cells, 3.0%
   * - strap share (DEF, spacing of wide wires)
     - M6 19.2%, M7 12.9%
   * - shapes above M7 in the GDS
     - none
   * - starting utilization
     - 50.00%
   * - floorplan and scan targets
     - pass
   * - reset from an unknown state, RTL and final netlist
     - pass
   * - scan shift on the final netlist
     - fail, see below

The scan shift failed in its netlist tracer, not in the chains:

::

   FAIL  chain 15: 286 flops, inverted, clk; driven by CKINVDCx20_ASAP7_75t_L rebuffer2153/Y
   FAIL  chain 15 on clk: 437 cycles, inverted, 242 bits compared; netlist gives 286 flops

Hold repair had put a clock-class inverter (``CKINVDC``) on one scan
path, and the tracer passed only cells named ``BUF``, ``HB`` and ``INV``.
The simulation itself shifted the pattern through all 437 flops of that
chain. The tracer now passes ``CKINV`` cells as inverters, and the check
run again on the same final netlist passed all 26 chains (commit after
feb0f06). The strap share reads 19.2% of the M6 tracks here and 17.7% in
the grid script, which counts a track as taken with the narrower minimum
spacing.
