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

Review of the lead-quote ECO
----------------------------

The change to release 1.1 that brings the first quote of every update
within the one-hop bound under egress overload was reviewed twice. The
first review read the change proposed in the lead-quote record (a reserve
of 2 x ``LANES`` credits within the 8 x ``LANES``) against the RTL and
gave ECO1-1 to ECO1-3. The change was then redesigned, and a second
reviewer read the redesign with the requirements, the interface
description and the released RTL before the patch was written. That
reviewer built a copy of the redesign from its description and ran it in
Verilator with the bench and four directed cases, and gave ECO1-4 to
ECO1-10. The patch was written after both reviews, with the fixes below.
The runs named under "covered by" are those of the ECO's bench and
sign-off (``signoff/ipe_eco1.toml``) and the ECO record
(``runs/eco1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ECO1-1
     - Ordinary issue cycles limited to 5 x ``LANES`` used credits leave
       room for 4 queued quotes instead of 12 during issue. Updates of 72
       live paths and 11 quotes each, back to back, pause twice an update
       and take 23 cycles against 22.
     - high
     - Ordinary issue cycles keep the released limit of 7 x ``LANES``
       used credits. The reserve comes from new queue rows, one for the
       last issue cycle and one for each hop-one cycle, so a run that
       never waits in release 1.1 issues on the same cycles.
     - ``test=workload`` and ``test=dense``, whose intervals are printed
       before and after
   * - ECO1-2
     - Hop-one slots 4 to 7 issue in issue cycle 1 at four lanes, which
       the proposal left as an ordinary cycle, so the first quote of an
       update whose only improving one-hop paths lie there left after 24
       to 27 cycles under the egress load.
     - medium
     - Every issue cycle that holds hop-one slots is a reserve cycle.
     - ``test=egress_load`` and its ``oe_clk`` variants, figure
       ``egress_load_cycle_1_lead_latency_cycles``
   * - ECO1-3
     - The proposed allow select fed ``issuing``, and through it
       ``update_ready_soon`` and the ingress's ``accepting`` register.
     - medium
     - The select is folded into the allow flop (ECO1-6), so
       ``issuing`` and ``update_ready_soon`` keep the released logic.
     - slack of these endpoints before and after the ECO
   * - ECO1-4
     - Release 1.1: with the quote queue exactly full (32 entries at
       four lanes) the acknowledgement's queue position equals the read
       pointer, so the acknowledgement leaves ahead of all 32 queued
       quotes of earlier updates. The reviewer's case failed on 1.1.
     - medium
     - An acknowledgement is queued only with the engine idle, when at
       most 9 x ``LANES`` of the 11 x ``LANES`` entries can be in use, so
       the case cannot arise with the reserve rows. The invariant is
       stated in the specification.
     - ``test=ack_full``
   * - ECO1-5
     - The 1,105 new ``clk`` flops do not fit the 25 ``clk`` scan chains
       of 437 and 438 flops within 480 flops a chain, and the scan ports
       are frozen.
     - medium
     - The ECO's chains may reach the specification's limit of 500 flops,
       and the scan check of the ECO runs with that limit. The longer
       shift is stated in the integration notes.
     - ``make scan-shift`` on the ECO's netlist
   * - ECO1-6
     - A cycle decode and a select between the allow flops and
       ``issuing`` sit in the one-cycle credit loop and ahead of the SRAM
       read enables and the frontier's clock-gate enables.
     - medium
     - One allow flop, whose limit is chosen at its input by
       ``reserve_next`` from the frontier (the next cycle is the last
       issue cycle or a hop-one cycle).
     - slack at SS of the allow flop and of the frontier's endpoints
       before and after
   * - ECO1-7
     - At seven lanes 66 stored quotes are reachable, which wraps the
       6-bit ``queue_count``.
     - low
     - ``queue_count`` takes 7 bits whenever the queue has more than 63
       entries.
     - not run: the block is built at four lanes only
   * - ECO1-8
     - The per-bank row ``bank_row`` must wrap at 11 rows as well as the
       write, read and acknowledgement rows. A plain increment lost quotes
       at the first wrap in the reviewer's copy.
     - low
     - All four row pointers wrap at the row count.
     - ``test=egress_load``, whose queue wraps many times; mutants
   * - ECO1-9
     - The backlog bound, the Latency conditions and the bench's lead
       timing of issue cycle 0 only become wrong with the reserve.
     - low
     - The interface description and the bench are updated.
     - the bench's backlog check and lead figures
   * - ECO1-10
     - About 2,600 to 3,000 new cells and 1,104 new clock sinks in the
       egress make the ECO a regional placement, clock and routing job,
       not a metal-only change.
     - medium
     - The ECO stage places the new cells with every other cell locked,
       builds the new gated branches, routes incrementally and runs the
       timing rounds.
     - ``make eco`` and the ECO's sign-off

Six-lane derivative
-------------------

The plan of the six-lane derivative was reviewed against the requirements,
the released specification, interface description, run records and the
egress and frontier RTL, which gave L6-1 to L6-4. The egress change that
L6-1 calls for was then designed and read by a fresh reviewer with the
requirements, the interface description and the released RTL before its
RTL landed, which gave L6E-1 to L6E-5. A trial of the first design in a
scratch copy ran before that review ended and showed the deadlock of
L6E-1 in the dense run. The design that landed is the simpler one that
the review proposed (no tags, words written only with no lead quote
unread), and it was not reviewed again. The runs named under "covered by"
are those of the derivative's bench and sign-off (``signoff/ipe_l6.toml``) and its run
records.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L6-1
     - The released egress moves 8 words in 15 ``clk`` cycles whatever
       the lane count, so at 16 cycles an update of more than 8.5 quotes
       sets the interval, and the back-to-back run of 72 live paths takes
       about 18 cycles (16.36 measured at six lanes).
     - high
     - Words move at the link's rate through the word FIFO, and lead
       quotes cross in a lead FIFO served first, keeping the first-quote
       bound (specification, Six-lane derivative, Egress).
     - ``test=dense`` and the egress-load figures of the derivative's bench
   * - L6-2
     - Fencing each lane at its price table stretches the frontier's 720
       broadcast nets (hop-one store and issue word) across the core, and
       the regions and net weights of 1.x failed.
     - high
     - No region or guide is chosen before demand is counted against
       tracks at the deciding cuts.
     - the derivative's track count and the global routes of six
       placement draws (placement record of the derivative)
   * - L6-3
     - Pairing eight macros by position splits the adjacency pair (P2
       with A0, A1 with P3), and the track count of the adjacency channel
       no longer applies.
     - medium
     - The row is chosen by role, with five channels, and the row script
       and the floorplan check pair by role.
     - ``make check-floorplan`` on the derivative's placed layout
   * - L6-4
     - The outline estimate left out the reserve rows (about 1,070 um2),
       so the core is about 263 by 176 um and the farthest ``clk`` sink
       about 353 um from the root.
     - low
     - The outline is computed from the derivative's netlist at its
       freeze, and the clock and bump plans use it.
     - the floorplan's utilization at the freeze
   * - L6E-1
     - With order tags compared for equality, a lead quote loaded while
       a tagged word waits moves the lead read pointer past the word's
       tag, and the word never leaves (out_ready low, one update with a
       lead and one queued quote, a second with only a lead).
     - high
     - No tags. A word is written into the word FIFO only when no lead
       quote is unread, so every word follows every earlier lead.
     - ``test=dense``, ``test=egress_load`` and the derivative's directed
       egress cases
   * - L6E-2
     - Lead quotes can pass a waiting word any number of times, so no
       tag width with an at-or-past compare repairs L6E-1.
     - high
     - As L6E-1.
     - as L6E-1
   * - L6E-3
     - The interface description's Throughput, Quote load, Latency and
       Resets text describes the released egress.
     - medium
     - The interface description has a section for the derivative with
       its rates, queue, issue cycles and bound.
     - the derivative's egress-load rate and lead figures
   * - L6E-4
     - A tag bit from the storage would reach the read side's clock-gate
       enables and pointers, not only data.
     - low
     - Gone with the tags. The lead FIFO's pointers and storage are new
       crossing entries.
     - the sign-off crossing check of the derivative
   * - L6E-5
     - The bound of 11.0 and 12.0 cycles leaves out 200 ppm and the
       synchronizer's capture window, updates are 15 cycles apart at the
       shortest, and the new pointers take 16 flops.
     - low
     - The interface gives 11.1 and 12.1 cycles.
     - the derivative's egress-load lead figures at 0 and 200 ppm either
       way

The landed egress RTL (word FIFO, lead FIFO, the write side's wait on an
unread lead quote, the read side's priority and both resets) was then
read by another reviewer who had no part in it, with the requirements and
the interface description, which gave L6E-6 to L6E-9. The reviewer also
ran a unit bench of the landed egress and FIFO with the reset
synchronizers, a model of the frontier and ranking, and synchronizers of
2 or 3 cycles, which is not part of the project. It found no ordering
fault, loss, repetition, overflow or deadlock at ``oe_clk`` from 0.3 to
20 ns, and lead latencies within the interface's 11.1 and 12.1 cycles.
The proof of the egress (run record Six-lane derivative: egress proof
and synchronizer jitter) covers ordering, loss, repetition and the bounds
with ``out_ready`` high.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L6E-6
     - A word enters the word FIFO only while no lead quote is unread, so
       each lead quote shuts the feed for 5 to 6 ``clk`` cycles, and the
       feed refills the FIFO at only 0.2 words a cycle above the link's
       rate. With a lead quote in every update of a 16-cycle interval the
       FIFO never refills: 12 quotes an update are not sustained (the
       interval grows to 16.8 cycles and ``out_valid`` is low in about 10%
       of ``oe_clk`` cycles while words wait), and 11 are. The interface
       stated 0.8 words a ``clk`` cycle under any quote load.
     - high
     - Closed in release 2.1. Words written after an unread lead quote
       are stored in the word FIFO, and only they wait for it: the write
       pointer shown to the read side stops at the position kept for each
       unread lead quote (one for each of the two lead FIFO entries,
       since words still wait while a lead quote is held) and catches up
       one entry a cycle once it has been read (specification, Six-lane
       derivative, Egress). In release 2.0 the text gave 11 quotes an
       update and the change was not made.
     - ``test=lead_rate`` at 11 quotes and at 12
       (``+test=lead_rate +rate_quotes=12``), both runs of the bench: 15.00
       cycles an update, and at 12 quotes one word an ``oe_clk`` cycle
       (16.67 cycles in release 2.0); ``make formal-egress``
   * - L6E-7
     - The minimum reset lengths are counted in one clock's periods but
       derived at the nominal ratio. With ``oe_clk`` at 300 ps an
       ``oe_rst_n`` of 8 ``oe_clk`` periods released the read side before
       the core had reset the FIFO's write pointer, and quotes were sent
       twice. Nothing fails at the nominal clocks.
     - low
     - Text: the interface says that the lengths hold at the nominal
       periods and that at other ratios each reset should last 8 periods
       of the slower clock, and names the two ratios that were run.
     - ``make bench-ratio``: the reset tests with ``oe_clk`` at 300 ps and
       at 4.9648 ns pass with those lengths; ``make bench-ratio-bad``: at
       300 ps the lengths of the interface's table fail (acknowledgement
       sent twice), and at 4.9648 ns an ``rst_n`` of 2 ``clk`` periods
       fails. Run and passing, in CI and the derivative's own checks.
   * - L6E-8
     - The specification's parameter table of the derivative gave 15 issue
       cycles; floor(71 / 6) + 3 is 14, as the rest of the text says.
     - text
     - The table gives 14, and 15 cycles an update with the write cycle.
     - read in the specification
   * - L6E-9
     - The interface's table of quote load above the egress rate has a
       six-lane column with release 1.2's figures (135 cycles, 0.533 words
       a cycle), against the derivative's 90 cycles and 0.8.
     - text
     - The column is marked as the released egress at six lanes and points
       to the derivative's section.
     - read in the interface description

