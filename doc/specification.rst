Implied price enumerator: specification
=======================================

The implied price enumerator ``ipe`` keeps the top of book of up to 256
futures instruments (outrights and calendar spreads). On each book update
it prices every implied order that the updated instrument reaches through
one or two spread legs, keeps the best candidate of each reached target
for that update, and sends every improvement to order entry. Book updates
and configuration arrive on one 96-bit valid/ready link from the book
builder on the west side. Implied quotes and configuration acknowledgements
leave on one 96-bit valid/ready link to order entry on the east side, in
the order-entry clock domain.

The block is one flat level on ASAP7 with the metal stack cut at M7. It
runs at 805.664 MHz (``clk``), with the order-entry side at 644.531 MHz
(``oe_clk``), and holds ``LANES`` + 2 SRAM macros of 256 words by 128
bits. Ports, formats and handshakes are given in the interface
description. This document gives the function, the pipeline, the units
and their boundaries, the clocking and resets, and the derived sizes.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES``
     - 4 (4, 6, 7 or 8 allowed)
     - paths priced per cycle, one price table copy each
   * - ``SCAN_CHAINS``
     - 26
     - scan chain ports, at most 480 flops a chain in release 1.1 and 500
       in release 1.2
   * - instruments
     - 256
     - table depth
   * - path slots
     - 72
     - 8 hop-one and 64 hop-two paths an update
   * - ranking slots
     - 72
     - distinct targets of one update
   * - quote queue
     - (8 + R) x ``LANES`` entries, R = ceil(8 / ``LANES``) + 1
     - core-side egress buffer; 8 x ``LANES`` credits for ordinary issue
       cycles and R x ``LANES`` more for the reserve cycles (11 x
       ``LANES`` entries at four lanes)
   * - asynchronous FIFO
     - 8 entries
     - the only data crossing
   * - ``FIFO_CAP``
     - 3
     - FIFO occupancy up to which queued quotes are moved in

``LANES`` is 5 in no configuration, because a neighbour group of eight
paths could then span three issue cycles. The trial synthesis set
``LANES`` to 4: the full design synthesizes to 43,562 cells at four lanes
and 64,415 at six, which places at about 52,700 and 77,900 instances
before the clock tree, so four lanes come nearest the planned 50,000. The
required update interval is then ceil(72 / 4) + 4 = 22 cycles. The
four-lane netlist has 11,060 flops, of which 115 are on ``oe_clk`` and 8
are the asynchronous-clear pairs of the reset synchronizers, so 25 core
chains of about 440 flops and one order-entry chain make
``SCAN_CHAINS`` 26, with room for about 40 more flops a chain.

RTL freeze
----------

The RTL is frozen as of commit 78ec708, the last change to ``rtl/``, with
the outline given under Floorplan: a die of 224.964 by 151.470 um
(34,075.3 um2). The first whole sign-off called for no change of the RTL.
From the freeze on, an RTL change needs a reason from a report, a review
or a failing test, and the reason is recorded with the change. One change
followed, in commit 6d1a80d: the lane count moved into ``rtl/ipe_lanes.vh``,
which the bench includes too, so that the bench cannot run another count
than the design. The synthesized netlist stayed byte for byte the same.

Prices, quantities and edges
----------------------------

Prices are 24-bit two's complement ticks and quantities 16-bit unsigned.
A side whose quantity is zero is empty, and its price is then of no
meaning. Each instrument X has eight edge slots. An edge at X says that
target T is implied from a running value R and a leg L:

* implied bid of T = rr x (R bid, or minus R ask if the running sign is
  negative) + lr x (L bid, or minus L ask if the leg sign is negative)
* implied ask of T = rr x (R ask, or minus R bid if the running sign is
  negative) + lr x (L ask, or minus L bid if the leg sign is negative)

Here rr and lr are the running and leg ratios, 1 to 4. The quantity of
each term is the quantity of the side that the term uses, divided by the
term's ratio and rounded down. The implied quantity of a side is the
smaller of its two term quantities. A side is empty when a side that it
uses is empty, when a term quantity is zero after the division, or when
the sum lies outside the 24-bit range (-8,388,608 to 8,388,607). The sum
is formed on 27 bits, so no intermediate value wraps.

For a hop-one path R is the update itself. For a hop-two path R is the
hop-one result at the intermediate target, with its quantities, as the
lane computed it. An empty hop-one side makes the hop-two sides that use
it empty.

As an example, the spread S = A - 2B, updated through B, is an edge at B
with target S, leg A, running sign negative, running ratio 2, leg sign
positive and leg ratio 1. With A bid 200 for 50 lots and B offered at 48
for 10 lots, the implied S bid is 200 - 2 x 48 = 104 for min(50, 10 / 2)
= 5 lots.

Paths, schedule and pruning
---------------------------

An update of instrument U reads U's eight edges. Path slots 0 to 7 are
the hop-one paths, one for each edge of U. Neighbour k is the target of
U's edge k. Path slots 8 + 8k to 15 + 8k are the hop-two paths through
neighbour k, one for each edge of neighbour k, with the hop-one result of
slot k as their running value.

Slot s is priced by lane s mod ``LANES``. A hop-one slot s is issued in
issue cycle floor(s / ``LANES``) and a hop-two slot in issue cycle
floor(s / ``LANES``) + 2. The offset of two cycles puts every hop-one
result into the hop-one store before a hop-two path reads it. An update
therefore spans floor(71 / ``LANES``) + 3 issue cycles: 14 at six lanes,
20 at four. The slot positions are fixed, so invalid, pruned and killed
paths keep their places and every neighbour group spans at most two
consecutive issue cycles.

