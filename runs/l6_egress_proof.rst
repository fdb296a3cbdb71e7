Six-lane derivative: egress proof and synchronizer jitter
=========================================================

The derivative's egress moves queued quotes and acknowledgements from
``clk`` to ``oe_clk`` through the 8-entry word FIFO, and lead quotes
through a 2-entry lead FIFO that the read side serves first. Both FIFOs
pass Gray-coded pointers through two-flop synchronizers. A word is written
only when no lead quote is unread as seen through the lead read pointer's
synchronizer (``lead_pending``), never in the cycle in which a lead quote
arrives and never while one is held (specification, Six-lane derivative,
Egress). In zero-delay simulation every crossing takes the same number of
edges, and a copy without ``~lead_pending`` in the write condition passes
every run of the bench. The order therefore rests on the wait, and the
bench could not show it. This record gives a proof of the egress unit and
a bench run in which every synchronizer may capture a cycle late.

Model
-----

The proof takes ``ipe_egress`` (``LANES`` 6, ``FIFO_CAP`` 8) and
``ipe_async_fifo`` as ``make l6-sources`` writes them to
``build/l6/src/rtl``, with ``ipe_clock_gate`` on the clock-gate cell model
of ``sim/``. The harness ``formal/ipe_egress_formal.sv`` connects them as
``ipe.v`` does, and ``formal/ipe_sync.sv`` replaces the synchronizer.

Both clocks are free inputs sampled on the global clock
(``multiclock on``), so their edges come in any order and at any ratio,
together or apart. Each clock is held high for one step at a time. Only
the order of rising edges matters to the units, so no behaviour is lost,
and every latch and edge detector then depends on the step before alone.

Each synchronizer instance passes a change to its output at the second
destination edge after the change, or at the third where the first stage
captured it late. The solver decides at every edge whether the capture is
late. A late capture takes a value that the input held at some step since
the previous edge, the whole word at once. A Gray pointer moves one bit
per source edge, so a metastable bit resolved either way gives such a
value, and the pointer seen on the far side is always one that it held.

The model starts where both resets leave the units: every register at
zero, both clocks low and the clock-gate latches free.

.. list-table:: Assumptions
   :header-rows: 1

   * - input
     - rule
   * - ``rst_n``, ``oe_rst_n``, both peer resets
     - inactive throughout
   * - ``scan_en``
     - low
   * - ``quote_valid``, ``quote_lead``, ``ack_valid``
     - free in every step, except that a lead quote arrives only when the
       lead register was empty in the cycle before (``lead_empty``), as the
       frontier marks one
   * - ``out_ready``
     - free, and high while a marked entry waits in the runs that check
       the bounds (chosen once by the solver)

.. list-table:: Abstractions
   :header-rows: 1

   * - part
     - treatment
   * - payload
     - replaced at the FIFO inputs by three bits: lead (bit 0), marked
       word (bit 1) and marked lead quote (bit 2); the kind bits stay
   * - queue
     - ``queue_count`` and ``ack_turn`` of the egress are cut to free
       values, so a queued quote or an acknowledgement may be offered in
       any cycle; the write condition itself is the RTL's
   * - acknowledgement return
     - with ``ack_turn`` cut, the output register's acknowledgement flag,
       ``ack_toggle``, its synchronizer and the egress's acknowledgement
       state drive nothing and drop out

Properties
----------

The solver picks one word at its write and one lead quote at its arrival,
freely, and marks them. The properties therefore hold for every entry.

.. list-table::
   :header-rows: 1

   * - property
     - statement
   * - order
     - a word written into the word FIFO leaves after every lead quote that
       arrived at the egress in or before the cycle of its write
   * - words
     - the marked word leaves once, after exactly the words written before
       it, and no word leaves while none is inside
   * - lead quotes
     - the marked lead quote leaves once, after exactly the lead quotes
       written before it; every lead quote that arrives is written once,
       and at most one waits unwritten
   * - occupancy
     - at most 9 words between the write and the link
   * - word bound
     - with ``out_ready`` high from its write on, a word leaves within 12
       ``oe_clk`` cycles, not counting the cycles in which a lead quote
       leaves
   * - lead bound
     - with ``out_ready`` high from its write on, a lead quote leaves within
       6 ``oe_clk`` cycles

