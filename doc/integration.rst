Implied price enumerator: integration notes
===========================================

The implied price enumerator ``ipe`` is delivered as one flat hard block on
ASAP7 with the metal stack cut at M7. It takes book updates from the book
builder on its west edge, on ``clk``, and sends implied quotes to order
entry on its east edge, on ``oe_clk``. Its function, ports and handshakes
are given in the interface description, and its structure in the
specification.

Positions are in um from the lower left corner of the outline, with the
block placed R0. Geometry and figures are those of the layout of commit
78a0d69, whose whole sign-off passed (run record Closing sign-off), unless
a table names another run. Each figure is given once, in the table of the
section it belongs to.

Hand-off views
--------------

``make views`` builds every view into ``build/views`` from the final
layout of release 1.1, and ``make views-eco1`` builds those of release 1.2,
the ECO's layout, into ``build/eco1/views``. The text views are also kept
in ``views/`` (1.1) and ``views/eco1/`` (1.2), with the same file names.
The chip takes the views of the release it integrates. Release 1.2 has the
outline, pins, pin order, supply straps and clock ports of 1.1, so its
abstract differs only in the obstructions of the layers that the ECO
routed, and its timing models and scan description are its own.
Release 2.0, the six-lane derivative ``ipe_l6``, is a block of its own
with another outline, pin placement and scan chains. ``make views-l6``
builds its views into ``build/l6/views``, and its text views are kept in
``views/l6/``. It is described in the section Six-lane derivative below,
and the sections between hold for releases 1.1 and 1.2.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``build/views/ipe.gds``
     - the routed block with the standard cells merged from the kit's
       layouts, nothing above M7, and only layers of the kit's layer map.
       The six SRAMs are cells ``fakeram_256x128`` without layout, which
       the chip merges. The block's DRC ran the kit's deck on the GDS and
       its LVS traced the GDS's metal and vias to the cells' pins, both
       with the SRAMs taken as their LEF pins.
   * - abstract
     - ``views/ipe.lef``
     - outline, signal pins on M4, supply pins on the M7 straps,
       obstructions of each layer as the layout holds them
   * - timing models
     - ``views/ipe_SS.lib``, ``views/ipe_FF.lib``
     - port arcs at the slow and fast corners, from the routed layout and
       its extracted parasitics, each corner in a session of its own
   * - netlist
     - ``build/views/ipe.v``
     - the routed netlist with scan flops, stitched chains and repair
       buffers
   * - parasitics
     - ``build/views/ipe_nominal.spef``
     - extracted from the routed layout with the kit's one set of RC
       rules, which serves every corner
   * - constraints
     - ``views/ipe_func.sdc``, ``views/ipe_shift.sdc``
     - the functional and the shift mode
   * - scan chains
     - ``views/ipe_scan_chains.txt``
     - ports, clock, length, first and last flop and polarity of each
       chain

Outline and keep-outs
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - (0, 0) to (224.964, 151.470), 34,075.3 um2
   * - core
     - (2.160, 2.160) to (222.804, 149.310)
   * - rows
     - 545 rows of 0.270 um on the site ``asap7sc7p5t`` (0.054 um)
   * - layers
     - M1 to M7, none above
   * - supplies
     - ``VDD`` and ``VSS``, 0.7 V nominal

The six SRAM macros (``fakeram_256x128``, 16.72 by 84.0 um) stand in one
row on the south edge of the core. Each has a halo of 1.0 um. Soft
placement blockages cover each channel between a pair and its mouth
(10 um deep), and the outer top corners of the adjacency pair (8 um wide,
from 16 um below the macro top to 8 um above it).

.. list-table::
   :header-rows: 1

   * - macro
     - instance
     - lower left
     - orientation
   * - price table, lane 0
     - ``g_lane[0].u_lane.u_price.u_macro``
     - (2.160, 2.160)
     - MY
   * - price table, lane 1
     - ``g_lane[1].u_lane.u_price.u_macro``
     - (30.834, 2.160)
     - R0
   * - adjacency table 0
     - ``u_adjacency_0.u_macro``
     - (89.748, 2.160)
     - MY
   * - adjacency table 1
     - ``u_adjacency_1.u_macro``
     - (118.476, 2.160)
     - R0
   * - price table, lane 2
     - ``g_lane[2].u_lane.u_price.u_macro``
     - (177.336, 2.160)
     - MY
   * - price table, lane 3
     - ``g_lane[3].u_lane.u_price.u_macro``
     - (206.064, 2.160)
     - R0