A path takes part (is live) when its edge is valid and it is not pruned.
A path is pruned when its target is U, when its leg is U, or, for a
hop-two path, when its target is its own intermediate target. All eight
paths of neighbour k are dead when hop-one path k is invalid, pruned or
killed as a duplicate.

Duplicate check
---------------

Two live paths of one update are duplicates when they lie in the same
group (the hop-one group, or the group of one neighbour) and their edges
are equal in target, leg, both signs and both ratios. Of two duplicates
the one with the higher path slot is killed. The check compares each
issued path with the live paths of the same issue cycle and of the
previous issue cycle of the same update, which covers every group. The
kill reaches the lane in the cycle after issue, before the lane result is
registered, so no duplicate reaches ranking. A killed hop-one path also
kills its neighbour's group.

Ranking
-------

The frontier gives every distinct target of an update a ranking slot,
which is the path slot (0 to 71) of the target's first live path, and
marks that path as the first of its ranking slot. Slot numbers rise in
first-issue order but need not be dense, which saves the logic that would
pack them. Ranking keeps, for each ranking
slot, a bid price and an ask price, each with a flag that marks it empty.

The live candidates of one issue cycle that share a ranking slot are
merged first into the one of the lowest lane: the merged bid is the
highest non-empty bid (the lowest lane wins a tie, with its quantity),
and the merged ask the lowest non-empty ask. The merged candidate is
first when any of its parts is.

A candidate side improves its slot when it is not empty and the kept side
is empty or has a worse price (a lower bid, a higher ask). Equal prices
are not improvements. On the first candidate of a slot the kept sides are
taken as empty. An improved side replaces the kept side. Each candidate
that improves at least one side makes one quote, which carries the target,
the improved sides with their prices and quantities, and the update tag.
A side that did not improve has price 0 and quantity 0 in the quote.
Quotes of one issue cycle are in lane order, and issue cycles are ranked
in issue order.

Egress, lead quotes and credits
-------------------------------

Ranking writes up to ``LANES`` quotes a cycle into the quote queue, which
moves one entry a cycle into the asynchronous FIFO. The first quote of
each update is its lead quote. The lead quote is written into the FIFO
straight from ranking, ahead of the queue, whenever the FIFO is not full;
otherwise it waits in the lead register. A quote is a lead only while the
lead register is empty, else it takes the queue like any other. Queued
quotes are moved into the FIFO only while the FIFO, as counted on the
write side, holds fewer than ``FIFO_CAP`` entries. The lead quote of an
update therefore waits behind at most ``FIFO_CAP`` quotes in the FIFO and
one in the output register, whatever is queued in the core.

A lead quote can thus leave ahead of quotes and acknowledgements of
earlier updates that are still queued. Quotes carry their update tag, so
order entry can tell them apart. No other reordering happens: within one
update quotes leave in ranking order, and an acknowledgement leaves after
every quote that was priced with the old edge.

The quote queue holds (8 + R) x ``LANES`` entries, where R =
ceil(8 / ``LANES``) + 1 is the number of reserve cycles: the last issue
cycle of an update and every issue cycle that holds hop-one slots (cycles
0 and 1 at four lanes, so R = 3 and the queue holds 44 entries). A live
path takes a credit at issue. Ranking returns
the credit of every path that it ranks, killed and merged ones included,
and the quote that a path makes takes a credit until it leaves the queue
or the lead register. An acknowledgement takes no queue entry. The egress
notes the queue position behind the last quote queued before it and sends
the acknowledgement from its own register when the queue reaches that
position, so quotes of later updates can never pass it, whatever the
credits. An ordinary issue cycle issues only while at most 7 x ``LANES``
credits are used, so at most 8 x ``LANES`` are used after it. A reserve
cycle issues while at most (7 + R) x ``LANES`` are used. Between two
ordinary issue cycles at most R reserve cycles issue (the last cycle of
one update and the hop-one cycles of the next), so the used credits never
exceed the (8 + R) x ``LANES`` entries, and after the hand-off the
reserve cycles never wait. Otherwise the frontier pauses the whole issue
schedule of the update. No quote is ever dropped for lack of room, and no
lane stalls.

The egress registers one allow a cycle, for the cycle that follows. The
frontier tells it with ``reserve_next`` whether that cycle is a reserve
cycle, and the egress compares the used credits with the matching limit.
The frontier's ``issuing`` is the allow and its own activity, as in
release 1.1, so the select lies ahead of the allow flop and not on the
SRAM read enables, the frontier's clock-gate enables or the ingress.

An acknowledgement is queued only while the engine is idle, when at most
(8 + 1) x ``LANES`` entries can be used, fewer than the queue holds. Its
queue position therefore never equals the read position of a full queue.
Release 1.1, whose queue had no reserve rows, sent the acknowledgement
ahead of the queued quotes when it was queued with exactly 8 x ``LANES``
quotes waiting.

Admission and configuration
---------------------------

The ingress holds one word in its register and presents the words in link
order. It takes a word from the link only when a book update taken then
could be handed to the frontier in the next cycle, that is, in the last
issue cycle of the update before it, or once the frontier has been idle
for a cycle, so that an update never waits inside the block behind another
one and the one-hop latency counts from a hand-off in the next cycle. A
book update is handed to the frontier when the price tables are free for
its write cycle, that is, in the cycle after the last issue cycle of the
update before it at the earliest, and when no edge write is in progress.
An update thus occupies the tables for one write cycle and floor(71 /
``LANES``) + 3 issue cycles, 15 cycles at six lanes against the required
interval of ceil(72 / ``LANES``) + 4 = 16, and 21 at four lanes against
22. Admission does not wait for credits or for the egress.

