The project's own checks on bad inputs
======================================

Each of the project's own checks was run once on an input altered to break
it, under ``build/``, to show that it fails. None of the altered inputs is
kept.

.. list-table::
   :header-rows: 1

   * - check
     - altered input
     - what it printed, exit status
   * - floorplan and scan targets (``make check-floorplan``)
     - placed DEF with the adjacency table A0 turned to ``W`` and
       ``out_valid`` moved to the west edge
     - ``FAIL macro orientation: 7 of 8 in R0 or MY``, ``FAIL pin sides:
       281 of 282``, exit 1
   * - pin places (``make l6-check-floorplan``, with the pin table)
     - the derivative's pin table with ``out_data[5]`` 36 nm north, and
       the table without ``out_data[7]``, on release 2.1's placement
     - ``FAIL pin places: 267 of 268 signal pins at their places in
       bad_pins.txt, which lists 268, not: ['out_data[5]']`` and ``...
       which lists 267, not: ['out_data[7]']``, exit 1 both
   * - the derivative's placed netlist (``make l6-equiv-placed``)
     - the placed netlist with one ``AND2x2`` turned into an ``OR2x2``
     - ``Verdict: NOT-EQUIVALENT (exit 1)``, make stops
   * - clock insertion and skew (``make clock-report``)
     - skew limit tightened to 20 ps (``CLOCK_SKEW_LIMIT=20``)
     - fails at both corners, make stops with an error
   * - scan shift (``make scan-shift``)
     - placed netlist with one scan input tied to its own flop's data net
     - ``FAIL chain 4: 594 flops ... starts at scan_in[5]; longer than
       480``, 46 bits wrong in simulation, exit 2
   * - scan shift
     - one ``oe_clk`` flop moved to ``clk``
     - ``FAIL chain 25: ... mixes clocks clk oe_clk``, exit 2
   * - reset from an unknown state (``make sim-x``)
     - RTL copy without the order-entry reset of the FIFO's output flag
     - ``out_valid unknown in clk cycle 16 (power-up)``, exit 2
   * - IR feed points (``make power-sources``)
     - DEF without M7 special wires
     - ``FAIL power sources: no M7 wires on VDD VSS``, exit 2
   * - IR feed points (``flow/power_sources.py`` with ``--pad 0``)
     - floorplan DEF without the ``VSS`` M7 straps east of x = 100 um
     - ``FAIL VSS bump at 132.160 25.735: nearest M7 point (91.2, 25.735)
       40.960 um away`` for each of the 12 eastern ``VSS`` bumps, exit 1,
       and no file left
   * - SLVT share (``make check-targets``)
     - a third of the cells renamed to SLVT
     - ``FAIL SLVT share (DEF): 18034 of 47815 standard cells, 37.7%``
   * - strap share
     - M7 straps widened from 0.544 to 2.4 um
     - ``FAIL strap share M7: 1055 of 3448 tracks, 30.6%``
   * - strap share, counted with the spacing that the strap's width asks
       for, in the floorplan step (``make l6-floorplan``) and the floorplan
       check (``make check-floorplan``)
     - release 2.2's grid of the derivative (M6 straps of 0.416 um at
       4.32 um, M7 pairs at 5.4 um): the floorplan from that grid's
       settings, and that build's placed DEF
     - ``strap share M6: 694 of 2725 tracks under 106 straps, 25.5%`` and
       ``Error: floorplan.tcl, 206 straps take more than 25.0% of the M6
       tracks``, make stops; ``FAIL strap share M6: ... 25.5%`` and ``FAIL
       strap share M7: 1024 of 4086 tracks under 97 straps, 25.1%``, exit
       1 (commit e515aeb)
   * - shapes above M7
     - GDS with one box on layer 80/0
     - ``FAIL metal stack (GDS): 1 shapes on M8 (80/0)``
   * - starting utilization
     - floorplan DEF with an extra row
     - ``FAIL starting utilization: ... 37.14%``
   * - equivalence (``make equiv``)
     - netlist with one gate changed
     - not equivalent, exit 1
   * - global route overflow (route stage)
     - the committed flow at six threads, and at four threads without
       the M6 corridor
     - ``global route: 1 gcell edges over capacity``, make stops
   * - channel keep-outs (``make check-floorplan``)
     - placed DEF with the blockage over the adjacency channel removed
     - ``FAIL channel keep-outs: 2 of 3 channels under a placement
       blockage``
   * - ECO rounds (ECO stage)
     - routed copy with scan-input hold buffers removed and two of the
       nets set dont_touch
     - the stage names both ends with their slack and exits 1 (ECO record)
   * - views (``make views``)
     - a GDS with an M8 box, a pin off the edge, VSS as a signal, a model
       without the ``out_valid`` arcs, a broken scan chain
     - each view's check fails and leaves no file
   * - models against flat timing (``make views-model-check``)
     - the derivative's models of release 2.0, with the writer's output
       tables, at 5, 10 and 20 fF
     - 24 optimistic arcs, exit status 1 (record Timing models of the
       six-lane derivative)
   * - bench runs in the simulator (``make bench``)
     - three simulator stand-ins: a failing exit, a bad last line,
       ``BENCH FAIL`` before ``BENCH PASS``
     - each run counted as failed

The testbench was also run against altered copies of the RTL: a copy that
keeps the credits of killed paths fails ``test=prune`` with "word offered
for 23 cycles, limit 22", and 30 operator mutants made outside the sign-off
command were caught 23 times by the functional runs before the bench was
strengthened (the sign-off command's own draw is in the first sign-off
record).
