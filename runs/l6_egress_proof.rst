Six-lane derivative: egress proof and synchronizer jitter
=========================================================

The derivative's egress moves queued quotes and acknowledgements from
``clk`` to ``oe_clk`` through the 8-entry word FIFO, and lead quotes
through a 2-entry lead FIFO that the read side serves first. Both FIFOs
pass Gray-coded pointers through two-flop synchronizers. In zero-delay
simulation every crossing takes the same number of edges, so the bench
cannot show that a word written after a lead quote leaves after it. This
record gives a proof of the egress unit and a bench run in which every
synchronizer may capture a cycle late.

Design
------

In release 2.0 a word was written only while no lead quote was unread as
seen through the lead read pointer's synchronizer (``lead_pending``). The
word feed then stopped for a round trip of the lead pointers at each lead
quote, and with a lead quote in every update the egress carried 11 quotes
an update within the interval (design review of the derivative, L6E-6).

From release 2.1 the egress writes queued words whenever the word FIFO's
write side counts fewer than 8, except in the cycle in which a lead quote
arrives and while one waits in the lead register. The order is kept in the
FIFO's write side by the pointer that crosses to ``oe_clk``:

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - use
   * - ``write_pointer``
     - 4
     - words stored, which addresses the storage and gives the write
       side's count
   * - ``write_gray``
     - 4
     - the write pointer shown to the read side, in Gray code; its binary
       value is decoded from it
   * - ``g_lead[i].position``
     - 4 a slot
     - ``write_pointer`` at the write of the lead quote in slot i

The shown pointer follows ``write_pointer``, in the same edge as a write
where nothing holds it. While a lead quote is unread as the write side
sees it, the shown pointer stops at the position kept for the oldest such
lead quote, so that words written behind it are stored but not visible.
Once the lead read pointer has come back past that lead quote, the shown
pointer catches up by one entry a ``clk`` cycle, faster than the link's
0.8 words a cycle, and each of its changes is one Gray step. The read side
is unchanged and reads no tag (design review, L6E-1 and L6E-2).

The change adds 8 flops on ``clk`` (the two positions) and one clock gate,
as counted on ``ipe_async_fifo`` by Yosys (``proc``, ``flatten``,
``stat``) before and after: 4-bit registers 9 and 11, 1-bit latches 15
and 16. No latency in cycles changes. A word with no unread lead quote
before it is shown in the edge of its write, as in release 2.0, and a word
behind a lead quote is shown in the first edge at which release 2.0 could
have written it. Lead quotes take the path of release 2.0.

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
the previous edge, the whole word at once. That models a metastable bit
resolved either way only where the input changes in at most one bit per
source edge, which the synchronizer model now asserts (below).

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
       the bounds of ``oe_clk`` cycles (chosen once by the solver)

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
   * - one Gray step
     - at every synchronizer, the input changes in at most one bit in a
       step of the global clock
   * - hold bound
     - once every lead quote written before it has been loaded into the
       output register, the marked word is shown within 11 ``clk`` cycles
   * - word bound
     - with ``out_ready`` high, a word leaves within 12 ``oe_clk`` cycles
       after it is shown, not counting the cycles in which a lead quote
       leaves
   * - lead bound
     - with ``out_ready`` high from its write on, a lead quote leaves within
       6 ``oe_clk`` cycles

One Gray step per source edge
-----------------------------

A pointer held at an unread lead quote's position and released at once
would move by 5 or 6 entries in one edge under the load of
``test=lead_rate``. Several of its bits would then change together, and a
synchronizer that captured them in the metastable window could pass a
value that the pointer never held (design review, DR-1). The synchronizer
model of the proof asserts for each of its instances that the input
differs in at most one bit from the step before. The source registers are
flops that change only in the step of their clock's edge, and each clock
has at most one edge in a step, so this is the rule of one Gray step per
source edge, for the word and lead write pointers and both read pointers.
The acknowledgement toggle's synchronizer drops out with the
acknowledgement return (Model), so its instance checks nothing. The
assertion is part of every task.

``make formal-egress-jump`` writes ``build/formal/jump/ipe_async_fifo.v``,
a copy of the FIFO in which the shown pointer moves straight to the stored
pointer instead of by one (``write_shown_next = write_enable ?
write_pointer_next : write_pointer``), checks that exactly one line
changed, and searches the stated properties on it to 30 steps. It passes
only where the search ends in a counterexample at the step assertion. In
the counterexample two words are written behind a first lead quote, and a
second lead quote follows them. When the write side sees the first lead
quote read, at step 11, the shown pointer goes from 0 to 2 in one edge
(``write_gray`` 0000 to 0011), and the assertion at the word write
pointer's synchronizer fails::

   summary:   failed assertion ipe_egress_formal._witness_.check_flatten_u_fifo__u_write_pointer_sync__assert_ipe_sync_sv_51_1189 at ipe_sync.sv:51.9-51.73 step 11
   DONE (FAIL, rc=2)