The halos and blockages lie inside the block and need nothing from the
chip. The chip must treat the whole outline as a placement blockage and
as a routing blockage on M1 to M6. On M7 it may route over the block
where the abstract leaves room (see Routing over the block). The block
needs no halo outside its outline, because
its rows, macros and straps end 2.1 um or more inside the die edge. Its
signal wiring does reach the edge. The chip keeps its own shapes at the
minimum spacing of each layer from the outline and leaves the M4 tracks in
front of the pins free for access. The block is placed R0, with the book
builder's link on the west edge.

Pins
----

Every signal pin is a rectangle of 0.084 by 0.024 um on M4 at the die
edge, at x 0 to 0.084 on the west edge and x 224.880 to 224.964 on the
east edge. The table gives the centre y of each pin, or the range of a
bus. Bus bits are placed by the layout tool's pin placer and are in no
bit order, and the chip reads the position of each bit from the abstract.
Only ``clk`` is fixed by the floorplan. The supply pins are the M7 straps
given under Power.

Port budgets are counted from the mean arrival of the port's clock at the
block's registers. They assume that the chip's tree delivers the edge to
the neighbouring block's registers at the same time. Every input is
taken as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded with
10 fF. The shift mode keeps the functional budgets on the link ports.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - side, layer
     - y (um)
     - domain
     - budget, functional mode
     - budget, shift mode
   * - ``clk``
     - in
     - west, M4
     - 75.756
     - clock root
     -
     -
   * - ``rst_n``
     - in
     - west, M4
     - 109.932
     - asynchronous
     - reaches every register within 1241.2 ps of the pin
     - within 10 ns
   * - ``in_valid``
     - in
     - west, M4
     - 92.268
     - ``clk``
     - input delay 0 to 500 ps
     - as functional
   * - ``in_ready``
     - out
     - west, M4
     - 92.652
     - ``clk``
     - output delay 0 to 500 ps
     - as functional
   * - ``in_data[95:0]``
     - in
     - west, M4
     - 90.060 to 125.676
     - ``clk``
     - input delay 0 to 500 ps
     - as functional
   * - ``test_mode``
     - in
     - west, M4
     - 110.220
     - static
     - held at 0
     - held at 1
   * - ``scan_en``
     - in
     - west, M4
     - 110.796
     - static
     - held at 0
     - held at 1
   * - ``scan_in[25:0]``
     - in
     - west, M4
     - 143.628 to 146.988
     - ``clk``, bit 25 ``oe_clk``
     - input delay 0 to 500 ps
     - input delay 0 to 3 ns
   * - ``oe_clk``
     - in
     - east, M4
     - 110.796
     - clock root
     -
     -
   * - ``oe_rst_n``
     - in
     - east, M4
     - 109.356
     - asynchronous
     - reaches every register within 1551.5 ps of the pin
     - within 10 ns
   * - ``out_valid``
     - out
     - east, M4
     - 110.412
     - ``oe_clk``
     - output delay 0 to 700 ps
     - as functional
   * - ``out_ready``
     - in
     - east, M4
     - 110.508
     - ``oe_clk``
     - input delay 0 to 700 ps
     - as functional
   * - ``out_data[95:0]``
     - out
     - east, M4
     - 95.532 to 134.796
     - ``oe_clk``
     - output delay 0 to 700 ps
     - as functional
   * - ``scan_out[25:0]``
     - out
     - east, M4
     - 95.724 to 99.948
     - ``clk``, bit 25 ``oe_clk``
     - output delay 0 to 700 ps
     - output delay 0 to 3 ns
   * - ``VDD``, ``VSS``
     - inout
     - over the block, M7
     - 2.151 to 149.319
     - supply
     -
     -

``out_data[95:94]`` are always low, because both kinds of word that leave
the block have zero there. ``in_ready`` falls straight from the assertion
of ``rst_n`` and ``out_valid`` from that of ``oe_rst_n``, without a clock
edge. Both outputs therefore have an asynchronous arc from their reset
pin.

Clocks
------