The write side writes a word only while it counts fewer than 8 words, and
its count, taken from a read pointer that lags, is never below the true
occupancy, so at most 7 words are ahead of a new one. Its write pointer is
seen on the read side after the second ``oe_clk`` edge, or after the third
with a late capture. With ``clk`` free, the 7 words ahead can all be
written in the same ``oe_clk`` period and become visible at the same edge.
One word is then loaded at each edge from the fourth, the 7 ahead at edges
4 to 10 and the marked word at edge 11, and it is transferred at edge 12.
A word already in the output register leaves at edge 1 while the next is
loaded, and adds nothing. A lead quote that becomes visible is loaded
first and takes one edge, which the bound leaves out, because at a free
clock ratio the lead quotes that can pass a waiting word have no bound.

The lead FIFO holds two entries, so at most one lead quote is ahead of a
new one. It is visible after the third edge, the one ahead is loaded at
the fourth, the marked one at the fifth, and it is transferred at the
sixth. A visible lead quote is loaded ahead of every word, so words add
nothing. Both bounds are tight: the cover task reaches a marked word
leaving at the twelfth counted cycle and a marked lead quote at the sixth.

The proof is a k-induction of depth 6 steps (``smtbmc`` with Yices). It
also passes at every depth from 1 to 5, so the invariants below are
inductive in one step, and the depth only keeps a margin. The
harness adds strengthening invariants over the units' registers, which the
proof's script ties to probe wires after flattening. They state that
every Gray register matches its pointer, that each synchronizer's stages
lie between the two pointers in order, that the scoreboard's counts match
the pointers and the output register, that the marks stand only at the
marked entries, that a marked lead quote that came before the marked word
and has not left is in the output register while the word is still in the
FIFO, and how much work is left for each bound.

Runs
----

Every run was made on the working tree over commit 81c60ee, with the
changes of this record, on two threads.

.. list-table::
   :header-rows: 1

   * - command
     - task, run folder
     - result
     - time
   * - ``make formal-egress``
     - ``proof``, ``build/formal/egress_proof``
     - pass, base case and induction at 6 steps
     - 5 to 7 s
   * -
     - ``cover``, ``build/formal/egress_cover``
     - pass, the three covers reached at steps 14, 18 and 38
     - 56 to 64 s
   * - ``make formal-egress-control``
     - ``control``, ``build/formal/egress_control``
     - fail, base case at step 3 (the invariant of a lead quote ahead of
       the marked word)
     - 1 to 2 s
   * -
     - ``order``, ``build/formal/egress_order``
     - fail, at the order assertion in step 10
     - 1 to 2 s

The whole of ``make formal-egress`` took 64 to 70 s and
``make formal-egress-control`` 4 to 5 s.

``formal-egress`` passes only where both tasks end in PASS, so an
undecided proof fails it. ``formal-egress-control`` writes
``build/formal/control/ipe_egress.v`` without ``~lead_pending`` in
``queue_open``, checks that exactly one line changed, and passes only
where the same proof ends in FAIL with a counterexample, and where a
search of the stated properties alone (without the invariants, 30 steps)
ends in a counterexample at the order assertion.

Each target was seen to fail on a bad input. ``formal-egress`` fails with
FAIL where its proof reads the copy without the wait, and with UNKNOWN
where the harness's invariants are left out. ``formal-egress-control``
fails where the copy keeps one ``~lead_pending`` (the proof passes), and
where the term is not found in the source.

The counterexample of the order search, in steps of the global clock:

.. list-table::
   :header-rows: 1

   * - step
     - event
   * - 1
     - ``clk`` edge: the marked lead quote is written into the lead FIFO
   * - 3
     - ``clk`` edge: the marked word is written, one cycle later
   * - 4
     - ``oe_clk`` edge: the lead write pointer is captured late, the word
       write pointer is not
   * - 6
     - ``oe_clk`` edge: the word is visible and is loaded, the lead FIFO
       still looks empty
   * - 8, 10
     - the word is offered and transferred at step 10, in the edge in
       which the lead quote is loaded

Testbench with synchronizer jitter
----------------------------------