Wait bound
----------

In release 2.0 the word bound was counted from the write: with
``out_ready`` high a word left within 12 ``oe_clk`` cycles, not counting
lead cycles. A word now waits first in the FIFO's storage, hidden until
the lead quotes before it have been read, and that part of the wait
depends on the ``clk`` edges that release it, which have no bound in
``oe_clk`` cycles at a free clock ratio. The bound is therefore given in
two parts.

The hold bound counts the ``clk`` cycles in which the marked word is
still hidden once every lead quote written before it has been loaded into
the output register. The write side sees the lead read pointer move after
the second ``clk`` edge, or after the third with a late capture, and the
shown pointer moves in the edge after that. The word lies at most 8
entries past the shown pointer, because the write side never counts more
than 8 words, so it is shown by the eleventh edge.

The word bound counts from the edge that shows the word, and its argument
is that of release 2.0 with the shown pointer in place of the write
pointer. At most 7 words are ahead of it, they can all have been shown in
the same ``oe_clk`` period, and they are loaded at edges 4 to 10, the
marked word at edge 11, and it is transferred at edge 12. The lead bound
is unchanged.

With ``out_ready`` high from the write of the lead quotes before it, a
word therefore leaves within 5 ``oe_clk`` cycles for those lead quotes to
be loaded, 11 ``clk`` cycles and 12 ``oe_clk`` cycles, not counting lead
cycles. All three bounds are tight: the cover task reaches a marked word
shown at the eleventh counted ``clk`` cycle, a marked word leaving at the
twelfth counted ``oe_clk`` cycle and a marked lead quote at the sixth.

Proof
-----

The proof is a k-induction of depth 6 steps (``smtbmc`` with Yices). The
harness adds strengthening invariants over the units' registers, which the
proof's script ties to probe wires after flattening. They state that the
read Gray registers match their pointers, that the shown pointer lies
between the read pointer and the stored pointer, that each synchronizer's
stages lie between the two pointers in order, that the scoreboard's counts
match the pointers and the output register, that the marks stand only at
the marked entries, and how much work is left for each bound. For the
hold they state that the shown pointer stands at or before the position
kept for every lead quote that the write side counts as unread, that
these positions lie in order within the stored words, and that a marked
lead quote ahead of the marked word that has not left is either in the
output register or in the lead FIFO with the word stored behind its
position and not shown. The shown pointer is probed in every task,
because the word bound counts from it.

The cover task adds a marked word, written while a lead quote before it
was still unread, that leaves.

Controls
--------

Each control is the FIFO of release 2.1 with its new hold removed by one
changed line: ``make formal-egress-control`` writes
``build/formal/control/ipe_async_fifo.v`` with ``& ~write_held`` deleted
from the shown pointer's enable, so that the shown pointer follows every
write at once, and checks that exactly one line changed. The target
passes only where the proof on that copy ends in FAIL with a
counterexample, and where a search of the stated properties alone
(without the invariants, 30 steps) ends in a counterexample at the order
assertion. The jitter build's control reads the same copy (below).

Release 2.0's controls deleted `` & ~lead_pending & (fifo_count < CAP)``
from the egress's ``queue_open``. The egress of release 2.1 has no
``~lead_pending`` there, so those controls would have tested nothing.

The counterexample of the order search, in steps of the global clock:

.. list-table::
   :header-rows: 1

   * - step
     - event
   * - 1
     - ``clk`` edge: the marked lead quote is written into the lead FIFO
   * - 3
     - ``clk`` edge: the marked word is written one cycle later and,
       without the hold, shown at once
   * - 4
     - ``oe_clk`` edge: the lead write pointer is captured late, the word
       write pointer is not
   * - 6
     - ``oe_clk`` edge: the word is visible and is loaded, the lead FIFO
       still looks empty
   * - 8, 10
     - the word is offered and transferred at step 10, in the edge in
       which the lead quote is loaded

Runs
----

The runs of release 2.1 were made on the working tree over commit
9e73bed, with the changes of this record, each task on one thread.

