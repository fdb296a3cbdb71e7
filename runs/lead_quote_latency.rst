Lead-quote latency under egress load
====================================

The bench run ``test=heavy+egress_load`` reports a worst lead-quote
latency of 23.35 ``clk`` cycles, against the 15 cycles of the one-hop
bound (the interface description, Latency), whose last condition (room in
the quote queue) does not hold under this load. The lead quote of each loaded update was followed through the
block in a trace of that run, from the ``clk`` edge that accepted the
update to the ``oe_clk`` edge that transferred the quote, and its latency
was split at five events in between: the hand-off to the frontier, the
first issue cycle, the write into the FIFO, the arrival of the write
pointer at the read side, and the load into the output register.

Breakdown
---------

``python3 tb/lead_latency.py`` builds the bench with Verilator and a
small trace wrapper in ``build/lead_latency``, runs
``+test=heavy+egress_load`` with ``+verbose``, and prints the parts of the
slowest lead quotes of the 60 loaded updates and of the first of them,
which found the egress idle. ``--seed N`` selects another ``oe_clk``
phase and ``--slowest N`` lists more updates. The generator stops with an
error when the total from the trace differs from the bench's own figure
for any of the 60 updates, when the trace lacks a signal, or when a lead
quote cannot be followed to its transfer. It was seen to stop on a trace
paired with the bench log of another seed, on a trace without the FIFO's
load signal, on a trace cut short and on a failing bench run.

From the bench log of the sign-off command, then from the generator at
the default seed:

::

   FIGURE egress_load_lead_latency_cycles 23.35
   lead quote after 23.12 cycles on average and at most 23.35, over 60 updates
   60 lead quotes, 23.12 cycles on average, at most 23.35

Parts are in ``clk`` cycles of 1.2412 ns. An ``oe_clk`` cycle is exactly
1.25 of them. Words ahead are the words in the FIFO, not yet loaded into
the output register, at the write of the lead quote.

.. list-table::
   :header-rows: 1

   * - part
     - update 50, idle egress
     - updates 52 to 109 (worst)
     - update 51
     - seed 3, updates 51 to 109
   * - acceptance to hand-off
     - 1.00
     - 6.00
     - 8.00
     - 7.00
   * - hand-off to first issue cycle
     - 1.00
     - 8.00
     - 6.00
     - 7.00
   * - first issue cycle to FIFO write
     - 4.00
     - 4.00
     - 4.00
     - 4.00
   * - FIFO write to write pointer synchronized
     - 1.60
     - 1.60
     - 1.85
     - 1.46
   * - synchronized to output register loaded
     - 1.25
     - 2.50
     - 1.25
     - 1.25
   * - output register to transfer
     - 1.25
     - 1.25
     - 1.25
     - 1.25
   * - total
     - 10.10
     - 23.35
     - 22.35
     - 21.96
   * - words ahead, word in the output register
     - 0, no
     - 2, no
     - 2, yes
     - 1, yes
   * - quotes queued in the core
     - 0
     - 25
     - 25
     - 26

Over ten ``oe_clk`` phases the worst lead quote of each run falls into
one of two cases. The waits for credits add up to 12 cycles in every
loaded update of every run.

.. list-table::
   :header-rows: 1

   * - seeds
     - worst lead quote
     - acceptance to hand-off, hand-off to issue
     - synchronized to loaded
   * - 1, 2, 5, 9
     - 23.28 to 23.35
     - 6.00, 8.00
     - 2.50
   * - 3, 4, 6, 7, 8, 10
     - 21.85 to 22.00
     - 7.00, 7.00
     - 1.25

Cause
-----

The ingress takes the next word in the cycle in which the frontier
reaches the last issue cycle of the update in hand, but under this load
that issue cycle waits for credits. At the worst phase it waited 5
cycles, and the hand-off of the accepted update followed only after it
had issued. The first issue cycle of the new update then waited 7 more
cycles for ``LANES`` free credits. The egress frees the 8 credits of
these two issue cycles in the 15 cycles from the second-last issue cycle
to the first issue cycle of the next update, so the sum of the waits
stayed at 12 cycles while the split moved with the phase.