``clk`` and ``oe_clk`` each drive their own tree of LVT buffers from their
pin, ``clk`` on the west edge and ``oe_clk`` on the east edge. The clock
gates are part of the ``clk`` tree, and the SRAM clock pins
hang on it at the registers' depth. The insertion delay below is the
latest arrival of the rising edge at a register or SRAM clock pin, with
the 5% late derate, and the skew is the spread of those arrivals. The
chip balances ``clk`` against the book builder's registers and ``oe_clk``
against those of order entry with these figures. The specification bounds
the ``clk`` insertion delay by 350 ps and its skew by 80 ps, and sets no
bound for ``oe_clk``.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - sinks
     - corner
     - earliest arrival
     - insertion delay
     - skew
     - run
   * - ``clk``
     - 1241.2 ps (805.664 MHz)
     - 10,947
     - SS
     - 275.8 ps
     - 320.7 ps
     - 44.8 ps
     - ``make clock-report``, 78a0d69
   * - ``clk``
     -
     -
     - FF
     - 163.3 ps
     - 192.8 ps
     - 29.5 ps
     - ``make clock-report``, 78a0d69
   * - ``oe_clk``
     - 1551.5 ps (644.531 MHz)
     - 119
     - SS
     - 156.2 ps
     - 164.8 ps
     - 8.6 ps
     - ``make clock-report``, 78a0d69
   * - ``oe_clk``
     -
     -
     - FF
     - 86.8 ps
     - 92.6 ps
     - 5.7 ps
     - ``make clock-report``, 78a0d69

The latest ``clk`` sink at both corners is the clock pin of the lane 0
price table. The mean arrival at the registers, which is the reference of
the port budgets, is given under Timing models.

The two clocks are asynchronous, and their only crossing lies inside the
block. The FIFO between the domains holds eight words, its Gray pointers
cross through two-stage synchronizers, and its storage is read only under
the synchronized write pointer. Each reset reaches the other domain
through a reset synchronizer followed by two plain flops.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - constraint
   * - ``clk``
     - ``oe_clk``
     - FIFO write pointer, storage words
     - maximum delay 1241.2 ps without clock latency, no hold check
   * - ``oe_clk``
     - ``clk``
     - FIFO read pointer, acknowledgement toggle
     - maximum delay 1241.2 ps without clock latency, no hold check

The chip times no path between ``clk`` and ``oe_clk`` through the block.
When the block is timed flat from its netlist and parasitics, the chip
keeps these maximum delays from ``views/ipe_func.sdc``. A declaration of
the two clocks as asynchronous clock groups would drop them.

Resets
------

``rst_n`` (core) and ``oe_rst_n`` (order entry) are active low and assert
asynchronously. In its own domain each reset releases two clock edges
after it rises, and in the other domain it asserts within two edges of
that domain's clock. Both clocks must run while a reset is asserted,
because the minimum lengths are counted in clock edges. At power-up both
resets are asserted together, and they can be released in either order.
The derivation is given in the specification, Clocks, resets and
crossings, and the full behaviour in the interface description, Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - west link
     - east link
   * - ``rst_n`` alone
     - 8 ``clk`` periods (9.93 ns)
     - ``in_ready`` falls at once and stays low until the 256-cycle table
       clear after the release has finished. Every word inside the core
       is lost.
     - Within two ``oe_clk`` edges the FIFO read side is emptied. A word
       already in the output register is still offered until taken.
   * - ``oe_rst_n`` alone
     - 8 ``oe_clk`` periods (12.41 ns)
     - Book updates are still accepted and priced, and their quotes are
       dropped until the core sees the release. An edge write is held at
       the ingress, with ``in_ready`` low while it occupies the register.
     - ``out_valid`` falls at once and the offered word is withdrawn.
       A pending acknowledgement is sent again after the release, and one
       transferred just before the fall can be as well.

Scan
----

The block has 26 scan chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, holds flops of one clock domain only, and ends on no
synchronizer's first stage. Every flop is on a chain except the eight
asynchronously cleared flops of the four reset synchronizers. The
specification limits a chain to 500 flops, and release 1.1 kept 480.
Release 1.2 adds 1,107 ``clk`` flops, which do not fit the 25 ``clk``
chains at 480 with the ports frozen, so 24 of them hold 482 flops and one
476 (``views/eco1/ipe_scan_chains.txt``). The chip's shift of a pattern
is two cycles longer than for 1.1. The polarity is that of
``scan_out`` against the bit shifted in, and it follows the repair
buffers of the layout, so ``views/ipe_scan_chains.txt`` is the reference
for each layout.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - polarity
     - run
   * - 0, 1 and the odd chains 3 to 23
     - ``clk``
     - 437
     - inverted
     - ``make scan-shift``, 78a0d69 netlist
   * - even chains 2 to 24
     - ``clk``
     - 438
     - true
     - ``make scan-shift``, 78a0d69 netlist
   * - 25
     - ``oe_clk``
     - 115
     - inverted
     - ``make scan-shift``, 78a0d69 netlist