.. list-table::
   :header-rows: 1

   * - command
     - task, run folder
     - result
     - time
   * - ``make formal-egress``
     - ``proof``, ``build/formal/egress_proof``
     - pass, base case and induction at 6 steps
     - 162 and 206 s
   * -
     - ``cover``, ``build/formal/egress_cover``
     - pass, the five covers reached: lead bound at step 14, the word
       behind a lead quote and the word behind the marked lead quote at
       step 18, word bound at step 38, hold bound at step 39
     - 549 and 621 s
   * - ``make formal-egress-control``
     - ``control``, ``build/formal/egress_control``
     - fail, base case at step 3 (the invariant that the shown pointer
       stands at or before the position of each lead quote counted as
       unread)
     - 4 s
   * -
     - ``order``, ``build/formal/egress_order``
     - fail, at the order assertion in step 10
     - 5 s
   * - ``make formal-egress-jump``
     - ``jump``, ``build/formal/egress_jump``
     - fail, at the step assertion of the word write pointer's
       synchronizer in step 11
     - 5 s

``make formal-egress`` was run twice, the second time on the final
sources, with the machine loaded by other runs. In release
2.0 the proof took 5 to 7 s and the cover task 56 to 64 s. The hold's
invariants and the cover of the hold bound take the rest.

``formal-egress`` passes only where both tasks end in PASS, so an
undecided proof fails it. It was seen to fail where its proof reads the
copy without the hold (the ``control`` task). ``formal-egress-jump`` was
seen to fail where its copy was replaced by the unchanged FIFO: the search
then passes, and the target reports no counterexample at the step
assertion.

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
synthesis, coverage and mutants build the RTL's synchronizer. Each
instance of the model draws from a random stream of its own, started from
the simulator's seed and a hash of its instance name. With one stream for
all instances, as in the first build of the model, the word and lead
pointers always captured late together, and release 2.0's control passed
at all six seeds. The model reports its late captures at the end of a run;
a run counts only if every synchronizer reported some.

``make bench-jitter-control`` runs the same build on the copy of
``ipe_async_fifo.v`` without the hold (the file that
``formal-egress-control`` proves against), and passes only if every seed
ends in the bench's ``BENCH FAIL sync_jitter``; a build error or a
time-out counts as neither a pass nor a failure. Both targets, the proof
and both formal controls are steps of CI and own checks of the
derivative's sign-off.

.. list-table::
   :header-rows: 1

   * - sources
     - run
     - result
   * - working tree over 9e73bed
     - ``make bench-jitter THREADS=1``
     - pass at seeds 1 to 6; five synchronizers, at seed 1 the three on
       ``clk`` late at 3,788 to 3,888 of 7,736 edges and the two on
       ``oe_clk`` at 3,099 and 3,111 of 6,188; 317 updates, 453 words, 13
       overtakings, 0 dropped, 9,601 ns a run
   * - working tree over 9e73bed, copy without the hold
     - ``make bench-jitter-control THREADS=1``
     - fails at each of seeds 1 to 6 with 4 errors (``BENCH FAIL
       sync_jitter, 4 errors``)
   * - commit 1db2dda (release 2.0)
     - ``make bench-jitter``, ``make bench-jitter-control``
     - pass at seeds 1 to 6 (12 overtakings, 9,656 ns a run); the copy
       without ``~lead_pending`` fails at each with 4 errors

The copy's failing run reports, at seed 1, the same first error as
release 2.0's control::

   3780.067 ns: error: unexpected quote 16958805c00823d090000fc1 (target 105 bid 5800028 x 130 ask 4000000 x 252 tag 1), expected quote 168588060002f3d090000fc1 (target 104 bid 5800032 x 47 ask 4000000 x 252 tag 1) (update 49)
   BENCH FAIL sync_jitter, 4 errors

The jitter build runs in the project's simulator only; the sign-off
command's Verilator does not build it.

Not covered
-----------

The proof leaves out the resets (core, order-entry and peer, with the
write side's four-cycle reset delay), scan, the quote queue with its banks,
rows and credits, the position of an acknowledgement in the queue and its
report through ``ack_done_toggle``. It checks which entry is read through
the mark bits, not the other bits of each entry. It says nothing of the
write side's progress, so a word that waits in the queue or a lead quote in
the lead register has no bound here. The hold bound starts when the lead
quotes before the word have been loaded, so the whole wait of a word is
bounded only together with the lead bound, and in the cycles of both
clocks. The synchronizer model allows one late capture, not a longer
metastable settling, and the clock gates are the behavioural cell model
rather than the netlist. The step assertion reads the pointers at the
synchronizer inputs in the RTL; a netlist in which a pointer's flops see
the clock at different times is not checked. The word bound leaves out
passing lead quotes, since their number depends on the clock ratio. In
the testbench the jitter is random, so its finding is a probability per
run; the six seeds are fixed, so the runs repeat exactly.