An edge write is taken when the previous update's last candidate has been
ranked, when the acknowledgement of the previous edge write has left the
block, and when the order-entry domain is not in reset. The configuration
unit reads the adjacency word that holds the edge slot, replaces the
32-bit edge, writes the word back and passes the acknowledgement to the
egress. Only one edge write is outstanding at a time. Its acknowledgement
is kept in a core register until the order-entry side reports, across the
crossing, that it has been transferred. If the order-entry reset reaches
the core before that report, the acknowledgement is sent again after the
reset, so order entry can see an acknowledgement twice and tells a repeat
by its config tag.

Words of any kind other than 1 and 2 are taken from the link and
dropped.

Pipeline
--------

Cycle 0 is the edge at which the link transfer of a book update happens.
With an idle engine the update moves as follows.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - work
   * - 0
     - ingress
     - ``in_data`` registered
   * - 1
     - ingress, frontier
     - hand-off: book write to every lane table, adjacency read of U
   * - 2
     - frontier
     - issue cycle 0: edges, pruning, ranking slots, leg reads; paths
       registered
   * - 3
     - lanes, duplicate check
     - leg data, implied sums and minima; kill; lane results registered
   * - 4
     - ranking, frontier
     - merge of candidates with one ranking slot; hop-one store written
   * - 5
     - ranking
     - slot compare and update; quotes registered
   * - 6
     - egress
     - queue write, or lead quote written into the FIFO
   * - 7 to 12
     - asynchronous FIFO
     - two ``oe_clk`` synchronizer stages, read into the output
       register, transfer

The adjacency words of neighbour k are read in the issue cycle before its
group starts, and held for the two issue cycles that the group spans. The
adjacency tables take one read a cycle, so no two groups start in one
issue cycle for any allowed ``LANES``.

Clocks, resets and crossings
----------------------------

``clk`` clocks every register but the FIFO's read side, the output
register and their synchronizers, which run on ``oe_clk``. The two clocks
are asynchronous. The FIFO is the only data crossing: its storage is
written on ``clk`` and read under a synchronized pointer, and its Gray
pointers cross through two-stage synchronizers. A toggle from the
order-entry side that reports a transferred acknowledgement crosses the
same way.

Each reset is active low and asserts asynchronously. In its own domain a
reset synchronizer asserts at once and releases after two clock edges,
and its output is the synchronous reset of every register of the domain.
The same output gates ``in_ready`` (core) and ``out_valid``
(order-entry) low at once, so that no port accepts or offers a transfer
while the logic behind it is in reset. Each reset also reaches the other
domain, through a reset synchronizer followed by two plain flops, so that
it asserts there synchronously to the running clock and never upsets
registers in their setup window.

.. list-table::
   :header-rows: 1

   * - event
     - core domain
     - order-entry domain
   * - ``rst_n`` asserted
     - ``in_ready`` low at once; every register reset; the quote queue,
       the lead register and the acknowledgement register emptied; after
       release every table is cleared (256 cycles) with ``in_ready`` low
     - within two ``oe_clk`` edges the FIFO read side is emptied; a quote
       already in the output register is still offered until taken
   * - ``oe_rst_n`` asserted
     - within two ``clk`` edges the queue, the lead register and the FIFO
       write side are emptied; book updates are still accepted and their
       quotes dropped; edge writes are held at the ingress; a pending
       acknowledgement is kept and queued again after release
     - ``out_valid`` low at once; every register reset

The FIFO write pointer is reset by the core reset only once that reset has
been asserted for four ``clk`` cycles, after the read side has stopped
reading, so that the read side never samples a pointer in mid-jump. It
releases with the core reset. The read side also forgets, on the core
reset, that its output register holds an acknowledgement, so that a stale
acknowledgement taken after a core reset reports nothing. The minimum reset lengths cover the
synchronizers, this delay and the pointer synchronizers of the other
side.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - derived from
   * - ``rst_n``
     - 8 ``clk`` periods (9.93 ns)
     - two ``oe_clk`` edges to reach the read side, four ``clk`` cycles to
       the write pointer reset, two ``oe_clk`` edges for the pointer to
       settle there
   * - ``oe_rst_n``
     - 8 ``oe_clk`` periods (12.41 ns)
     - four ``clk`` edges to reach the write side, two ``oe_clk`` edges for
       the reset write pointer to settle at the read side

At power-up both resets are asserted together.

Scan and clock gating
---------------------

Every register bank of four bits or more with an enable is clocked
through ``ipe_clock_gate``, an ICG cell whose test enable is ``scan_en``.
A gated bank with a synchronous reset opens its gate during reset. Control
registers have synchronous resets, while data registers that a valid bit
qualifies have none. Registers use synchronous
resets from the synchronizer outputs, so every flop but the eight of the
async-clear pairs of the four reset synchronizers can be a scan flop. In
``test_mode`` the reset synchronizers pass their reset input straight
through. Chains hold one clock domain each, at most 480 flops (500 after the
ECO, whose 24 longest chains hold 482), and none
ends on a synchronizer's first stage. The RTL has the ports
``scan_in`` and ``scan_out``, with ``scan_out`` tied low until the chains
are stitched by location after the first global placement. Once the clock
tree is built, each chain keeps its flops and its two ends and takes the
others grouped by leaf clock net, so that most scan links join flops of
one leaf and need no hold buffer.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - ingress
     - ``ipe_ingress``
     - ingress register, decode, admission, book write to every price
       table, power-up table clear
   * - configuration
     - ``ipe_config``
     - edge write as read-modify-write of one adjacency word,
       acknowledgement
   * - frontier
     - ``ipe_frontier``
     - adjacency reads, pruning, ranking slot assignment, issue schedule,
       hop-one store
   * - duplicate check
     - ``ipe_dedup``
     - kill of duplicate paths
   * - lane
     - ``ipe_lane``
     - price table, leg read, running value select, implied sums and
       minima
   * - ranking
     - ``ipe_ranking``
     - merge, per-slot compare, quotes
   * - egress
     - ``ipe_egress``
     - quote queue, lead register, acknowledgement register, credits,
       FIFO feed
   * - FIFO
     - ``ipe_async_fifo``
     - storage, Gray pointers, synchronizers, output register
   * - wrappers
     - ``ipe_sram_256x128``, ``ipe_clock_gate``, ``ipe_sync``,
       ``ipe_reset_sync``
     - macro, ICG cell, synchronizers