.. list-table::
   :header-rows: 1

   * - signal
     - functional operation
     - shift
   * - ``test_mode``
     - low
     - high, so the reset synchronizers pass ``rst_n`` and ``oe_rst_n``
       straight through
   * - ``scan_en``
     - low
     - high, which selects the scan inputs and opens every clock gate
   * - ``rst_n``, ``oe_rst_n``
     - as in operation
     - held high
   * - ``clk``, ``oe_clk``
     - their functional periods
     - both 10 ns (100 MHz) from the tester
   * - ``scan_in``, ``scan_out``
     - ``scan_in`` ignored
     - 3 ns of the shift period on each side for the tester and the
       chip's scan routing

``test_mode`` and ``scan_en`` are set before the clocks start in a mode and
are held there. The constraints cover the shift only. A capture cycle,
with ``test_mode`` high and ``scan_en`` low, is not constrained.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and its supply pins
are its M7 straps. The grid runs over the whole core and over the
macros.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch on each rail
     - ``VDD`` centres
     - ``VSS`` centres
     - extent
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - y = 2.430 + 0.54 k
     - y = 2.160 + 0.54 k
     - x 2.160 to 222.804
   * - M5
     - vertical
     - 0.12 um
     - 2.16 um
     - over the core and over each SRAM
     - over the core and over each SRAM
     - y 2.1 to 149.3
   * - M6
     - horizontal
     - 0.288 um
     - 4.32 um
     - y = 3.160 + 4.32 k, k = 0 to 33
     - y = 3.544 + 4.32 k, k = 0 to 33
     - x 3.1 to 222.4, but over the adjacency pair (x 89.7 to 106.5 and
       118.5 to 135.2) between y 62.2 and 86.2
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - x = 4.16 + 10.8 k, k = 0 to 20
     - x = 4.80 + 10.8 k, k = 0 to 20
     - y 2.151 to 149.319

The block is fed by power bumps that land on its M7 straps, because the
chip has no layer above M7. Each bump must land on a strap of its own net
only. No landing pad wider than a strap can be drawn, because the ``VDD``
and ``VSS`` straps stand in pairs 0.096 um apart, so the IR analysis feeds
each bump at one point, the point of its strap nearest to the bump's
centre. The analysis took the bump pattern below, which the chip must
therefore provide. Each rail has its own array at a pitch of 40 um in x
and y. The ``VSS`` array stands in the columns of the ``VDD`` array and is
offset from it by half a pitch in y, so a ``VDD`` and a ``VSS`` bump stand
20 um apart in each column. The arrays are centred on the straps. The
pitch and the offset are requirements on the chip, and its bump rules must
allow two bumps 20 um apart, which was not checked. With the former
pattern, ``VSS`` offset by half a pitch in x as well, the same grid drops
2.84% on ``VSS`` (IR drop record, VSS against VDD). A chip whose bumps land
elsewhere must repeat the analysis with its own feed points.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres x
     - bump centres y
     - bumps
     - feed points on M7
   * - ``VDD``
     - 12.48 + 40 i, i = 0 to 5
     - 5.735 + 40 j, j = 0 to 3
     - 24
     - 24
   * - ``VSS``
     - 12.48 + 40 i, i = 0 to 5
     - 25.735 + 40 j, j = 0 to 3
     - 24
     - 24

The power figure is taken at the typical corner over the bench workload.
The SRAM has a typical view only, and the specification adds 5 mW to each
SRAM on top of its view for the IR analysis. Most of the block's power
therefore rests on an estimate. The static drop is analysed at that power.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - block power at the workload (estimate)
     - 48.1 mW
     - sign-off, 78a0d69
   * - of which SRAMs (estimate)
     - 43.9 mW, about 13.9 mW of their typical view plus the 30.0 mW added
     - sign-off, 78a0d69
   * - of which standard cells
     - 4.1 mW
     - sign-off, 78a0d69
   * - static drop, each bump fed at one point
     - 1.96% (13.8 mV) on ``VSS``, 1.57% (11.0 mV) on ``VDD``, worst at
       a clock buffer of the frontier (116.53, 41.04 and 41.31)
     - sign-off of release 2.3, commit 1e150dc

The specification limits the static drop to 3% of the supply on each
rail.

Timing models
-------------

The block is timed at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) with
extracted parasitics, a 5% on-chip variation derate on cells and nets
(late 1.05, early 0.95), 40 ps of setup and 10 ps of hold uncertainty.
The SRAM has a typical view only, which serves both corners with twice the
derate. Every slack on a path through an SRAM is therefore an estimate.

