Implied price enumerator: interface
===================================

The block ``ipe`` has two 96-bit valid/ready links. Book updates and edge
writes arrive from the book builder on the west side, on ``clk``. Implied
quotes and edge write acknowledgements leave for order entry on the east
side, on ``oe_clk``. The two clocks are asynchronous and the crossing
between them lies inside the block. Each clock domain has its own active
low reset. The block is built with four lanes. Where a figure depends on
``LANES``, the text gives it for six lanes, the count of the plan, unless a
table lists it by lane count.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - side
     - use
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 805.664 MHz (period 1241.2 ps)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west
     - word offered by the book builder
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - west
     - word taken by the block
   * - ``in_data[95:0]``
     - in
     - 96
     - ``clk``
     - west
     - book update or edge write
   * - ``oe_clk``
     - in
     - 1
     -
     - east
     - order-entry clock, 644.531 MHz (period 1551.5 ps)
   * - ``oe_rst_n``
     - in
     - 1
     - asynchronous
     - east
     - order-entry reset, active low
   * - ``out_valid``
     - out
     - 1
     - ``oe_clk``
     - east
     - word offered to order entry
   * - ``out_ready``
     - in
     - 1
     - ``oe_clk``
     - east
     - word taken by order entry
   * - ``out_data[95:0]``
     - out
     - 96
     - ``oe_clk``
     - east
     - implied quote or acknowledgement
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - scan test, reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     - west
     - scan shift enable and clock gate test enable
   * - ``scan_in[25:0]``
     - in
     - 26
     - ``clk`` or ``oe_clk``
     - west
     - scan chain inputs
   * - ``scan_out[25:0]``
     - out
     - 26
     - ``clk`` or ``oe_clk``
     - east
     - scan chain outputs

Port timing
-----------

The budgets below apply in the functional mode. They are counted from the
mean arrival of the clock at the block's registers, so that the book
builder's and order entry's trees can be balanced to it (see the
integration notes, Clocks).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``in_valid``, ``in_data``
     - ``clk``
     - input delay 500 ps
   * - ``in_ready``
     - ``clk``
     - output delay 500 ps
   * - ``out_valid``, ``out_data``
     - ``oe_clk``
     - output delay 700 ps
   * - ``out_ready``
     - ``oe_clk``
     - input delay 700 ps
   * - ``rst_n``, ``oe_rst_n``
     - none
     - asserted asynchronously, released through synchronizers
   * - ``test_mode``
     - none
     - static
   * - ``scan_en``
     - none
     - static within each mode
   * - ``scan_in``, ``scan_out``
     - ``clk`` or ``oe_clk``, the clock of the chain
     - input delay 500 ps and output delay 700 ps; in the shift mode 3 ns
       each, with both clocks at 10 ns

Handshake
---------

Both links follow the same rules, each on its own clock.

* A word is transferred at a rising clock edge at which valid and ready
  are both high.
* Once the sender raises valid, it keeps valid high and the data unchanged
  until the word is transferred. Ready can fall and rise again while valid
  is high, and no transfer happens in those cycles.
* Ready does not depend on valid in the same cycle, and valid does not
  depend on ready.
* Data has no meaning while valid is low.

On the west link the book builder is the sender. ``in_ready`` is low in
these cases:

* from the moment ``rst_n`` is asserted, without waiting for a clock edge,
  until the table clear that follows the release has finished,
* while the ingress register holds a word, and whenever a book update
  taken now could not be handed to the frontier in the next cycle, that
  is, while the frontier is issuing an update and is not yet in its last
  issue cycle (see Conflicts). An update is therefore never kept waiting
  inside the block behind another one.
* in the cycle after that last issue cycle, although the frontier is then
  idle, because the ingress registers its acceptance from the frontier's
  state in the cycle before. A word offered first in that cycle is taken
  one cycle later.

On the east link the block is the sender. ``out_valid`` is forced low at
once when ``oe_rst_n`` is asserted, and the word that was offered is then
withdrawn without a transfer. This is the only case in which ``out_valid``
falls without a transfer. An assertion of ``rst_n`` alone does not lower
``out_valid``.

Word formats
------------

Prices are 24-bit two's complement ticks and quantities are 16-bit
unsigned. A side whose quantity is zero is empty, and its price then has
no meaning. Reserved bits must be written as zero, and their value has no
effect on pricing. A word of any kind other than 1 or 2 is taken from the link and
dropped without any other effect.