The jitter run is a bench build of its own, outside the signed-off bench.
``l6/tb_jitter.patch``, applied after ``l6/tb.patch``, adds the test
``sync_jitter`` to the bench and the file ``tb/ipe_sync_jitter.sv``: a jitter
model of the two-flop synchronizer with the module name and ports of
``ipe_sync``. ``make bench-jitter`` builds the derivative's RTL with that
file in place of ``rtl/ipe_sync.v``, as a bench swaps in a simulation model
of a synchronizer cell, and runs ``+test=sync_jitter +sync_jitter`` in the
simulator at seeds 1 to 6. With ``+sync_jitter`` each synchronizer's first
stage takes, at random edges, the input of the edge before, as a capture in
the metastable window would, so that a change arrives one cycle later,
never more. The test is the dense ring of ``test=dense`` with 300 updates at
random gaps of 0 to 24 cycles, ``out_ready`` high for the first half and
high in 70% of the cycles after; it checks order and completeness only,
because every crossing may take an edge more than the bounds of the other
runs allow.

The RTL has no hook and no define for the model, so the signed-off bench,
synthesis, coverage and mutants build the RTL's synchronizer, and the
bench's run list in ``designs/ipe_l6.json`` no longer holds the jitter run.
An earlier form of this run, in the closing run of 3d2faa1, put the model
behind a define in ``ipe_sync``; the sign-off command's coverage builds the
RTL alone with the bench's defines, and failed on it.

Each instance of the model draws from a random stream of its own, started
from the simulator's seed and a hash of its instance name. In the first
build of this form every instance drew ``$urandom_range`` from the same
stream in the simulator (the five synchronizers reported equal counts of
late captures), so the word and lead pointers always captured late
together, and the copy without the wait passed at all six seeds. The model
reports its late captures at the end of a run; a run counts only if every
synchronizer reported some.

``make bench-jitter-control`` runs the same build on the copy of
``ipe_egress.v`` without ``~lead_pending`` in the word FIFO's write
condition (the file that ``formal-egress-control`` proves against), and
passes only if every seed ends in the bench's ``BENCH FAIL sync_jitter``;
a build error or a time-out counts as neither a pass nor a failure. Both
targets are steps of CI and own checks of the derivative's sign-off.

.. list-table::
   :header-rows: 1

   * - sources
     - run
     - result
   * - commit 1db2dda
     - ``make bench-jitter``
     - pass at seeds 1 to 6; five synchronizers, at seed 1 the three on
       ``clk`` late at 3,788 to 3,888 of 7,736 edges and the two on
       ``oe_clk`` at 3,099 and 3,111 of 6,188; 317 updates, 453 words, 12
       overtakings, 0 dropped, 9,656 ns a run
   * - commit 1db2dda, copy without ``~lead_pending``
     - ``make bench-jitter-control``
     - fails at each of seeds 1 to 6 with 4 errors (``BENCH FAIL
       sync_jitter, 4 errors``)
   * - first build of the model, one random stream for all instances
     - ``make bench-jitter-control``
     - passes at all six seeds (the control did not fail, so the model
       was changed)
   * - commit 1db2dda
     - ``signoff run signoff/ipe_l6.toml --only lock,design,bench,coverage,mutants --out build/signoff/l6_function -j 8``
     - SIGNOFF PARTIAL (5 passed: lock 3 of 3, design 14 of 14, bench 15
       of 15, coverage 3 of 3, mutants 2 of 2); lines 100% (503 of 503),
       branches 99.46% (184 of 185); mutants 28 of 30, control 18 of 20

The copy's failing run reports, at seed 1::

   3780.067 ns: error: unexpected quote 16958805c00823d090000fc1 (target 105 bid 5800028 x 130 ask 4000000 x 252 tag 1), expected quote 168588060002f3d090000fc1 (target 104 bid 5800032 x 47 ask 4000000 x 252 tag 1) (update 49)
   BENCH FAIL sync_jitter, 4 errors

``make l6-synth THREADS=6`` on the sources without the hook gave a netlist
byte for byte equal to that of the closing run of 3d2faa1 (SHA-256
2016a0cb...). The jitter build runs in the project's simulator only; the
sign-off command's Verilator does not build it.

Not covered
-----------

The proof leaves out the resets (core, order-entry and peer, with the
write side's four-cycle reset delay), scan, the quote queue with its banks,
rows and credits, the position of an acknowledgement in the queue and its
report through ``ack_done_toggle``. It checks which entry is read through
the mark bits, not the other bits of each entry. It says nothing of the
write side's progress, so a word that waits in the queue or a lead quote in
the lead register has no bound here. The synchronizer model allows one
late capture, not a longer metastable settling, and the clock gates are
the behavioural cell model rather than the netlist. The word bound leaves
out passing lead quotes, since their number depends on the clock ratio.
In the testbench the jitter is random, so its finding is a probability
per run; the six seeds are fixed, so the runs repeat exactly.