The models carry the 5% derate in their check arcs (setup, hold, pulse
width and period) and not in their delay arcs (clock to output, the
reset arcs and the clock tree). The chip therefore derates the block's
cell delays as its own, late 1.05 and early 0.95, and does not derate the
block's checks (``set_timing_derate -cell_check`` stays at 1.0 for it).
The check arcs leave out the clock uncertainty, which the chip adds as
for its own registers. The block must be timed with propagated clocks,
because with ideal clocks the timer takes its insertion delay off the
clock-to-output arcs. The clock-to-output tables are written again from
flat timing of the block, with load points 3 fF apart up to 24 fF of
external load and at the chip's 10 fF, because the writer's own points lie
on either side of the chip's load and the delay is concave in the load.
Read back this way against flat timing of the netlist and SPEF, with
every output loaded with 5, 10 or 20 fF, every port arc of both models,
each clock of a port on its own, agreed within 0.5 ps at SS and 0.3 ps
at FF or was pessimistic, and none gave more than 0.08 ps of slack above
flat timing (run records Hand-off views and Timing models of the six-lane
derivative).

The reset ports are bounded in ``views/ipe_func.sdc`` by a maximum delay
of one period of their clock from the port to each register, without the
clock latency. A model's setup arc counts from the clock pin and takes the
capture latency off, so the setup arcs of ``rst_n`` and ``oe_rst_n`` are
written from flat timing of the block instead. Each is the worst delay
from the pin to a register of its clock plus that register's setup or
recovery time, and does not change with the clock's slew at the pin.
With the bound of the SDC view applied at the chip, the models give each
reset the slack of flat timing, so the chip can time its reset nets into
the block from the models alone. Without the bound, a chip that times a
reset as an ordinary input of its clock checks the same arcs against the
clock edge at the block's pin, with the setup uncertainty. No port arc
passes through an SRAM, because ``in_data`` is registered before any
table read and ``out_data`` leaves from the output register, but the
``clk`` arcs carry the tree that ends on the SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - setup slack, functional, SS / TT / FF
     - +70.2 / +311.5 / +392.1 ps
     - sign-off, 78a0d69
   * - hold slack, functional, SS / TT / FF
     - +40.7 / +24.0 / +12.7 ps
     - sign-off, 78a0d69
   * - setup slack, shift, SS / FF
     - +6,671 / +6,824 ps
     - sign-off, 78a0d69
   * - mean arrival of ``clk`` at the registers, SS / FF
     - 266.7 / 163.1 ps
     - sign-off, 78a0d69
   * - skew at the port registers, clock slew
     - 26.8 ps, 38.7 ps
     - sign-off, 78a0d69

Routing over the block
----------------------

The chip's top layer is M7, the same as the block's, and it has no layer
above the block. M1 to M6 carry the block's rails, straps and wiring over
the whole core, and the abstract closes them except within 5 um of the
edges. On M7 the abstract holds the block's own shapes less the straps,
with every gap too narrow for a wire closed. The chip may route over the
block on M7 in the room that is left, with its own wires at the minimum
spacing of the straps and shapes.

.. list-table::
   :header-rows: 1

   * - layer
     - use in the block
     - run
   * - M1, M2
     - supply rails along the rows, cell pins, signal wiring on M2
     -
   * - M3, M4
     - signal wiring, supply fill on M3 along the rows, the signal pins on
       M4
     -
   * - M5
     - supply straps, signal wiring
     -
   * - M6
     - supply straps on 19.2% of the tracks, signal wiring, the ``clk``
       trunk
     - ``make check-targets``, 78a0d69
   * - M7
     - supply straps and pins on 12.9% of the tracks, signal wiring, the
       ``clk`` trunk. The obstructions cover 3.9% of the die, 1,056 of the
       3,515 tracks are free from edge to edge, and 76.1% of the track
       length is free.
     - ``make check-targets``, ``make views``, 78a0d69

Six-lane derivative
-------------------