Unit boundaries
~~~~~~~~~~~~~~~

All signals below are on ``clk`` unless stated. Per-lane buses are packed
with lane 0 in the least significant bits. A book is 80 bits: bid price,
bid quantity, ask price and ask quantity, most significant first, the
upper 80 bits of a price table word. An edge is carried as its 22 field
bits (target, leg, running sign, leg sign, running ratio minus one, leg
ratio minus one, in edge word order).

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - timing
   * - top
     - every unit
     - ``reset`` (core, synchronous, active high), ``peer_reset`` (the
       order-entry domain in reset, seen in the core), ``scan_en``
     - ``reset`` asserts asynchronously, ``peer_reset`` synchronously
   * - configuration
     - frontier, ingress
     - ``config_busy``
     - from the hand-off of an edge write until its write-back
   * - ingress
     - frontier
     - ``update_valid``, ``update_ready``, ``update_instrument`` [7:0],
       ``update_book`` [79:0], ``update_tag`` [3:0]
     - hand-off in a cycle with both valid and ready
   * - ingress
     - lanes
     - ``book_write_enable``, ``book_write_address`` [7:0],
       ``book_write_data`` [127:0]
     - in the hand-off cycle, and for every address during the clear
   * - ingress
     - top
     - ``clear_active``, ``clear_address`` [7:0]
     - adjacency clear, the same cycles
   * - ingress
     - configuration
     - ``config_valid``, ``config_ready``, ``config_word`` [95:0]
     - hand-off in a cycle with both valid and ready
   * - configuration
     - adjacency tables
     - ``config_active``, ``config_enable`` [1:0],
       ``config_write_enable``, ``config_address`` [7:0],
       ``config_write_data`` [127:0]; data back ``adjacency_data``
       [255:0]
     - owns the tables while ``config_active``
   * - configuration
     - egress
     - ``ack_valid``, ``ack_word`` [95:0]
     - one cycle, after the write-back
   * - egress
     - configuration
     - ``ack_outstanding``
     - from ``ack_valid`` until the transfer is reported
   * - frontier
     - adjacency tables
     - ``adjacency_read``, ``adjacency_address`` [7:0]; data back
       ``adjacency_data`` [255:0] (table 1 above table 0)
     - data in the next cycle
   * - frontier
     - lanes
     - ``leg_read`` [L], ``leg_address`` [8L]
     - in the issue cycle, to the table inputs
   * - frontier
     - lanes, duplicate check
     - ``path_live`` [L], ``path_group`` [4L] (0 hop-one, 1 + k
       neighbour k), ``path_slot`` [7L], ``path_edge`` [22L],
       ``path_rank_slot`` [7L], ``path_first`` [L], ``issue_valid``,
       ``issue_first``, ``issue_last``, ``issue_tag`` [3:0],
       ``issue_book`` [79:0] (the update's book)
     - registered at the end of the issue cycle
   * - frontier
     - lanes
     - ``hop_one_store`` [640] (entry k at bits 80k)
     - entry k valid from the cycle after hop-one slot k's result
   * - duplicate check
     - lanes, frontier
     - ``kill`` [L]
     - in the cycle after issue, before the lane result register
   * - lanes
     - ranking, frontier
     - ``cand_taken`` [L] (live at issue), ``cand_valid`` [L] (live and
       not killed), ``cand_rank_slot`` [7L], ``cand_first`` [L],
       ``cand_target`` [8L], ``cand_book`` [80L]
     - registered, two cycles after issue
   * - frontier
     - ranking
     - ``result_valid``, ``result_first``, ``result_last``,
       ``result_tag`` [3:0]
     - aligned with the lane results
   * - ranking
     - egress
     - ``quote_valid`` [L], ``quote_lead`` [L], ``quote_data`` [96L],
       ``ranked_count`` [3:0]
     - registered; ``ranked_count`` is the number of taken paths ranked
   * - ranking, frontier
     - configuration
     - ``engine_idle``
     - no update is between hand-off and the ranking compare
   * - frontier
     - egress
     - ``issue_count`` [3:0]
     - live paths issued this cycle
   * - frontier
     - egress
     - ``reserve_next``
     - the next cycle is a reserve cycle (the last issue cycle, or one
       with hop-one slots)
   * - egress
     - frontier
     - ``issue_allow``
     - the next cycle may issue: at least ``LANES`` credits free within
       its limit
   * - egress
     - FIFO
     - ``fifo_write``, ``fifo_write_data`` [95:0]; back
       ``fifo_count`` [3:0] (write side) and ``ack_done_toggle``
       (synchronized)
     - one write a cycle

Floorplan and physical plan
---------------------------

The outline is a rectangle 1.5 times as wide as high, sized so that the
synthesized standard-cell area with scan flops, plus the macro area, is
50% of the core. The four-lane netlist has 7,807.8 um2 of cells with its
flops counted as scan flops and 8,426.9 um2 of macros (six of 16.72 by
84.0 um), 16,234.7 um2 in all, so the core is 4,086 sites by 545 rows,
220.644 by 147.150 um (32,467.8 um2, 50.00%, aspect 1.499). With a margin
of 2.16 um the die is 224.964 by 151.470 um, 34,075.3 um2. The outline was
frozen with the RTL.

The macros stand in one row along the south edge, flush with the core's
edge so that no short row beside them lacks taps, in the order P0 P1 A0 A1
P2 P3 (Pk is lane k's price table, A0 and A1 the adjacency tables). They
are placed R0 or MY so that each pair's pin edges face a shared channel of
12 um. Each channel and its mouth are under soft placement blockages, which
keep logic out of the pin access of both edges, and so are the outer top
corners of the adjacency pair, where wires from the gaps beside the pair
turn toward the logic above it.

The keep-outs were checked against track supply and net demand, counted
on the global routes of the committed flow at the default placement draw
and at draws 2 and 3 (working tree of commit 46d833b, ``make
BUILD=DIR THREADS=4 PLACE_SEED=N route``). Over the macros only M6 runs
east to west. The route's reserve of 25% is taken from each 0.57 um gcell
and rounded down, so it leaves 6 of the 9 M6 tracks there, and the
pair's top 24 um, which has no straps, offers 230 to 252 tracks at a cut.
A 12 um band under the straps offers about 100. Every macro's address and
upper write-data pins lie in that top band. The price tables' write bus
has 80 live bits (the lower 48 are tied low at each table), each one net
to all four tables, and every one of them must cross the pair. With the
addresses of lanes whose multiplexers sit on the far side and the
enables, about 100 nets cross the top band by the netlist alone, and
the lanes', ranking's, frontier's and clock nets bring the count at the
pair's west edge to between 180 and 203.

.. list-table::
   :header-rows: 1

   * - place
     - layers
     - tracks after straps and reserve
     - wires (three draws)
     - use
   * - pair's top 24 um, cut at its west edge
     - M6
     - 230 to 252
     - 180 to 203
     - 77 to 86%
   * - pair's bottom 12 um, cut at its west edge
     - M6
     - 97 to 99
     - 72 to 93
     - 73 to 94%
   * - pair's middle, 14 to 50 um, cut over each table
     - M6
     - 310 to 314
     - 55 to 192
     - 18 to 62%
   * - adjacency channel at the macro top
     - M3, M5, M7
     - 462 to 464
     - 50 to 65
     - 11 to 14%
   * - top of the adjacency mouth
     - M3, M5, M7
     - 914 to 922
     - 127 to 191
     - 14 to 21%
   * - adjacency mouth, cut at the channel's middle
     - M2, M4, M6
     - 368 to 380
     - 120 to 155
     - 32 to 41%
   * - west and east corners
     - M2, M4, M6
     - 855 to 951
     - 193 to 265
     - 22 to 29%

The channel carries at most 65 wires up past the macro top against 464
vertical tracks, so its 12 um are set by the pin access of both facing
edges and the buffers that repair puts there, not by the escape. The
mouth turns at most 191 wires onto about 37 horizontal tracks for each um
of its depth, which 10 um keeps at about half. The corners stay under a
third. The tightest places of the floorplan are the pair's M6 bands at
its west edge, the top one crossed by the write bus and the logic, the
bottom one by the read data of the low words, which leaves the channel
sideways toward the logic in the gaps. The pair stays in the middle of
the row because the frontier, which feeds all four lanes, is then
nearest to each of them. With the pair at either end, or off the middle,
more placement draws ended over capacity, and setup on the global routes lost
up to 40 ps (Global route margin, Trials).
The frontier and ranking sit above the adjacency pair, the ingress at the
west edge and the FIFO's read side and output register at the east edge.
Input pins and ``clk`` (at the middle) are on the west edge, the order-entry
pins and ``oe_clk`` on the east edge.

Routing uses M2 to M7. The power grid has M1 and M2 rails, M5 straps of
0.12 um at a pitch of 2.16 um over the core and the macros (reaching the
macros' M4 supply pins), M6 straps of 0.288 um at 4.32 um and M7 straps of
0.544 um at 10.8 um, with the block's supply pins on M7. The M6 straps
leave out the top 24 um of the adjacency pair, where the address and upper
write-data pins of every macro lie and the price tables' write bus and the
frontier's wires cross the pair. The pair keeps its M6 feed below that band. The straps take
17.7% of the M6 tracks and 11.9% of the M7 tracks, against a limit of 25%.
The power bumps stand every 40 um for each rail, the VSS array in the VDD
array's columns and half a pitch off it in y. Each bump lands on an M7 strap
of its own net, and the point of that strap nearest to the bump's centre is
its feed point in the IR-drop analysis, with 5 mW taken for each SRAM. No
landing pad wider than a strap can be drawn, because the two rails' M7
straps stand 0.096 um apart and no layer lies above M7. The M6 pitch was
halved from 8.64 um after the first analysis read 4.4% of drop on VSS at
the westmost price table, which then lay 27 um from its nearest VSS bump.

The ``clk`` tree is built from LVT buffers, with its root at the middle of
the west edge and its trunk nets on M6 and M7 at double spacing. The
macros' clock pins hang on the register tree, each through a buffer beside
the nearest leaf buffer, so they are clocked at the registers' depth. The
insertion delay is bounded by 350 ps and the skew by 80 ps at every
register and macro clock pin.

Six-lane derivative
-------------------

The derivative ``ipe_l6`` is the planned configuration of six lanes and
eight SRAMs, built as a new implementation from release 1.2's function
on its own outline. It sustains one update every ceil(72 / 6) + 4 = 16
cycles. Its sources are release 1.2's RTL and bench with the derivative's
own patches (``l6/rtl.patch`` and ``l6/tb.patch``), which make applies to
a copy under ``build/l6/src``. Releases 1.1 and 1.2 are built from their
own sources as before.

Parameters
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES``
     - 6
     - paths priced per cycle, six price tables
   * - ``SCAN_CHAINS``
     - 33
     - 32 core chains and one order-entry chain, at most 480 flops a chain
   * - quote queue
     - (8 + 3) x 6 = 66 entries
     - 48 credits for ordinary issue cycles, issue limit 42, reserve limit 60
   * - issue cycles
     - 14
     - floor(71 / 6) + 3; hop-one slots 0 to 5 in issue cycle 0 and slots 6
       and 7 in cycle 1; with the write cycle an update takes 15 cycles
   * - word FIFO
     - 8 entries, ``FIFO_CAP`` 8
     - queued quotes and acknowledgements
   * - lead FIFO
     - 2 entries
     - lead quotes, served first on the ``oe_clk`` side, each entry with
       the word FIFO's write pointer at its write

The derivative's netlist had 15,089 flops at the RTL freeze, of which 123
are on ``oe_clk`` and 8 are the asynchronous-clear pairs of the reset
synchronizers. Release 2.1 puts 15,131 flops on the chains, longest 469. The 14,958 core scan flops make 32 chains of at most 468,
so a later ECO can add about 12 flops a chain within the 480 planned for
the derivative and 370 more within the 500 of the specification.

Egress
~~~~~~

The released egress moves a queued word into the FIFO only while the
write side counts fewer than ``FIFO_CAP`` (3) words, so that a later lead
quote finds at most three words ahead of it. The round trip of the FIFO
pointers through both synchronizers then limits the egress to 8 words in
15 ``clk`` cycles, two thirds of the order-entry link. At six lanes the
back-to-back run of 72 live paths makes about 9 quotes an update, and it
took 16.36 cycles an update with that egress.

The derivative moves words at the link's rate. Lead quotes cross in a
lead FIFO of two entries with Gray pointers of their own, and the
``oe_clk`` side loads a visible lead quote ahead of the word FIFO's head.
Queued quotes and acknowledgements fill the word FIFO to its depth, except
in the cycle in which a lead quote arrives and while one is held. The
order is kept on the write side by the word write pointer that crosses to
``oe_clk`` (the shown pointer), which is kept apart from the pointer of
the stored words. Each lead FIFO entry also holds the word write pointer
at its lead quote's write. While a lead quote is unread, as seen through
the lead read pointer's synchronizer, the shown pointer stops at the
position held for the oldest such lead quote, and the words written
behind it are stored but not visible. Once the lead quote has been read, the shown pointer
catches up by one entry a ``clk`` cycle, faster than the link's 0.8 words
a cycle, so that it moves one Gray step per edge as the synchronizers
require (design review, DR-1). Every word is therefore loaded after every
earlier lead quote, whatever the two crossings' delays, while later lead
quotes may pass it. The read side reads no tag. A lead quote that finds
the lead FIFO full waits in the lead register as in release 1.2, and a
quote is marked as a lead only while that register is empty.

The hold lasts one round trip of the lead pointers, 5 to 6 ``clk``
cycles. The words stored ahead of the lead quote keep the link busy over
it, and the write side fills the FIFO behind it. With a lead quote in
every update the egress carries 12 quotes an update at 15.00 cycles an
update, the link's rate within the interval (design review of the
derivative, L6E-6, and ``test=lead_rate`` at 12 quotes). The change of
release 2.1 adds 8 ``clk`` flops (the two positions) and changes no
latency in cycles: a word with no unread lead quote before it is shown in
the edge of its write, a word behind a lead quote in the first edge at
which release 2.0 could have written it, and lead quotes take the same
path.

A first design tagged each word with the lead write pointer and let the
read side load a word only when its tag equalled the lead read pointer.
Lead quotes that passed a waiting word moved the pointer past the word's
tag, and the egress deadlocked (review finding L6E-1, and a trial of the
design in the dense run). The number of lead quotes that can pass a
waiting word has no small bound, so the order is kept on the write side
instead.

Floorplan and physical plan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows the rule of ``ipe``: a rectangle 1.5 times as wide as
high, sized so that the synthesized standard-cell area with scan flops,
plus the macro area, is 50% of the core. The six-lane netlist has
11,570.3 um2 of cells with its flops counted as scan flops and 11,235.8 um2
of macros (eight of 16.72 by 84.0 um), 22,806.1 um2 in all, so the core is
4,843 sites by 646 rows, 261.522 by 174.420 um (45,614.7 um2, 50.00%,
aspect 1.499). With a margin of 2.16 um the die is 265.842 by 178.740 um.
The outline was frozen with the derivative's RTL (see RTL freeze of the
derivative below).

The macros stand in one row along the south edge, flush with the core's
edge, in five groups chosen by role: [P0 P1] [P2] [A0 A1] [P3] [P4 P5]
(Pk is lane k's price table, A0 and A1 the adjacency tables). Every group
faces a 12 um channel with its pin edges: a pair is placed MY and R0 so
that both pin edges face the channel between them, and the lone tables P2
and P3 face a channel on their side toward the adjacency pair (P2 MY, P3
R0). Eight macros of 16.72 um and five channels take 193.76 um of the
core's width, and the remaining 67.76 um is split into four gaps of
16.94 um between the groups. The row script (``flow/floorplan.tcl``, the
``macro_row`` setting) and the floorplan check pair the macros by role,
not by position, so that the adjacency pair keeps its own channel. Each
channel and its 10 um mouth are under soft placement blockages, and so
are the adjacency pair's outer top corners, as in ``ipe``.

Input pins and ``clk`` (at the middle) are on the west edge, the
order-entry pins and ``oe_clk`` on the east edge, all above the macro row.

Placement uses a target density of 0.56, and the cells of the egress
queue and the FIFO keep one empty site on each side. At the placer's own
draw these took the route stage's global route from 180 gcell edges over
capacity to 62, and they lowered the overflow in five of six draws
(run record Placement of the six-lane derivative). The ranking's cells
keep one empty site on each side too, since most of the edges left after
the change of the running books lay inside the ranking (run record Global
route closure of the six-lane derivative, Attempts on the new netlist). No region, fence or guide is set: a fence for the
egress and FIFO in the north-east corner took the same draw to 44,133
edges over capacity, and the router's placement keeps every other cell
out of an inclusive region too. Routability-driven placement is not used.
At a target of 0.70 it took the six draws from 193 gcell edges over
capacity to 31, but one draw's placed setup to -63.1 ps, beyond the 5% of
the period that placement may miss, and at 0.65 every draw missed it
(run record Global route closure of the six-lane derivative).

Track counts
^^^^^^^^^^^^

Track supply and net demand were counted on the route stage's first global
route (``make l6-track-count``, ``flow/track_count.tcl``) at the placer's
own draw and at draws 2 to 6. Tracks are those that the straps, the
blockages and the route's reserve of 25% leave on the gcell edges across a
cut, plus the wires on them.

.. list-table::
   :header-rows: 1

   * - place
     - layers
     - tracks after straps and reserve
     - wires (six draws)
     - use
   * - P2's top 24 um, cut over the table
     - M6
     - 200
     - 110 to 192
     - 55 to 96%
   * - A0's top 24 um, cut over the table
     - M6
     - 252
     - 111 to 202
     - 44 to 80%
   * - adjacency pair's west edge, top 24 um
     - M6
     - 252
     - 106 to 209
     - 42 to 83%
   * - adjacency pair's east edge, top 24 um
     - M6
     - 252
     - 130 to 180
     - 52 to 71%
   * - P3's top 24 um, cut over the table
     - M6
     - 200
     - 77 to 163
     - 38 to 82%
   * - P1 and P4, top 24 um
     - M6
     - 200
     - 64 to 89
     - 32 to 44%
   * - A0, A1 and P2, below the top band
     - M6
     - 517
     - 87 to 359
     - 17 to 69%
   * - beside the frontier, west and east, above the row
     - M2, M4, M6
     - 2,945 to 3,546
     - 627 to 2,123
     - 18 to 71%
   * - beside the frontier, over the row
     - M6
     - 717 to 769
     - 0 to 265
     - 0 to 37%
   * - over the macro row's top edge
     - M3, M5, M7
     - 8,093
     - 1,813 to 2,216
     - 22 to 27%

Over the macros only M6 runs east to west. The route's reserve leaves 6 of
the 9 M6 tracks of each 0.57 um gcell, so a table's top 24 um offers 200
tracks at a cut, and 252 over the adjacency pair, whose top band has no
straps. Every macro's address and upper write-data pins lie in that band,
and the price tables' write bus now reaches six tables, so the top bands
of P2, the adjacency pair and P3, which the lanes' and the frontier's wires
cross as well, are the fullest cuts at up to 96%. The tables at the ends
(P0, P5) carry almost nothing. The cuts beside the frontier stay under 75%
in every draw. In release 2.0 the global route overflowed locally
in every draw, at 10 to 50 gcell edges after repair (193 over the six
draws), mostly on M4 and M6 above the macro row, where the frontier's
hop-one store and issue book (720 bits) reached the six lanes' book
multiplexers. With the running books taken from two words (see RTL freeze
of the derivative below) and the ranking padded, 0 to 7 edges are left at
a draw (21 over the six), over the ranking, the egress and FIFO, the
frontier and the tables' edges, and none of them is crossed by the
store's nets (run records Global route closure of the six-lane derivative
and Hold repair of the six-lane derivative). The floorplan is therefore
not closed, and the derivative routes in detail over the overflow.

Clock
^^^^^

The ``clk`` root is the pin at the middle of the west edge, and the
farthest sink lies about 351 um (Manhattan) from it, against about 296 um
in release 1.2. The tree is built as in ``ipe``, with its trunk nets (those
that reach only tree buffers) under a rule of double spacing on M6 and M7,
its first branch near the centre of the register field (about 125, 115 um),
and the macros' clock pins on the register tree. Each SRAM has a buffer of
its own at its clock pin, fed from the net one level above the nearest
leaf buffer, so that it is clocked at the registers' depth. The derivative
builds the tree from SLVT buffers (BUFx4 to BUFx24, root and SRAM buffers
BUFx24), and its clock nets may take M4 to M7, where ``ipe`` holds them to
M6 and M7. In the routed layout 79% of the trunk's wire is still on M6
and M7.

The estimate made before the first clock tree run took the slow-corner
stage delays of release 1.2's tree:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.2, measured
     - derivative, estimated
   * - pin to root buffer
     - 15.3 ps
     - 15 ps
   * - root and trunk to the centre tap (98 um in release 1.2, 150 um here)
     - 44.4 ps
     - 60 ps
   * - tap to second level
     - 53.2 ps
     - 55 ps
   * - second level to leaf
     - 48.5 to 53.7 ps
     - 52 ps
   * - leaf to clock gate
     - 49.0 ps
     - 49 ps
   * - gate to gated leaf
     - 34.8 ps
     - 35 ps
   * - gated leaf to register
     - 33.3 ps
     - 33 ps

The sum is about 300 ps at the farthest gated register, and 300 to 315 ps
was taken as the estimate. The first tree, of release 1.1's LVT buffers,
came out at 353.1 ps of insertion with 47.7 ps of skew at SS once routed,
over the limit of 350, because it has seven stages below the root to the
farthest sinks where the estimate assumed six, each about 50 ps. Feeding
the SRAMs one level above the leaves keeps their buffers and wires of up to
90 um off the BUFx4 cells that drive many leaf inputs, which slowed those
leaves by 25 to 35 ps in the first run.

.. list-table::
   :header-rows: 1

   * - tree
     - insertion, SS
     - skew, SS
     - insertion, FF
     - skew, FF
   * - LVT buffers, clock nets on M6 and M7 (first full pass)
     - 353.1 ps
     - 47.7 ps
     - 218.8 ps
     - 29.7 ps
   * - SLVT buffers, clock nets on M6 and M7
     - 307.1 ps
     - 52.5 ps
     - 205.5 ps
     - 35.1 ps
   * - SLVT buffers, clock nets on M4 to M7 (the flow)
     - 319.4 ps
     - 63.4 ps
     - 209.7 ps
     - 38.8 ps

The figures are those of ``make l6-clock-report`` on each routed layout,
with the limits of 350 ps and 80 ps at every register and SRAM clock pin.
The clock nets' move to M4 and M5 costs 12 ps of insertion and 11 ps of
skew and takes most of the global route's overflow away.

Scan chains are stitched by location after the first global placement,
before the tree exists, so about a third of their links ran from one leaf
net to another. The capture clock of such a link came about 17 ps after
the launch, mostly the 5% derate on the clock path that the two leaves do
not share, and hold repair put 3,193 of its 3,461 buffers on them. Once
the tree is built, the chains of each domain are formed anew along it
(``scan_restitch_order tree``): leaf groups in tiles of 40 um taken in a
serpentine, the groups of a tile in the tree's order with the next branch
chosen by distance and clock arrival, and the sequence cut evenly into the
domain's chains, whose ports move to the new ends. That left 389 buffers
on scan links and 684 in all at the placer's own draw (run record Hold
repair of the six-lane derivative).