Release 2.1
-----------

The plan of release 2.1 (book selection at the frontier, the egress's
word feed past an unread lead quote, the timing models) was reviewed
against the requirements and release 2.0's documents, RTL and run
records, which gave R21-1 to R21-5. Rows R21-2 and R21-3 concern the
egress change, which closes L6E-6. Rows R21-6 to R21-8 were found in the
closing run of release 2.1 and in the map of its global route. The runs named under "covered by" are
make targets of the derivative, which CI and the derivative's own checks
run, or the run records named.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R21-2
     - The controls of the egress proof and of the jitter build delete
       `` & ~lead_pending & (fifo_count < CAP)`` from the egress's
       ``queue_open``, which no longer waits on ``lead_pending``. They
       would test a wait that is gone and leave the new hold without a
       control.
     - high
     - Each control is the release 2.1 FIFO with its hold removed by one
       changed line (``& ~write_held`` deleted from the shown pointer's
       enable). The proof's copy must fail at the order assertion, and the
       jitter build's copy at each of seeds 1 to 6.
     - ``make formal-egress-control``, ``make bench-jitter-control``
   * - R21-3
     - A shown pointer held at an unread lead quote's position and
       released at once jumps 5 or 6 entries, several Gray bits in one
       edge, the hazard of DR-1. The proof's synchronizer model takes a
       late capture as a value that the pointer held, which is sound only
       for one Gray step per source edge, and nothing checked that.
     - high
     - The shown pointer catches up one entry a ``clk`` cycle. The proof's
       synchronizer model asserts that its input changes in at most one
       bit per step, which holds at most one source edge, at every
       crossing pointer, and a copy that releases the held pointer at once
       fails that assertion.
     - ``make formal-egress`` (the assertion in every task),
       ``make formal-egress-jump``
   * - R21-1
     - Six 80-bit operand registers for the lanes' running books add 480
       ``clk`` flops, while 32 chains of at most 480 flops behind the
       frozen scan ports hold 15,360 and release 2.0 has about 15,000.
     - high
     - The lanes take their running books from two 80-bit words that the
       frontier forms from the lanes' registered slots, with no new
       register. The egress change adds 8 ``clk`` flops, so release 2.1
       adds 8 in all.
     - chain lengths and ``clk`` insertion at SS in the route closure
       record's attempts and in the closing run of release 2.1
   * - R21-4
     - The route cause (1,132 nets into 7,133 top-level cells) was counted
       on the frozen netlist, whose book multiplexers stood at the top
       level, and the 193 edges of release 2.0's six draws were never
       mapped.
     - medium
     - The six draws of release 2.0 were mapped first, and the nets from
       the hop-one store to the lanes were the largest class at every draw.
       The two-word form was chosen from that map.
     - run record Global route closure of the six-lane derivative,
       release 2.0's map
   * - R21-5
     - A table point written from flat timing at the comparison's own load
       of 10 fF makes the models' comparison pass by construction, while
       the 0.5 ps allowance is for interpolation.
     - medium
     - The comparison keeps 10 fF as a check of the table writer and runs
       at 5 and 20 fF, which are not table points, against the 0.5 ps
       allowance. A point at 10 fF alone failed there, and points 3 fF
       apart pass.
     - ``make views-model-check`` at SS and FF; run record Timing models
       of the six-lane derivative
   * - R21-6
     - The table writer set every output to its own load point of each
       step, and the lists of two outputs differ. ``out_data[89]`` runs
       through the net that drives ``scan_out[32]``, since the ``oe_clk``
       chain ends on its register, so its tables were written with
       ``scan_out[32]`` 1 to 4 fF heavier than the chip's constraints put
       on it, and its early arcs were up to 13.3 ps optimistic.
     - high
     - An output whose path runs through another output port's net is
       timed apart, with that port at the same external load as its own.
     - ``make views-model-check`` at SS and FF; run record Timing models
       of the six-lane derivative, An output behind another output's net
   * - R21-7
     - With the pins held at 2.0's places, the placer's own draw split the
       egress and FIFO across price table P3, and 28 of its 47 edges over
       capacity lie over P3's edges, where M6 is the only east-west layer.
     - medium
     - Not fixed in 2.1. The trunk rule on M7 only and a density of 0.60
       were judged at six draws and not kept, and the derivative routes
       over the edges with ``ROUTE_OVERFLOW=allow``.
     - run record Global route closure of the six-lane derivative, Map
       with the pins held; ``signoff/pending``
   * - R21-8
     - The egress's input ``lead_pending`` is no longer read, which the
       linter reports.
     - low
     - The input, the FIFO's output that fed it and the wire between them
       are removed. The FIFO keeps the signal inside, and the synthesized
       netlist is unchanged byte for byte.
     - ``make equiv`` with the derivative's variables, ``make
       formal-egress`` and its controls