Book update
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``in_data`` bits
     - field
     - value
   * - 95:92
     - kind
     - 4'h1
   * - 91:84
     - instrument
     - updated instrument U, 0 to 255
   * - 83:60
     - bid price
     - ticks
   * - 59:44
     - bid quantity
     - zero for an empty bid
   * - 43:20
     - ask price
     - ticks
   * - 19:4
     - ask quantity
     - zero for an empty ask
   * - 3:0
     - update tag
     - returned in every quote of the update

Edge write
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``in_data`` bits
     - field
     - value
   * - 95:92
     - kind
     - 4'h2
   * - 91:84
     - instrument
     - instrument X that holds the edge
   * - 83:81
     - edge slot
     - 0 to 7
   * - 80:49
     - edge
     - see below
   * - 48:33
     - config tag
     - returned in the acknowledgement
   * - 32:0
     - reserved
     -

Edge
~~~~

.. list-table::
   :header-rows: 1

   * - edge bits
     - ``in_data`` bits
     - field
     - value
   * - 31
     - 80
     - valid
     - 1 for a valid edge, 0 removes the edge from its slot
   * - 30:23
     - 79:72
     - target
     - implied instrument T
   * - 22:15
     - 71:64
     - leg
     - leg instrument L
   * - 14
     - 63
     - running sign
     - 1 for negative
   * - 13
     - 62
     - leg sign
     - 1 for negative
   * - 12:11
     - 61:60
     - running ratio minus one
     - ratio 1 to 4
   * - 10:9
     - 59:58
     - leg ratio minus one
     - ratio 1 to 4
   * - 8:0
     - 57:49
     - reserved
     -

Implied quote
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``out_data`` bits
     - field
     - value
   * - 95:92
     - kind
     - 4'h1
   * - 91:84
     - target
     - implied instrument T
   * - 83:60
     - bid price
     - improved bid, 0 if the bid did not improve
   * - 59:44
     - bid quantity
     - improved bid quantity, 0 if the bid did not improve
   * - 43:20
     - ask price
     - improved ask, 0 if the ask did not improve
   * - 19:4
     - ask quantity
     - improved ask quantity, 0 if the ask did not improve
   * - 3:0
     - update tag
     - tag of the book update that made the quote

An improved side never has quantity zero, so at least one quantity of a
quote is nonzero.

Acknowledgement
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``out_data`` bits
     - field
     - value
   * - 95:92
     - kind
     - 4'h2
   * - 91:84
     - instrument
     - as in the edge write
   * - 83:81
     - edge slot
     - as in the edge write
   * - 80:49
     - edge
     - as in the edge write
   * - 48:33
     - config tag
     - as in the edge write
   * - 32:0
     - reserved
     - zero

Function
--------

The block holds a book (bid and ask, each with price and quantity) for
each of the 256 instruments and eight edge slots for each instrument.
After ``rst_n`` every book is empty and every edge slot is invalid. A book
update replaces both sides of the book of U with those of the word, empty
sides included. An edge write replaces the edge in one slot of X.

Implied prices
~~~~~~~~~~~~~~

An edge at X with target T, leg L, running ratio rr and leg ratio lr
prices T from a running value R and the book of L:

* implied bid of T = rr x (R bid, or minus R ask if the running sign is
  negative) + lr x (L bid, or minus L ask if the leg sign is negative)
* implied ask of T = rr x (R ask, or minus R bid if the running sign is
  negative) + lr x (L ask, or minus L bid if the leg sign is negative)

The quantity of each term is the quantity of the side that the term uses,
divided by the term's ratio and rounded down. The implied quantity of a
side is the smaller of its two term quantities. An implied side is empty
when a side that it uses is empty, when a term quantity is zero after the
division, or when the sum lies outside -8,388,608 to 8,388,607. The sum is
formed without wrapping.

As an example, the spread S = A - 2B is updated through B by an edge at B
with target S, leg A, running sign negative, running ratio 2, leg sign
positive and leg ratio 1. With A bid at 200 for 50 lots and B offered at
48 for 10 lots, the implied bid of S is 200 - 2 x 48 = 104 for min(50,
10 / 2) = 5 lots. With A, B and S as instruments 1, 2 and 3, a freshly
reset block given the three words below sends the acknowledgement and one
quote. B has an empty bid, so the implied ask of S is empty.