The lanes and ranking took their 4 cycles, the lead register was never
used, the crossing took 1.35 to 1.85 cycles, and the output register held
the quote for one ``oe_clk`` cycle with ``out_ready`` high, all as with an
idle egress. At the worst phase two queued
words were in the FIFO ahead of the lead quote, and one of them was still
being read when the lead's write pointer arrived, which cost one
``oe_clk`` cycle. The 25 quotes of the update before that were still
queued did not delay the lead quote in the FIFO, but they held the
credits that both waits were for.

Proposed change
---------------

A later functional ECO can keep ``2 x LANES`` credits for the last issue
cycle of each update and the first issue cycle of the next. The egress
then registers a second allow, for these two cycles, at the present
limit of ``LANES`` free credits, and the frontier issues its other cycles
only while ``3 x LANES`` credits are free. After the second-last issue
cycle ``2 x LANES`` credits are free, so the last cycle issues at once,
the hand-off follows in the next cycle, and the first issue cycle of the
next update still finds ``LANES`` free credits. Every cycle still issues
only into free credits, so no quote can be dropped. The change adds a
comparator and a flop to the egress and a select to the frontier, and no
new path reaches the ingress or a port. Holding ``in_ready`` low until
the last issue cycle can issue, together with a reserve for the first
issue cycle alone, would remove the same waits, but it adds a path from
the credit count to the ingress.

With both waits gone the parts measured above give the estimates below.
The other parts can shift, because the lead quote then reaches the FIFO
at another ``oe_clk`` phase. At most ``FIFO_CAP`` words can be ahead of
it, so with ``out_ready`` high the lead quote takes at most
1 + 1 + 4 + 2.50 + 4 x 1.25 + 1.25 = 14.75 cycles. Here 2.50 cycles are
two ``oe_clk`` periods of crossing, and 4 x 1.25 cycles are the reads of
three words ahead and of the lead quote itself. The update interval should stay at 135
cycles, because the egress sets it and the other issue cycles can still
use 24 of the 32 credits. At six of the ten phases the worst lead quote
would then be that of the first loaded update, which finds the egress
idle and is not changed.

.. list-table::
   :header-rows: 1

   * - figure
     - now, measured
     - with the change, estimate
   * - worst lead quote, seed 1
     - 23.35 cycles
     - 11.35 cycles
   * - worst lead quote, ten phases
     - 21.85 to 23.35 cycles
     - 10.60 to 11.35 cycles
   * - bound with ``out_ready`` high
     - none
     - 14.75 cycles
   * - update interval
     - 135 cycles
     - 135 cycles

Runs and what was not checked
-----------------------------

The figures are from the working tree on 46d833b with the generator
added. The bench figure is from ``signoff run signoff/ipe.toml --only
design,bench --out build/signoff/lead_bench -j 2``, the parts at the
default seed from ``python3 tb/lead_latency.py``, and those of the ten
phases from ``python3 tb/lead_latency.py --seed N --slowest 60`` for N
from 1 to 10. The generator's totals matched the bench's figure for all
60 updates of each run.

The change is not in the RTL, and no run of the committed files covers
it, so its figures are estimates. Only ``test=heavy+egress_load`` was
traced, at the nominal clock periods and with ``out_ready`` held high.
Because 135 ``clk`` cycles are exactly 108 ``oe_clk`` cycles, every
loaded update after the first one or two repeats the case of the one
before, so the slowest 58 or 59 of a run are one case. The trace is from the generator's own build of
the bench, not from the sign-off command's. The simulation crosses a
pointer in exactly two ``oe_clk`` edges. A synchronizer that resolves one
edge late is not covered by the figures or by the bound. No netlist was
simulated.