Release 2.2
-----------

Rows R22-1 and R22-2 were found in the IR feed and in CI's steps of the
released levels after release 2.1, and R22-3 in the closing run of 2.2.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R22-1
     - The IR analysis fed each bump over a 16 um landing pad on M7, which
       cannot be drawn, since the two rails' M7 straps stand 0.096 um
       apart and no layer lies above M7. Fed at one point a bump, the
       derivative dropped 3.37% on ``VSS``, and ``ipe`` and ``ipe_eco1``
       about twice their figures with pads.
     - high
     - One feed point a bump at every level. The derivative's M6 straps
       are 0.416 um wide and its M7 straps stand in pairs at 5.4 um, which
       take its drop to 2.71%. Bump patterns on the 40 um rule did not
       meet 3% on both rails.
     - sign-off's IR check of every level; run record Static IR drop of
       the six-lane derivative
   * - R22-2
     - CI ran only the lock, design and bench checks on the derivative,
       with no coverage, mutants, floorplan and scan target check or
       equivalence of its placed netlist, although the derivative is the
       level handed over and its RTL and layout inputs changed after its
       freeze.
     - medium
     - CI runs on the derivative the steps that it runs on release 1.1,
       and the floorplan check also holds its pins to the pin table.
     - ``make ci``
   * - R22-3
     - The floorplan and its check count a strap's tracks with the minimum
       spacing of 0.032 um, and the target check with the spacing that
       the strap's width asks for, 0.072 um. The derivative's grid of
       release 2.2 read 24.0% and 23.4% at the floorplan and 25.5% and
       25.1% at the target check.
     - medium
     - Fixed in 2.3. The floorplan's power grid step, the floorplan check
       and the target check count with the spacing that the strap's width
       asks for, and the floorplan step stops over 25%. The derivative's
       straps stand at 4.59 um (M6) and 5.76 um (M7) and take 24.0% and
       23.4%.
     - ``make check-targets``, ``make l6-check-floorplan`` and the
       floorplan step, each seen failing on 2.2's grid

Release 2.3
-----------

Row R23-1 was found in the own checks of the derivative on the layout of
the grid of release 2.3.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R23-1
     - With the output tables written at loads 3 fF apart, the model of
       ``scan_out[11]`` read its early arc 0.54 ps optimistic at 5 fF
       (SS) against flat timing of the new layout, over the 0.5 ps
       allowed.
     - medium
     - The load points are a setting of each level, and the
       derivative's stand 2 fF apart up to 24 fF; the worst optimism is
       then 0.4 ps.
     - ``make views-model-check`` at SS and FF
