Registered path slot of the six-lane derivative
===============================================

The frontier gives each lane the group of its path (``path_group``), which
selects the lane's running book: the update's book for group 0, and the
hop-one result of neighbour k for group 1 + k. The group is the upper four
bits of the path slot. In the frozen RTL the slot was computed after the
``issue_cycle`` register by ``slot_number`` (the issue cycle times six plus
the lane, a compare with 8 and a subtraction), so the frontier's arithmetic
and its fan-out into all six lanes came before the lane's adders. At
placement draw 5 that path missed setup at the slow corner by 115.9 ps
("Placement of the six-lane derivative", section "Placed timing"):

::

   u_frontier.issue_cycle[2]$_DFF_P_/QN   81.2   SDFHx1
   _22451_/Y (INVx2, fanout 18)          291.3
   _22837_/Y (OR2x2, fanout 12)          359.7
   g_lane[2].u_lane._3714_/CON (FAx1)    770.0   slew 246 ps
   cand_book[54]$_DFF_P_/D              1274.4   required 1158.5

Change
------

The frontier now registers each lane's slot in ``path_slot``, beside
``path_edge`` and on the same issue clock gate, from the slot that the
issue cycle already computes for the adjacency word and the leg read
(``slot_position`` of ``cycle``). ``path_group`` and the ranking slots are
taken from that register. ``slot_number`` and its constant ``TWO_ROWS``
were left unused and are removed. The change is a new part of the
derivative's RTL patch, for ``rtl/ipe_frontier.v`` alone, and adds 42
flops. The lane, the duplicate check and the testbench are unchanged.

``issue_cycle`` and ``path_slot`` are written in the same cycles, so the
registered slot equals ``slot_number`` of ``issue_cycle`` from the first
issue cycle on. Neither register has a reset. Before the first issue cycle
their values reach no output, because the lane result, the ranking slot and
the duplicate check are all qualified by ``path_live`` or ``issue_valid``,
which reset to 0. The specification's interface table already gives the
slot and group as registered at the end of the issue cycle.

Function
--------