The derivative ``ipe_l6`` has six pricing lanes and eight SRAM macros,
one book update every 16 cycles at the shortest, with the ports, word
formats, functions and port timing of release 1.2 and 33 scan chain ports
(interface description, Six-lane derivative). Release 2.0 is commit
1db2dda, release 2.1 the build inputs of commit a07c62d and release 2.2
those of commit fa06002. Release 2.3, the build inputs of commit 1e150dc,
keeps 2.0's outline, pins, ports, clocks, modes and constraints and 2.1's
RTL and 2.2's placement, with the power grid of Power and bumps (below),
and its figures below are those of its closing run where they are marked
so (run record Releases, Release 2.3); the others are 2.0's.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout (SRAMs as ``fakeram_256x128`` cells without layout)
     - ``build/l6/views/ipe.gds``
   * - abstract
     - ``views/l6/ipe.lef``
   * - timing models, SS and FF
     - ``views/l6/ipe_SS.lib``, ``views/l6/ipe_FF.lib``
   * - netlist with scan flops and stitched chains
     - ``build/l6/views/ipe.v``
   * - parasitics
     - ``build/l6/views/ipe_nominal.spef``
   * - constraints, functional and shift
     - ``views/l6/ipe_func.sdc``, ``views/l6/ipe_shift.sdc``
   * - scan chains
     - ``views/l6/ipe_scan_chains.txt``

The timing models are written as those of release 1.1 (Timing models,
above), with the output tables at loads 2 fF apart up to 18 fF. Read back
on release 2.3's layout with every output loaded with 5, 10 or 20 fF, no
arc gives more than 0.4 ps of slack above flat timing at SS (0.2 ps at
FF), against 0.5 ps allowed (run record Timing models of the six-lane
derivative).

``out_data[89]`` is the one output whose timing depends on another port's
load. Its register drives ``scan_out[32]`` directly, since the ``oe_clk``
chain ends there, and ``out_data[89]`` through an inverter and its port
buffer. Its model arcs assume that ``scan_out[32]`` carries the same
external load as ``out_data[89]``, as the constraints' 10 fF on every
output does. Each fF more on ``scan_out[32]`` makes ``out_data[89]`` later
than its model by about 3.9 ps early and 5.1 to 5.7 ps late at SS, so the
chip must load ``scan_out[32]`` no more than ``out_data[89]``, or time the
pair flat.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 265.842 by 178.740 um (47,516.6 um2), the core 261.522 by
174.420 um inside a margin of 2.16 um. The eight macros stand in one row
along the south edge in five groups, [P0 P1] [P2] [A0 A1] [P3] [P4 P5],
with a 12 um channel at each group's pin edges (specification,
Six-lane derivative, Floorplan and physical plan of the derivative). Every
signal pin is a rectangle of 0.084 by 0.024 um on M4 at the die edge, at
x 0 to 0.084 on the west edge and x 265.758 to 265.842 on the east edge.
Bus bits are in no bit order, and the chip reads each bit's position
from the abstract. The port budgets and driving and load assumptions
are those of release 1.1 (Pins, above).

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - side
     - y (um)
   * - ``clk``
     - in
     - west
     - 89.388
   * - ``in_valid``, ``in_ready``
     - in, out
     - west
     - 90.732, 91.212
   * - ``in_data[95:0]``
     - in
     - west
     - 90.060 to 151.692
   * - ``scan_en``, ``rst_n``, ``test_mode``
     - in
     - west
     - 135.948, 144.684, 145.068
   * - ``scan_in[32:0]``
     - in
     - west
     - 91.500 to 173.964
   * - ``oe_clk``, ``oe_rst_n``
     - in
     - east
     - 148.332, 144.012
   * - ``out_valid``, ``out_ready``
     - out, in
     - east
     - 151.308, 151.404
   * - ``out_data[95:0]``
     - out
     - east
     - 98.604 to 163.020
   * - ``scan_out[32:0]``
     - out
     - east
     - 98.796 to 102.924
   * - ``VDD``, ``VSS``
     - inout
     - over the block, M7
     - 46 and 45 straps of 0.544 um at a pitch of 5.76 um, the first at x
       3.888 (VDD) and 4.528 (VSS)

Power and bumps
~~~~~~~~~~~~~~~

The grid has the layers of release 1.1 (Power, above), with M6 straps of
0.416 um at 4.59 um and the M7 straps in pairs at 5.76 um, and the supply
pins on the M7 straps. The straps take 24.0% of the M6 and 23.4% of the M7
tracks. The derivative is fed by 35 bumps on one 40 um grid, VDD and
VSS alternating like a checkerboard (18 VDD, 17 VSS, 7 columns by 5 rows,
x 13.76 + 40 i and y 9.37 + 40 j, centred on the straps), so that no two
bumps are closer than 40 um. Each bump must land on an M7 strap of its own
net only, with no landing pad, and the IR analysis feeds it at the point of
that strap nearest to its centre. The chip must place its bumps on this
pattern, or give each rail at least the same feed. With that feed the
static drop is 2.57% (18.0 mV) on ``VSS`` and 2.55% (17.8 mV) on ``VDD``,
both worst at the middle of ``u_adjacency_0`` (118.52, 44.06 um), against
the limit of 3% (sign-off of release 2.3, commit 1e150dc).