.. list-table::
   :header-rows: 1

   * - link
     - word (hex)
     - content
   * - in
     - ``1010000c8003200000000001``
     - book update of A, bid 200 for 50, ask empty, tag 1
   * - in
     - ``202103019000000200000000``
     - edge write at B slot 0, edge ``8180c800``, config tag 1
   * - in
     - ``1020000000000000030000a2``
     - book update of B, bid empty, ask 48 for 10, tag 2
   * - out
     - ``202103019000000200000000``
     - acknowledgement of the edge write
   * - out
     - ``103000068000500000000002``
     - quote for S, bid 104 for 5, ask not improved, tag 2

Paths and pruning
~~~~~~~~~~~~~~~~~

A book update of U reads the eight edge slots of U. Path slot k (0 to 7)
is the hop-one path of edge slot k of U, and its target is neighbour k.
Path slots 8 + 8k to 15 + 8k are the hop-two paths through neighbour k,
one for each edge slot of neighbour k in slot order.

For a hop-one path R is the book carried by the update. For a hop-two path
through neighbour k, R is the result of hop-one path k itself, with its
quantities and empty sides, and not the best price reached at neighbour k.
The book of a leg is the one written by the last book update of that
instrument before this update on the link, and never one written by a
later update.

A path is live when its edge is valid and it is not pruned. A path is
pruned when its target is U, when its leg is U, or, for a hop-two path,
when its target is neighbour k. All hop-two paths through neighbour k are
dropped when hop-one path k is not live. Duplicate paths are removed
inside the block as well, but a duplicate always has the price and
quantity of an earlier path that it repeats, so the removal changes the
content of no quote.

Quotes
~~~~~~

Within one update the block keeps, for each target that the update
reaches, a best bid and a best ask. Both are empty when the update starts,
whatever earlier updates sent.

Live paths are taken in issue cycles. Hop-one slot s falls in issue cycle
floor(s / ``LANES``) and hop-two slot s in issue cycle floor(s /
``LANES``) + 2. At six lanes hop-one slots 0 to 5 form issue cycle 0 and
slots 6 and 7 issue cycle 1, hop-two slots 8 to 11 form issue cycle 3, and
slot 71 lies in issue cycle 13.

The live paths of one issue cycle that share a target are first merged
into one candidate. Its bid is the highest non-empty bid among them and
its ask the lowest non-empty ask. When two paths give the same price, the
path in the lower slot supplies the quantity.

A candidate side improves when it is not empty and the kept side is empty
or has a worse price (a lower bid, a higher ask). Equal prices do not
improve. An improved side replaces the kept side. A candidate that
improves at least one side makes one quote with the target, the improved
sides and the update tag, and the side that did not improve is sent as
price 0 and quantity 0.

The quotes of one update are in ranking order: by issue cycle, and within
an issue cycle by the lowest slot of each candidate, not counting removed
duplicates. Note that the merge depends on ``LANES``. Two hop-one paths to
one target in slots 2 and 4 are merged into one candidate at six lanes,
but at four lanes they fall in different issue cycles and can make two
quotes.

Ordering
--------

The east link carries the quotes and acknowledgements in the order in
which the block made them, with one exception. The first quote of each
update, its lead quote, can leave ahead of quotes and acknowledgements of
earlier updates that are still queued in the block. The rules are:

* quotes of one update leave in ranking order,
* an acknowledgement leaves after every quote of every book update that
  came before its edge write on the link, that is, after every quote
  priced with the old edge,
* quotes of updates that came after the edge write leave after its
  acknowledgement, except the first quote of each such update,
* acknowledgements leave in the order of their edge writes,
* after an order-entry reset an acknowledgement can be sent a second time
  (see Resets), and order entry tells the repeat by its config tag.

The update tag lets order entry assign each quote to its update. The block
does not interpret either tag.

Throughput
----------

An update occupies the price tables for one write cycle and floor(71 /
``LANES``) + 3 issue cycles, and the next update is admitted as soon as
the tables are free. Admission waits for nothing else except an edge write
in progress. It does not look at the credits or the egress, but an update
whose issue pauses for credits holds the tables for longer.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - issue cycles
     - shortest interval (cycles)
     - required interval ceil(72 / ``LANES``) + 4
   * - 4
     - 20
     - 21
     - 22
   * - 6
     - 14
     - 15
     - 16
   * - 7
     - 13
     - 14
     - 15
   * - 8
     - 11
     - 12
     - 13

