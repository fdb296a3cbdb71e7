Design review
=============

The plan was reviewed before design work began, and the revised plan was
reviewed again. Each review read only the requirements and the plan,
worked concrete cases through it cycle by cycle, recomputed its budgets,
and kept only faults that a failing case could show. Rows DR-1 to DR-12
come from the first review and rows R2-1 to R2-4 from the second. Bench
runs are named by their ``test`` argument, and flow runs are recorded in
runs/. The table names the run that covers each finding, and the run
records give the results.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Six hop-one paths of one update all improve in the same ranking
       cycle. The FIFO takes one write a cycle and neither the lanes nor
       ranking can stall, so five quotes are lost. Writing six at once
       would move the Gray pointer by more than one step.
     - high
     - A quote queue on ``clk`` with ``LANES`` write ports and one read
       port feeds the FIFO one word a cycle.
     - ``test=egress``
   * - DR-2
     - The ranking table was cleared when an update started, while late
       hop-two paths of the previous update were still being ranked. A
       target kept at bid 105 then took 101 as an improvement, and the
       next update compared against leftovers.
     - high
     - The frontier marks the first path of each ranking slot, and
       ranking takes the kept sides of that slot as empty. There is no
       bulk clear.
     - ``test=ranking``
   * - DR-3
     - At six lanes hop-two slots 8 to 11 were summed in the cycle in
       which the hop-one result of neighbour 0 was stored, so they used
       the previous update's result.
     - high
     - Hop-two slot s issues in issue cycle floor(s / ``LANES``) + 2.
     - ``test=ranking``
   * - DR-4
     - The spread S = A - 2B updated through B could not be priced,
       because only the leg carried a ratio.
     - high
     - An edge has a running ratio as well as a leg ratio.
     - ``test=algebra``
   * - DR-5
     - For T = A - 2B with A bid for 50 lots and B offered for 10, the
       implied quantity was 10 where only 5 can trade.
     - medium
     - Each term quantity is divided by its ratio, rounded down, before
       the minimum is taken.
     - ``test=algebra``
   * - DR-6
     - Empty candidate sides counted as improvements. With an empty bid
       and ask 110 kept, a candidate with an empty bid and ask 112 sent a
       quote again, and after the power-up clear every empty candidate
       made a quote, up to 72 an update.
     - medium
     - A candidate side improves only when it is not empty.
     - ``test=algebra``, ``test=ranking``
   * - DR-7
     - With updates 16 cycles apart, twelve late quotes of one update
       delayed the first quote of the next to about 21 cycles.
     - high
     - A book update was admitted only while at most two credits were in
       use. R2-1 replaced this with the lead quote and ``FIFO_CAP``.
     - ``test=heavy``, workload figure ``bench_one_hop_latency_cycles``
   * - DR-8
     - A path held its credit from issue to ranking, so full-rate issue
       held 24 of 32 credits at six lanes, and twelve quotes an update
       stretched the interval to 17 cycles.
     - high
     - The quote queue and its credits are 8 x ``LANES``.
     - workload figure ``bench_update_interval_cycles``, ``test=egress``
   * - DR-9
     - A 72-slot ranking table of 80 bits with six 72-to-1 read ports
       needs about 33,000 to 37,000 cells, not 12,000, which put six lanes
       at 70,000 to 77,000 placed instances.
     - medium
     - Ranking keeps prices only and compares in each slot, and a quote
       carries only the improved sides. Trial synthesis sets ``LANES``.
     - trial synthesis, cell count by unit
   * - DR-10
     - ``rst_n`` falling 300 ps after an edge left ``in_ready`` high at the
       next edge, so the book builder counted a transfer that the reset
       discarded. An edge write taken during an order-entry reset lost its
       acknowledgement.
     - high
     - ``in_ready`` is gated low by the asynchronously asserted reset.
       Edge writes are held at the ingress while the order-entry domain is
       in reset.
     - ``test=reset_core``, ``test=reset_oe``
   * - DR-11
     - An edge write straight after update N that changes the word of
       neighbour 7 was acknowledged by cycle 14, while quotes of N priced
       with the old edge left ranking in cycles 16 and 17.
     - medium
     - An edge write is taken only after the last candidate of N has been
       ranked, and its acknowledgement enters the same queue as the
       quotes.
     - ``test=config``
   * - DR-12
     - With the FIFO storage at the east edge, the farthest ``clk`` sink
       was 316 to 352 um from the west root, for an estimated 335 to 420 ps
       of insertion against the 350 ps cap.
     - medium
     - Every ``clk`` register and SRAM lies within about 250 um
       (Manhattan) of the root, with the queue and FIFO storage beside
       ranking. The tree uses LVT buffers and a double-width trunk on M6
       and M7.
     - clock tree step, insertion and skew report
   * - R2-1
     - When every instrument has eight edges, the last paths at six lanes
       are ranked in cycle 18, so under the two-credit rule the next
       update waits past cycle 16. The planned workload of four edges or
       fewer hid this.
     - high
     - Admission waits only for the price tables. The lead quote of each
       update enters the FIFO ahead of the queue, and queued quotes enter
       only while the FIFO holds fewer than ``FIFO_CAP`` words, which keeps
       the latency bound.
     - ``test=dense``
   * - R2-2
     - A reset that asserts asynchronously drives synchronous logic of a
       domain that keeps running. ``oe_rst_n`` falling just before a
       ``clk`` edge can lose an accepted edge write, and ``rst_n`` can
       upset ``oe_clk`` registers the same way.
     - high
     - Each reset enters the other domain through a reset synchronizer
       and two plain flops, so it asserts there synchronously. The minimum
       reset lengths include this delay.
     - ``test=reset_oe``, ``test=reset_core``, sign-off crossings check
   * - R2-3
     - Credits left out killed paths and acknowledgements. Three kills
       stalled admission for good, and 49 edge writes with ``out_ready``
       low could overflow the 48-entry queue.
     - high
     - Ranking returns the credit of every ranked path, killed ones
       included. An acknowledgement takes a credit while queued, and only
       one edge write is outstanding.
     - ``test=prune``, ``test=egress``, ``test=config``
   * - R2-4
     - An order-entry reset discarded acknowledgements of edge writes
       that the core had already done.
     - medium
     - The acknowledgement of the one outstanding edge write is kept in a
       core register until the order-entry side reports its transfer, and
       is sent again after an order-entry reset.
     - ``test=reset_oe``, ``test=reset_oe@200``, ``test=reset_oe@-200``