Clocks and crossings
~~~~~~~~~~~~~~~~~~~~

``clk`` enters at the middle of the west edge and drives a tree of SLVT
buffers, ``oe_clk`` enters on the east edge. The insertion delay is the
latest arrival of the rising edge at a register or SRAM clock pin with the
5% late derate, and the skew the spread of those arrivals (``make
l6-clock-report``, release 2.3's layout, in its closing run):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - earliest arrival
     - insertion delay
     - skew
   * - ``clk``
     - SS
     - 15,020
     - 265.5 ps
     - 335.7 ps
     - 70.2 ps
   * - ``clk``
     - FF
     - 15,020
     - 177.0 ps
     - 229.3 ps
     - 52.3 ps
   * - ``oe_clk``
     - SS
     - 127
     - 172.7 ps
     - 182.7 ps
     - 10.0 ps
   * - ``oe_clk``
     - FF
     - 127
     - 104.4 ps
     - 115.8 ps
     - 11.4 ps

The clocks are asynchronous, and two FIFOs cross between them inside the
block: the word FIFO of 8 entries and the lead FIFO of 2 entries, both
with Gray pointers through two-stage synchronizers and storage read only
under a synchronized pointer, beside the acknowledgement toggle. Both are
covered by the maximum delays of ``views/l6/ipe_func.sdc``: 1241.2 ps
from ``clk`` to ``oe_clk`` and back, without clock latency and with no
hold check. A chip that times the block flat keeps these bounds, and a
declaration of the clocks as asynchronous groups would drop them. The
order of words on the east link (every word after every earlier lead
quote) holds whatever the synchronizers' delays, which a proof of the
egress with both clocks free shows (run record Six-lane derivative:
egress proof and synchronizer jitter). From release 2.1 the word FIFO
stores words written after an unread lead quote and shows the
``oe_clk`` side a write pointer that stops at the lead quote's place
until it has been read, then catches up one entry a ``clk`` cycle, so
every pointer that crosses moves by one Gray step at a time.

Resets
~~~~~~

The resets are those of release 1.2 (Resets, above), with both FIFOs
emptied by either reset. Their minimum lengths hold at the nominal clock
periods. At ``oe_clk`` periods of 300 ps and 4.9648 ns, with ``clk`` at
its nominal period, the testbench's reset tests pass with each reset held
for 8 periods of the slower clock, and at 300 ps the table's lengths fail
(design review of the derivative, L6E-7). Other ratios were not run.

Scan
~~~~

The derivative has 33 chains, ``scan_in[i]`` to ``scan_out[i]``. Chains
0 to 31 hold the ``clk`` flops, 469 each in releases 2.1 to 2.3 (468 or 469 in 2.0), and chain 32 the 123
``oe_clk`` flops. Every flop is on a chain except the eight cleared flops
of the reset synchronizers, and no chain ends on a synchronizer's first
stage. The chains are formed along the clock tree after it is built, so
their first and last flops lie anywhere in the block and their ports'
nets are longer than in release 1.1. The polarity of each chain follows
the layout, and ``views/l6/ipe_scan_chains.txt`` is the reference (24
``clk`` chains and the ``oe_clk`` chain inverted). The shift mode is that
of release 1.1, both clocks at 10 ns with 3 ns on each side of the scan
ports.

Rates and bounds
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - update interval, workload and back-to-back run of 72 live paths
     - 15 cycles (requirement 16)
     - testbench, closing run
   * - first quote of a one-hop path, and under egress load
     - 10.91, and 10.85 to 12.00 cycles (requirement 15)
     - testbench, closing run
   * - words moved under quote load, lead quotes 90 cycles apart
     - one per ``oe_clk`` cycle
     - testbench (``test=egress_load``)
   * - quotes an update within the required interval, a lead quote in each
     - 12, one word each ``oe_clk`` cycle (release 2.0: 11, and 12 took
       16.67 cycles)
     - testbench (``test=lead_rate``, 11 and 12 quotes)
   * - idle ``oe_clk`` cycles under load at 200 ppm
     - at most 2 in 1,000, a characterization
     - testbench (``test=link_idle``)
   * - a word behind an unread lead quote is shown to the ``oe_clk`` side
     - within 11 ``clk`` cycles once the lead quotes before it have been
       loaded for output
     - proof of the egress
   * - a word leaves after it is shown, ``out_ready`` high
     - within 12 ``oe_clk`` cycles, cycles in which a lead quote leaves
       not counted
     - proof of the egress
   * - a lead quote leaves after its write, ``out_ready`` high
     - within 6 ``oe_clk`` cycles
     - proof of the egress

Open items of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The route stage's global route keeps 6 to 61 gcell edges over capacity
  after repair at the six placement draws of release 2.3 (140 in all; 85
  in 2.2, 82 in 2.1), and the layout is routed in detail over them with no
  violation (``signoff/pending``). At the own draw 33 of the 61 lie at the
  edges of price table P3, where the egress and FIFO are split across the
  table, and 19 in the logic above the macro row.
* The model of ``out_data[89]`` holds only while ``scan_out[32]`` carries
  no more external load than ``out_data[89]`` (Six-lane derivative,
  above).
* The mutants 23 and 110 of the ranking are not proved unobservable
  (run record Six-lane derivative: surviving mutants).

Estimates, checks not run and open items
----------------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - sign-off
     - Release 1.1 (6f36756) passed the whole sign-off with every own
       check, but misses the one-hop bound under egress overload and can
       send an acknowledgement ahead of a full quote queue. Release 1.2,
       its functional ECO, is signed off as the README states, and
       nothing stands in ``signoff/pending``.
   * - ECO cost
     - The ECO copied the cones of 1,814 endpoints, about 1,000 more than
       the change needs, because synthesis of the patched RTL rebuilt
       logic that the change does not touch. 7,929 released cells were
       removed and 11,776 added.
   * - ECO routing
     - The incremental global route of the changed nets ends with 32
       gcell edges over capacity inside the router's reserve, and the
       detailed route with none. The released route stage allows none.
   * - reserve
     - No bench run makes a reserve cycle wait (the used credits at a
       reserve issue reached 39 of the limit 40), so the reserve limit's
       compare never binds in simulation. A mutant of the frontier's
       ``update_ready`` survives, because with the reserve no word waits
       in the ingress while the frontier is busy.
   * - SRAM view
     - Timing through the SRAMs, their clock pin load, 43.9 mW of the
       block's power and the static drop rest on a typical-only view.
   * - SRAM layout
     - The kit has no layout for ``fakeram_256x128``. The GDS holds the six
       SRAMs as black boxes with their abstract pins only, and the chip
       merges the memory layout it is given. DRC and LVS of the block took
       the SRAMs as their LEF pins.
   * - DRC
     - The sign-off deck ran on 74 of the die's 368 windows, as the
       sign-off command draws them, with 64,785 markers in 15 rules that
       stock blocks break too.
   * - power
     - The activity comes from a simulation without cell delays, so glitch
       power is left out. Power is given at the typical corner only.
   * - IR drop
     - Static only, with the bump pattern of Power and one feed point a
       bump. Dynamic drop and current density were not analysed. ``VSS``
       keeps 1.04% of margin. The pattern puts a ``VDD`` and a ``VSS`` bump
       20 um apart, which was not checked against a bump rule.
   * - parasitics
     - One extraction serves every corner.
   * - timing models
     - The reset arcs and the clock-to-output tables are written from flat
       timing of the block, and the chip-level read-back compared them
       only at zero slew, the output tables at 5, 10 and 20 fF. Above
       40 fF of external load the output tables keep the writer's own
       points, and interpolation there was not compared. The models
       were read back at SS and FF in the timing tool, but the abstract
       was not used in a chip-level route or DRC.
   * - scan
     - Capture is not constrained and no test patterns or fault coverage
       were made. The shift check runs without cell delays and with the
       kit's RVT models for every flavour.
   * - resets
     - The sign-off's crossing check lists the use of each reset within its
       own domain as a scheme of its own, and does not verify it.
   * - clock tree
     - The double-width rule of the ``clk`` trunk could not be drawn on M6
       and M7. The trunk has double spacing at minimum width, and part of
       it is tapered (run record Clock tree and routing).
   * - routing
     - Both global routes end with no edge over capacity at four and at
       eight threads with the placer's own draw, but 1 and 16 edges stay
       over capacity at placement seeds 2 and 3, which stops the route
       stage. The adjacency pair's M6 bands are the tightest places (the
       specification, Floorplan, and run record Global route margin).
   * - pins
     - The pin placer sets every pin but ``clk``, and a redone layout can
       move them.
   * - mutants
     - Three mutants of the ranking's first-flag merge survive. Under the
       ranking rule their lanes never carry a first candidate, so no port
       shows them (run record Testbench gaps).

The findings of the design review are each covered by a bench test or a
flow step (see Design review), and none of them is open.