All runs are on the working tree of commit 81c60ee with the new
``l6/rtl.patch`` (SHA-256 ``1087e767c9956092af1e160933f9bd783a29a75ab4e094f1ad6bea1343c4de28``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - pass, 16 of 16 items. All 120 bench figures equal those of the
       derivative's closing sign-off (update interval 15 cycles, one-hop
       latency 10.91 cycles, dense quotes per update 8.83).
   * - coverage
     - lines 100% (503 of 503), branches 99.459% (184 of 185). The branch
       not taken is line 42 of the reset synchronizer, as before.
   * - mutants
     - 28 of 30 over all modules and 18 of 20 in control logic (one more
       proved equivalent). The 51 mutants drawn and their verdicts are the
       closing sign-off's, and so are the survivors 14, 23 and 110
       (``candidate_first`` of the ranking) and 93 (``~active`` in the
       frontier's ``update_ready``, now at line 91, was 105).
   * - gate-level simulation
     - all 12 runs pass on the synthesized netlist from three random starts
       and from all ones. The final netlist's half fails, since there is no
       final layout of this RTL yet.
   * - equivalence, synthesized netlist to RTL
     - equivalent (exit 0), with scan_en held at 0
   * - size
     - pass, 67,912 cells by the sign-off's count
   * - early run on the placed own draw
     - pass: taps, exceptions, constrained (19 items) and sdc (21 items),
       62,962 timed endpoints

Synthesis
---------

The frozen RTL, synthesized again with the same command, gives the frozen
netlist bit for bit, so the differences below come from the change.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen
     - registered slot
   * - cells
     - 66,530
     - 67,920
   * - flops
     - 15,089
     - 15,131
   * - area (um2)
     - 21,478.4
     - 21,692.7
   * - lanes, all six (cells)
     - 12,506
     - 15,195
   * - cells outside the units (``top``)
     - 7,133
     - 5,601
   * - frontier (cells, flops)
     - 7,963, 2,036
     - 7,932, 2,078
   * - clock margin by synthesis's layout estimate
     - 18 ps
     - 36 ps
   * - movable area at placement (um2)
     - 11,933.1
     - 12,105.8
   * - utilization after placement
     - 51.8%
     - 52.2%
   * - placed instances, own draw, with taps
     - 81,312
     - 82,955

The outline is unchanged (core 261.522 x 174.420 um, 50.47% starting
utilization by the derivative's settings). The broadcast buffers of the
old slot arithmetic are gone from ``top``, but each lane grew by 400 to
570 cells, mostly AO and OA cells (OA222, AO221, OA331). The likely cause
is that synthesis maps the running book's multiplexer differently now that
its select comes straight from a flop, which was not traced further. Sign-off's cell count is 2.09% over the 66,522 of the run table.
The longest ``clk`` scan chain grows from 468 to about 469 flops, against
the limit of 480.

Placement at six draws
----------------------

Each draw was placed with ``make l6-place THREADS=2`` (the placer's own
draw) or ``make place`` with the derivative's variables, ``LAYOUT_DIR=build/l6/draw_N
PLACE_SEED=N THREADS=2``. The frozen figures were made again from the
frozen netlist with the same commands in a scratch folder, and repeat the
placement record's (draw 5 at -115.92 ps, TNS -2,009.54 ps). Setup is at the
slow corner, on ideal clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - draw
     - WNS frozen
     - TNS frozen
     - WNS now
     - TNS now
     - worst path now
   * - placer's own
     - -3.1 ps
     - -6.0 ps
     - -15.3 ps
     - -189.8 ps
     - ``u_frontier.path_edge[1]`` to ``g_lane[0].u_lane.cand_book[8]``
   * - 2
     - +2.8 ps
     - 0
     - -13.3 ps
     - -13.3 ps
     - ``u_frontier.path_slot[26]`` to ``g_lane[3].u_lane.cand_book[74]``
   * - 3
     - +31.2 ps
     - 0
     - +24.7 ps
     - 0
     - ``u_frontier.path_edge[23]`` to ``g_lane[1].u_lane.cand_book[34]``
   * - 4
     - -14.1 ps
     - -108.1 ps
     - +32.6 ps
     - 0
     - ``u_frontier.path_edge[26]`` to ``g_lane[1].u_lane.cand_book[50]``
   * - 5
     - -115.9 ps
     - -2,009.5 ps
     - -0.1 ps
     - -0.1 ps
     - ``u_frontier.path_edge[4]`` to ``g_lane[0].u_lane.cand_book[51]``
   * - 6
     - +28.7 ps
     - 0
     - -23.7 ps
     - -54.2 ps
     - ``u_frontier.path_slot[39]`` to ``g_lane[5].u_lane.cand_book[15]``

Every draw is now within the requirement of -62 ps. No worst path passes
through the frontier's arithmetic. They start at a flop of the frontier and
run through the lane's own logic, the edge fields into the adders and the
quantity compare, or the slot into the running book's select. The own
draw and draws 2 and 6 came out 12 to 52 ps worse than before, as the
netlist changed around them. At draw 6 the slot flop drives two AND gates
and two buffers of fan-out 28 and 29 before the multiplexer:

::

   u_frontier.path_slot[39]$_DFF_P_/QN     75.8   SDFHx1
   rebuffer10237/Y (BUFx6f, fanout 28)   185.1
   rebuffer8392/Y (INVx4, fanout 29)     235.2
   g_lane[5].u_lane._4678_/SN (FAx1)     578.9
   cand_book[15]$_DFF_P_/D              1163.9   required 1140.2

If that path needs more margin, the frontier can register the decoded
select of the running book for each lane as well.

Commands
--------

::

   make l6-sources
   signoff run signoff/ipe_l6.toml --only lock,design,bench --out build/signoff/rtl_bench -j 4
   make l6-synth THREADS=4
   make l6-power-sources THREADS=4
   make equiv <derivative's variables> THREADS=2
   signoff run signoff/ipe_l6.toml --only size --out build/signoff/rtl_size -j 2
   signoff run signoff/ipe_l6.toml --only gatesim --out build/signoff/rtl_gatesim -j 2
   signoff run signoff/ipe_l6.toml --early build/l6/layout/ipe_place.def --out build/signoff/rtl_early -j 2
   signoff run signoff/ipe_l6.toml --only coverage,mutants --out build/signoff/rtl_mutants -j 2
   make l6-place THREADS=2
   make place <derivative's variables> LAYOUT_DIR=build/l6/draw_N PLACE_SEED=N THREADS=2   (N = 2 to 6)

What was not checked
--------------------

No draw was taken through the clock tree or the global route, so the route
stage's timing and overflow at the six draws, and the whole sign-off, stand
open for this RTL. The gate-level simulation of the final netlist has not
run. The equivalence checker was also asked to prove the frozen RTL equal
to the new netlist, with both registers free and a reset of four cycles. It
gave no answer after 643 s, because the 42 new flops have no partner in the
frozen RTL, so the claim that the function is unchanged rests on the bench,
the gate-level runs from random starts and the argument above. None of the
drawn mutants lies in the changed lines. The run table's rows of the
derivative and its open item of placed timing at the draws are not renewed
here.