Power grid and bumps
^^^^^^^^^^^^^^^^^^^^

The grid has the layers of ``ipe`` with wider M6 straps and twice the M7
straps: M1 and M2 rails, M5 straps of 0.12 um at 2.16 um, M6 straps of
0.416 um at 4.59 um (leaving out the top 24 um of the adjacency pair) and
M7 straps of 0.544 um in pairs at 5.76 um, with the block's supply pins on
M7. A track counts as taken where a wire of minimum width on it would sit
closer to a strap than the spacing that the strap's width asks for
(0.072 um), and so counted the straps take 24.0% of the M6 tracks and
23.4% of the M7 tracks, within the limit of 25%. The floorplan's power
grid step, the floorplan check and the target check count them the same
way (``flow/strap_share.py``), and the floorplan step stops on a grid over
the limit.

The bumps stand on one 40 um grid, VDD and VSS alternating like a
checkerboard, 7 columns by 5 rows centred on the straps: 18 VDD and 17 VSS
bumps. No two bumps of either rail are closer than 40 um, and the bumps of
one rail form a square array of 56.6 um turned by 45 degrees, half the
density of release 1.2's array of each rail at 40 um. Each bump feeds the
point of an M7 strap of its own net nearest to its centre
(``flow/power_sources.py --offset checkerboard --min-distance 40``, which
fails on any two bumps closer than the distance). Those are the feed points
of the IR analysis, with 5 mW for each SRAM.