The block sustains one update per ceil(72 / ``LANES``) + 4 ``clk`` cycles
when book updates are offered back to back without edge writes between
them, ``out_ready`` is high, and the quotes that the updates make do not
exceed what the egress moves. The egress moves one word a cycle from the
quote queue into the FIFO, but only while the FIFO, as counted on its
write side, holds fewer than ``FIFO_CAP`` (3) words. The sustained egress
rate is therefore set by the round trip of the FIFO pointers through both
synchronizers, and it is below one word per ``oe_clk`` cycle.

An edge write waits until the last path of the previous update has been
ranked, and the next update waits for the write-back, so an edge write
widens the gap between the updates on either side of it.

Quote load above the egress rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While quotes wait in the quote queue and both clocks run at their nominal
periods, the egress moves 8 words in every 15 ``clk`` cycles (12
``oe_clk`` cycles), which is 0.533 words per ``clk`` cycle. The rate
depends on the clocks and ``FIFO_CAP`` and not on ``LANES``. Even with
``out_ready`` held high, ``out_valid`` is then high in only two
``oe_clk`` cycles of three.

When updates make quotes faster than this, the quote queue fills and the
frontier pauses the ordinary issue cycles of the update in hand until
enough credits are free again. The following is then seen at the ports:

* The paused update keeps the price tables, and the ingress takes the next
  word only when that update has reached its last issue cycle.
  ``in_ready`` is therefore high for one cycle in each update interval
  while ``in_valid`` is held high, and the interval grows to the quotes of
  one update divided by the egress rate. The pace of the egress thus
  reaches the west link through the paused issue, and no word is refused
  or dropped there.
* Every quote is transferred once, and none is dropped for lack of room.
  Quotes of one update leave in ranking order and the updates follow in
  link order, except that the lead quote of each update enters the FIFO
  ahead of the queue and leaves before the queued quotes of earlier
  updates.
* The last issue cycle of an update and the hop-one issue cycles of the
  next draw on reserve rows of the quote queue and never wait for
  credits, so the next update is handed off in the cycle after its
  acceptance and its lead quote keeps the bound under Latency.
* The quotes held in the block are limited to the paths not yet issued,
  the (8 + R) x ``LANES`` entries of the quote queue (44 at four lanes),
  the FIFO and the output register, so the backlog does not grow with
  the length of the burst.

The testbench measures these figures in ``test=egress_load``, where every
path of each update reaches a target of its own and makes a quote (72
quotes an update), with updates offered back to back and ``out_ready``
held high.

.. list-table::
   :header-rows: 1

   * - figure
     - four lanes
     - six lanes, released egress
   * - update interval
     - 135 cycles
     - 135 cycles
   * - ``in_ready`` high
     - 1 cycle of each interval
     - 1 cycle of each interval
   * - quotes transferred
     - 0.533 per ``clk`` cycle, 0.667 per ``oe_clk`` cycle
     - 0.533 per ``clk`` cycle, 0.667 per ``oe_clk`` cycle
   * - lead quote latency, worst of a run
     - see below
     - 29.7 to 31.0 cycles in release 1.1, not run with the reserve

The six-lane column is the released egress built at six lanes. The
six-lane derivative has an egress of its own, whose figures are given
under Six-lane derivative.

Latency
-------

The first quote of an update is transferred on the east link within 15
``clk`` periods (18.62 ns) of the ``clk`` edge that accepted the update,
whatever the quote load, while ``out_ready`` is high from 10 ``oe_clk``
cycles before the acceptance until the transfer. An edge write in
progress at the acceptance delays the hand-off until its write-back, by
one cycle at most, which adds one cycle to the bound of each table (here
and under Six-lane derivative) and stays within 15 ``clk`` periods.

The update is handed off in the cycle after its acceptance, because the
ingress takes a word only when that hand-off can follow and the last
issue cycle of the update before it never waits for credits. The hop-one
issue cycles follow in the next cycles (cycles 0 and 1 at four lanes),
also without waiting for credits, and a path's quote is written into the
FIFO 4 cycles after its issue, ahead of every queued quote. In the FIFO
it waits behind at most ``FIFO_CAP`` unread words, because queued words
enter only while the write side counts fewer than ``FIFO_CAP``. After
``out_ready`` has been low, the FIFO can hold up to 8 words (leads enter
until it is full), and 10 ``oe_clk`` cycles with ``out_ready`` high empty
it to that level. Each word is seen on the ``oe_clk`` side at most two
``oe_clk`` periods after its write, is loaded into the output register in
the next ``oe_clk`` cycle and transferred in the one after, and words
written just ahead of the lead quote add at most 0.25 ``clk`` cycles
each. The table gives the bound at four lanes.

