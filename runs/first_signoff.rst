First whole sign-off
====================

``make signoff`` on commit e0fadeb ran the sign-off command with every
check, in both modes, at the SS, TT and FF corners, on the routed four-lane
design, followed by the project's own checks. The command passed 22
checks and failed six.

::

   FAIL  structure    fail constant_output: out_data[94], out_data[95]
   FAIL  crossings    fail unlisted/func: 1751 crossings with no [[crossing]] entry
   ERROR power        the parasitics do not fit the layout (instance
                      port_buffer_in_data\[10\]6152:A not found)
   ERROR ir           (the same)
   FAIL  parasitics   154 of 56157 loaded nets have no or partial parasitics:
                      in_data[10], in_data[11], ...
   ERROR record       runs/signoff.csv has no row for ipe

The two top bits of ``out_data`` are constant because the kinds that leave
the block, 1 and 2, have zero there; they are now allowed as constant
outputs with that reason. The crossings had no entries yet. The listing
shows that each reset reaches the other domain only through that domain's
reset synchronizer, and that the FIFO's pointers and acknowledgement
toggle cross through two-stage synchronizers; these are now listed by
scheme. Within its own domain each reset reaches every register through
the asynchronously asserting synchronizer output, which the registers use
as a synchronous reset. That is the plan's reset scheme, so it is listed
as "other" with its reason, and the command prints it as not verified.

Power, IR and parasitics failed on one cause. The clock tree stage named
each port buffer after its port, brackets included, and the extracted
parasitics carried the escaped names, which the netlist did not match.
The port buffers now take the port name without brackets (commit
6f4da78). No check called for a change of the RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +68.9 / +298.3 / +380.7 ps
   * - hold slack, func, SS / TT / FF
     - +37.8 / +23.9 / +12.5 ps
   * - setup slack, shift, SS
     - +6,693 ps
   * - clock latency, skew, port skew, clock slew
     - 260 ps, 32.6 ps, 23.4 ps, 40.4 ps
   * - placed cells, utilization
     - 54,975, 53.5%
   * - router violations, DRC (beyond stock markers), LVS
     - 0, 0, pass
   * - coverage, lines / branches
     - 100% / 99.4%
   * - mutants, all / control
     - 29 of 30 / 18 of 20 (bars 26 and 14)
   * - gate-level runs, synthesized and final netlists
     - 24 of 24 pass

The project's own checks all passed on the same layout.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report, ``clk``, 10,947 register and macro pins
     - slow: insertion 307.3 ps, skew 35.6 ps; fast: 190.7 ps, 31.3 ps
   * - SLVT share
     - 1,704 of 54,975 standard cells, 3.1%
   * - strap share
     - M6 9.6%, M7 12.9% of tracks
   * - shapes above M7 in the GDS
     - none
   * - starting utilization, aspect
     - 50.00%, 1.499
   * - floorplan and scan targets
     - pass (26 chains, longest 438, one domain each)
   * - scan shift on the final netlist
     - all 26 chains pass (25 of 437 or 438 flops on ``clk``, 115 on
       ``oe_clk``)
   * - reset from an unknown state, RTL and final netlist
     - pass