The SRAMs draw most of the current, and each bump carries about 5.5 mA
into one strap. On release 2.1's grid, that of ``ipe``, the drop so fed
was 3.37% on VSS and 3.25% on VDD, worst at the middle of
``u_adjacency_0`` (118.52, 44.06 um), whose nearest bump columns lay 7.5
and 19 um beyond its edges and whose top 24 um have no M6 straps. No
pattern on the 40 um rule puts a bump of each rail on every SRAM, and
shifted or staggered patterns read 3.45% to 5.41% on the worse rail. The
wider M6 straps at 4.59 um and the M7 pairs at 5.76 um bring the drop to
2.57% on VSS and 2.55% on VDD at the same place (run record Static IR drop
of the six-lane derivative).

RTL freeze of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen as of commit d2ec326, the last change to
``l6/rtl.patch`` (six lanes, 33 scan chain ports and the egress change),
with the outline above: a core of 4,843 sites by 646 rows, 261.522 by
174.420 um (45,614.7 um2) at 50.00% starting utilization with scan flops
counted, aspect 1.499, and with the margin of 2.16 um a die of 265.842 by
178.740 um (47,516.6 um2). The derivative's settings hold the outline from
the freeze on. The first full pass called for no further change of the
RTL: setup and hold were met at every corner, and the bench passed at the
specification's rates. From the freeze on, a change of ``l6/rtl.patch``
needs a reason from a report, a review or a failing test, recorded with
the change.