.. list-table::
   :header-rows: 1

   * - lead quote from
     - hand-off
     - issue
     - FIFO write
     - FIFO to transfer
     - bound
   * - issue cycle 0
     - 1
     - 1
     - 4
     - 5.75
     - 11.75 cycles
   * - issue cycle 1
     - 1
     - 2
     - 4
     - 5.75
     - 12.75 cycles

Release 1.1 had no reserve rows. Its last and first issue cycles waited
for credits under the egress load, and its lead quotes then took up to
23.74 cycles (run record Lead-quote latency under egress load).

Conflicts
---------

The table gives the outcome wherever two requests can meet on one
instrument, table or link.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - book update, then an edge write (any instrument, the updated one
       included)
     - The edge write waits until the last path of the update has been
       ranked. The update is priced entirely with the old edge, and all
       its quotes leave before the acknowledgement.
   * - edge write, then a book update
     - The update waits until the write-back and is priced entirely with
       the new edge. Its lead quote can leave before the acknowledgement,
       and its other quotes leave after it.
   * - two book updates of one instrument back to back
     - Each is a full update priced on its own book, in link order, and
       each starts its targets from empty. Two identical updates make
       identical quotes.
   * - book update whose paths use, as a leg, an instrument that another
       update writes
     - The leg book is the one left by the last update before it on the
       link. A later update is never seen.
   * - two edge writes, to one slot, one adjacency word or any slots
     - Taken one at a time in link order, each after the acknowledgement of
       the one before has been transferred. The second sees the result of
       the first, so writes to two slots of one instrument both take
       effect.
   * - edge write while an acknowledgement is outstanding
     - Held at the ingress, with every word behind it, until order entry
       has taken the acknowledgement and the transfer has been reported
       back across the crossing. ``in_ready`` stays low while the held
       word occupies the ingress register.
   * - edge write while the order-entry domain is in reset
     - Held at the ingress in the same way until the core sees the
       order-entry domain out of reset and any repeated acknowledgement has
       been transferred.
   * - quote and acknowledgement on the east link
     - One word a cycle in the order given under Ordering. Between a lead
       quote and words of earlier updates that are still queued the order
       is free.
   * - quotes of different updates for one target
     - No effect on each other. Each update compares only with its own
       candidates.
   * - word of another kind
     - Taken in link order and dropped. It waits behind a held edge write
       like any other word.
   * - book update or edge write during the table clear after ``rst_n``
     - Cannot occur, because ``in_ready`` is low until the clear ends.

Resets
------