One change followed the freeze. Placement draw 5 came out 115.9 ps short
of the clock at SS on a path from ``u_frontier.issue_cycle`` through the
frontier's slot arithmetic (issue cycle times six plus the lane, a compare
with 8 and a subtraction) into a lane's adders and ``cand_book`` (run
record Placement of the six-lane derivative, Placed timing). The frontier
now registers each lane's slot (``path_slot``, 42 flops) beside
``issue_cycle``, from the slot that its issue stage already computes from
the next cycle, so that the lanes' slot and group leave flops. The
function is unchanged cycle for cycle, and the outline stays as frozen.

A second change answers the global route's overflow. Release 2.0 kept
gcell edges over capacity after repair at all six placement draws, and
the nets from the hop-one store to the six lanes' book multiplexers were
the largest class through them at every draw (run record Global route
closure of the six-lane derivative, On the netlist of release 2.0). The
slots of an issue cycle are consecutive with lane 0's the lowest, so they
span lane 0's group and at most the next one. The frontier now decodes
two words from lane 0's registered slot, ``running_low`` (the update's
book for group 0, else the store's word for lane 0's group) and
``running_high`` (the store's word for the next group), and a select bit
for each lane (``path_high``, set where the lane's group differs from
lane 0's). Each lane takes one of the two words, so 160 bits and six
select bits reach the lanes in place of 720. No flop is added, the
function and the schedule are unchanged cycle for cycle, and the outline
stays as frozen.