Each reset is active low and asserts asynchronously. In its own domain it
releases two clock edges after it rises. It also reaches the other domain,
where it asserts within two edges of that domain's clock and releases at
the fourth edge of that clock after it rises (the fifth if the rise falls
in the first synchronizer flop's capture window). Both clocks must run
while a reset is asserted, because the minimum lengths are counted in
clock edges.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n``
     - 8 ``clk`` periods (9.93 ns)
   * - ``oe_rst_n``
     - 8 ``oe_clk`` periods (12.41 ns)

When both are asserted, each must meet its own minimum length, and they
can be released in either order.

The minimum lengths are derived at the nominal clock periods, where 8
periods of either clock cover the other domain's two assertion edges and
the pointer reset behind them. At a ratio far from the nominal one they
do not: with ``oe_clk`` at 300 ps an ``oe_rst_n`` of 8 ``oe_clk``
periods releases the read side before the core has reset the FIFO's
write pointer, and quotes and acknowledgements are sent twice (design
review of the derivative, L6E-7). A chip that runs the clocks at other
periods should hold each reset for 8 periods of the slower clock. This
rule has been run with ``clk`` at its nominal period and ``oe_clk`` at
300 ps and at 4.9648 ns (four ``clk`` periods), lengthened by 200 and
1,000 ppm so that the phase of the two clocks is swept, and holds there.
Other ratios, and ``clk`` at another period, are not checked.

.. list-table::
   :header-rows: 1

   * - reset
     - west link and core
     - east link and order-entry side
   * - ``rst_n`` alone
     - ``in_ready`` falls at once. Every word in the core is lost: updates
       being priced, quotes not yet in the FIFO, an edge write in progress
       and any pending acknowledgement. After the release every book and
       edge is cleared in 256 cycles, with ``in_ready`` low.
     - Within two ``oe_clk`` edges the FIFO read side is emptied, so a few
       words that were already in the FIFO can still leave. A word in the
       output register is offered until it is taken. ``out_valid`` then
       stays low until new words arrive.
   * - ``oe_rst_n`` alone
     - Within two ``clk`` edges the quote queue and the FIFO write side
       are emptied. Book updates are still accepted, written and priced,
       and every quote made until the core sees the release is dropped.
       Edge writes are held at the ingress. A pending acknowledgement is
       kept and queued again after the release. An acknowledgement
       transferred less than two ``clk`` periods before ``oe_rst_n`` falls
       can also be sent again, because its transfer may not yet have been
       reported to the core.
     - ``out_valid`` falls at once and the word offered is withdrawn.
       Every register of the order-entry side is reset and the words in
       the FIFO are lost.
   * - both
     - As for ``rst_n`` alone. No acknowledgement is repeated, because the
       pending one is lost with the core.
     - ``out_valid`` falls at once and every word is lost.
   * - power-up
     - Both resets are asserted together. ``in_ready`` and ``out_valid``
       are low as soon as the resets are asserted, before any clock edge,
       and the tables are cleared after the release of ``rst_n``.
     - As for both resets.

A reset never changes, invents or reorders a word. Words that survive a
reset leave complete and in the order given under Ordering. After an
order-entry reset a checker can treat as optional every quote of an
update accepted before the core left the reset, unless the quote was
transferred before ``oe_rst_n`` fell.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n``, ``in_ready`` rises once the synchronizer has released
(two ``clk`` edges) and the 256-cycle table clear has finished. A
testbench waits for ``in_ready`` rather than counting cycles. The first
book update finds every book empty and every edge invalid, so it makes no
quote. The first edge write is taken at once, because no acknowledgement
is outstanding.

After ``oe_rst_n``, the order-entry side releases after two ``oe_clk``
edges. ``out_ready`` high in the first cycle after the release transfers
nothing, because ``out_valid`` stays low until a word has crossed the
FIFO. The core leaves the reset at the fourth ``clk`` edge after
``oe_rst_n`` rises (the fifth if the rise falls in the first synchronizer
flop's capture window). A pending acknowledgement is then the first word
queued, though a lead quote can still overtake it. A held edge write is
taken after that acknowledgement has been transferred. Updates accepted
after the core has left the reset are delivered in full.

After both resets the block behaves as after ``rst_n``, with the east
link empty.

Six-lane derivative
-------------------

The derivative ``ipe_l6`` has the ports, word formats, functions, ordering
rules, resets and port timing given above, at ``LANES`` = 6 with 33 scan
chain ports. Its egress differs. Lead quotes cross to ``oe_clk`` in a
FIFO of two entries of their own, which the order-entry side serves ahead
of the word FIFO. Queued quotes and acknowledgements enter the 8-entry
word FIFO whenever its write side counts fewer than 8 words, except in the
cycle in which a lead quote arrives and while one waits in the lead
register. A word written while an earlier lead quote is unread is held
back from the order-entry side until that lead quote has been loaded into
the output register, so every word leaves after every earlier lead quote.
Where the sections above speak
of the FIFO, the derivative holds its words in both FIFOs and the lead
register. Both FIFOs are emptied together by each reset.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - derivative
   * - required update interval
     - 22 cycles
     - 16 cycles
   * - shortest update interval
     - 21 cycles
     - 15 cycles
   * - words moved under quote load (``test=egress_load``), ``out_ready``
       high
     - 0.533 per ``clk`` cycle, 0.667 per ``oe_clk`` cycle
     - 0.8 per ``clk`` cycle, one per ``oe_clk`` cycle, with one lead
       quote in 90 cycles
   * - quotes an update sustained at the required interval, with a lead
       quote in every update
     - not measured
     - 12 (``test=lead_rate`` at 12 quotes, 15.00 cycles an update)
   * - update interval in ``test=egress_load`` (72 quotes an update)
     - 135 cycles
     - 90 cycles
   * - quote queue
     - 44 entries
     - 66 entries, 48 credits, limits 42 and 60
   * - hop-one issue cycles
     - 0 (slots 0 to 3) and 1 (slots 4 to 7)
     - 0 (slots 0 to 5) and 1 (slots 6 and 7)

Each lead quote holds back the words written after it for one round trip
of the lead pointers, 5 to 6 ``clk`` cycles, while the word FIFO goes on
filling behind it. The held words are then shown to the order-entry side
one a ``clk`` cycle, faster than the link takes them. Where lead quotes
are far apart, as in ``test=egress_load`` (one in 90 cycles), the words
ahead of the lead quote cover the round trip at the nominal clocks, and
under quote load ``out_valid`` is then high in every ``oe_clk`` cycle
while ``out_ready`` is high. ``test=lead_rate`` offers updates back to
back, each of 72 live paths with a lead quote among its quotes. At 12
quotes an update it measures 15.00 cycles an update and one word an
``oe_clk`` cycle, with ``out_valid`` never low while words wait, and at 11
quotes 15.00 cycles and 0.917 words an ``oe_clk`` cycle. With the clocks
200 ppm apart the round trip can take one synchronizer edge more, and the
link can then stay idle for an ``oe_clk`` cycle after a lead quote. How
often that happens follows the phase of the two clocks, which drifts at
the offset, and no bound on it has been derived from the design. The
figure is a characterization by simulation of ``test=link_idle``, under
the load of ``test=egress_load``, with ``out_ready`` high:

.. list-table::
   :header-rows: 1

   * - ``oe_clk`` offset
     - start phases (seeds)
     - idle ``oe_clk`` cycles
   * - nominal
     - one
     - 0 of 3,600
   * - +200 ppm
     - eight (1 to 8)
     - 1 of 3,601 for each
   * - -200 ppm
     - eight (1 to 8)
     - 4 of 3,604 for five, 3 of 3,603 for three

The runs are those of the record Six-lane derivative: bench, section Idle
cycles of the link (runs ``l6_bench6`` and the eight-seed runs after it).
The worst rate seen is 1.1 idle cycles in 1,000. The testbench fails
``test=link_idle`` above two idle ``oe_clk`` cycles in 1,000, and the
block is characterized to that figure. A chip that must not see an idle
cycle under load should not rely on this figure beyond the offsets and the
load shown.

The first quote of an update is transferred within 15 ``clk`` periods of
the acceptance, with the load condition given under Latency. A lead quote
is written into the lead FIFO 4 cycles after its issue, is seen on the
``oe_clk`` side at most two ``oe_clk`` periods later, and is loaded into
the output register in the next ``oe_clk`` cycle ahead of every word and
transferred in the one after. No earlier lead quote is then unread,
because updates are at least 15 cycles apart and a lead quote leaves
within about 5 cycles of its write. After ``out_ready`` has been low, at
most two lead quotes in the lead FIFO and one in the lead register lie
ahead, and 10 ``oe_clk`` cycles with ``out_ready`` high clear them. The
four ``oe_clk`` periods are 5.00 ``clk`` cycles at the nominal clocks and
5.002 with the clocks 200 ppm apart, and a write in the first
synchronizer's capture window adds up to about 0.1 cycles.

.. list-table::
   :header-rows: 1

   * - lead quote from
     - hand-off
     - issue
     - FIFO write
     - FIFO to transfer
     - bound
   * - issue cycle 0
     - 1
     - 1
     - 4
     - 5.1
     - 11.1 cycles
   * - issue cycle 1
     - 1
     - 2
     - 4
     - 5.1
     - 12.1 cycles

Scan and test
-------------

In functional operation ``test_mode`` and ``scan_en`` are low and
``scan_in`` is ignored. In the RTL ``scan_out`` is tied low, because the
chains are stitched only after the first global placement.

In scan test ``test_mode`` is high, and the reset synchronizers then pass
``rst_n`` and ``oe_rst_n`` straight through. Both resets are held high
while shifting. ``scan_en`` high selects the shift path and opens every
clock gate. Both clocks run at 10 ns in the shift mode. ``test_mode`` and
``scan_en`` are set before the clocks start in a mode and held there.

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Each chain holds
flops of one clock domain only, at most 480 of them (482 in release 1.2),
and none ends on the
first stage of a synchronizer. Every flop is on a chain except the eight
asynchronously cleared flops of the four reset synchronizers. The domain
and length of each chain are given with the scan netlist.
