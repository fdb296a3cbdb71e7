Hand-off views
==============

The views were first built by ``make views THREADS=2`` from an older
layout, to check the scripts. A second build in another build folder gave
the six text views byte for byte, and ``signoff run signoff/ipe.toml
--only rebuilt`` passed 6 of 6 items against both builds. The figures
below are those of the final layout of commit 78a0d69, built by ``make
signoff`` from a clean clone, where the rebuilt check passed 6 of 6 items
against the committed views. The sections GDS layers and Timing models
against flat timing give the views of the same layout built again by
``make views THREADS=4`` at commit ce82c32, after the changes
they describe. ``make views-update`` then copied the text views, and
``signoff run signoff/ipe.toml --only rebuilt --out build/signoff/rebuilt
-j 4`` passed 6 of 6 items against them.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size
     - committed
   * - GDS, no shape above M7, only layers of the kit's map
     - ``ipe.gds``
     - 97.9 MB
     - no
   * - abstract
     - ``ipe.lef``
     - 423 kB
     - yes
   * - timing models, functional mode
     - ``ipe_SS.lib``, ``ipe_FF.lib``
     - 712 and 708 kB
     - yes
   * - scan netlist
     - ``ipe.v``
     - 13.5 MB
     - no
   * - scan chains
     - ``ipe_scan_chains.txt``
     - 4.7 kB
     - yes
   * - parasitics of the kit's one RC corner
     - ``ipe_nominal.spef``
     - 76.4 MB
     - no
   * - constraints
     - ``ipe_func.sdc``, ``ipe_shift.sdc``
     - 114 kB each
     - yes

GDS layers
----------

The GDS merge reads the final DEF with the kit's technology file, whose
DEF reader also turns placement blockages into shapes. The kit's layer
map has no number for them, and the eight soft blockages of the macro
channels and corners were written to layer 26/0. The merge now leaves the
DEF's placement blockages and regions out, so the sign-off GDS
(``build/layout/ipe_final.gds``) and the hand-off GDS lose that layer and
nothing else. The view script fails when a layer of the GDS is named
neither by the kit's layer properties nor by the DEF layer map of its
technology file, or when a cell other than an SRAM black box has no
layout. Run by hand on the GDS of the unchanged merge, with the options
that ``make views`` gives it, it ended with exit status 1 and this line.

.. code-block:: text

   FAIL  kit layers (GDS): 36 of 37 layers in the map, outside it: 26/0 (8 shapes)

On a small GDS made for the test, with one shape on 26/0 and an empty
cell of another name beside an empty ``fakeram_256x128``, both the layer
check and the black-box check failed.

The layers below are listed by the view script (``build/views/gds_layers.txt``),
before the change on the GDS of commit 46d833b's merge and after it from
``make views``. Layer 235/0 holds the die outline. The technology file's
DEF layer map names it ``DIEAREA``, and the layer properties name only
235/5 for the outline. The six SRAMs are instances of the empty cell
``fakeram_256x128``.

.. list-table::
   :header-rows: 1

   * - layer/datatype
     - name in the kit's map
     - shapes before
     - shapes after
   * - 1/0
     - well drawing
     - 146,375
     - 146,375
   * - 1/251
     - well pin
     - 141,520
     - 141,520
   * - 2/0
     - fin drawing
     - 1,464,290
     - 1,464,290
   * - 3/251
     - P_SUB pin
     - 141,520
     - 141,520
   * - 7/0
     - Gate drawing
     - 1,592,698
     - 1,592,698
   * - 10/0
     - GCut drawing
     - 577,613
     - 577,613
   * - 11/0
     - Active drawing
     - 343,811
     - 343,811
   * - 12/0
     - Nselect drawing
     - 146,429
     - 146,429
   * - 13/0
     - Pselect drawing
     - 146,429
     - 146,429
   * - 16/0
     - LIG drawing
     - 802,306
     - 802,306
   * - 17/0
     - LISD drawing
     - 1,812,539
     - 1,812,539
   * - 18/0
     - V0 drawing
     - 4,465,830
     - 4,465,830
   * - 19/0
     - M1 drawing
     - 1,154,843
     - 1,154,843
   * - 19/251
     - M1 pin
     - 508,107
     - 508,107
   * - 20/0
     - M2 drawing
     - 870,373
     - 870,373
   * - 20/251
     - M2 pin
     - 35,309
     - 35,309
   * - 21/0
     - V1 drawing
     - 2,762,080
     - 2,762,080
   * - 25/0
     - V2 drawing
     - 381,010
     - 381,010
   * - 26/0
     - none
     - 8
     - none
   * - 30/0
     - M3 drawing
     - 698,595
     - 698,595
   * - 35/0
     - V3 drawing
     - 177,597
     - 177,597
   * - 40/0
     - M4 drawing
     - 322,856
     - 322,856
   * - 40/2
     - M4 label
     - 254
     - 254
   * - 40/251
     - M4 pin
     - 254
     - 254
   * - 45/0
     - V4 drawing
     - 144,434
     - 144,434
   * - 50/0
     - M5 drawing
     - 184,438
     - 184,438
   * - 55/0
     - V5 drawing
     - 36,352
     - 36,352
   * - 60/0
     - M6 drawing
     - 65,218
     - 65,218
   * - 65/0
     - V6 drawing
     - 51,762
     - 51,762
   * - 70/0
     - M7 drawing
     - 22,267
     - 22,267
   * - 70/2
     - M7 label
     - 2
     - 2
   * - 70/251
     - M7 pin
     - 42
     - 42
   * - 88/0
     - SDT drawing
     - 1,868,709
     - 1,868,709
   * - 97/0
     - SLVT drawing
     - 6,678
     - 6,678
   * - 98/0
     - LVT drawing
     - 22,268
     - 22,268
   * - 100/0
     - BOUNDARY drawing
     - 146,375
     - 146,375
   * - 235/0
     - DIEAREA
     - 1
     - 1

The abstract reads its M7 obstructions from the sign-off GDS and came out
byte for byte the same. The sign-off checks that read the GDS gave the
same result on both.

.. list-table::
   :header-rows: 1

   * - check
     - before, with layer 26/0
     - after
   * - drc
     - 3 of 3 items, 0 violations, 64,785 markers in 15 stock rules, on
       74 of 368 windows
     - the same, with the marker list byte for byte the same
   * - lvs
     - 7 of 7 items, 0 of 52,304 nets open, 0 shorts, 0 of 256 ports
       without their label
     - the same

The runs were ``signoff run signoff/ipe.toml --only drc,lvs --out
build/signoff/gds_before -j 4`` on the old GDS and the same command with
``--out build/signoff/gds`` on the new one. Both GDS files
held every wire, via and pin of the database and the same cells.

Timing models against flat timing
---------------------------------

Each model was read once at the chip level, as the one cell of a wrapper
netlist with the block's ports, and every port arc was compared with flat
timing of the final netlist and SPEF at the same corner. An arc is a
port, the clock of the register at its other end, the edge at the port
and the kind of check, so each clock of a port is compared on its own.
Both sides read the functional constraints without ``set_driving_cell``,
with the port delays counted from the clock edge at the port, because
the reference register of the block's port budgets does not exist at the
chip level. Paths that end inside the block at a gate input which the
case analysis blocks (four from each reset port, where ``test_mode`` is
held low) have no clock and are no arc. The comparison fails when an arc is missing on either side, or when
a model arc gives more than 0.5 ps of slack above flat timing with the
chip applying the constraints' derates, which covers interpolation in the
model's tables. The worst differences with the derates applied were
(``build/views/model_check.txt``, model arc less flat arc, and model slack
less flat slack):

.. list-table::
   :header-rows: 1

   * - arc
     - SS, worst
     - SS, optimism
     - FF, worst
     - FF, optimism
   * - input setup (126 ports), the reset ports included
     - +0.0 ps
     - +0.0 ps
     - +0.0 ps
     - +0.0 ps
   * - input hold (124 ports)
     - +0.0 ps
     - +0.0 ps
     - -0.0 ps
     - +0.0 ps
   * - clock to output, late (122 ports)
     - +0.7 ps (``in_ready``)
     - +0.2 ps (``scan_out[25]``)
     - +0.4 ps (``in_ready``)
     - +0.1 ps (``out_data[38]``)
   * - clock to output, early (122 ports)
     - -0.6 ps (``scan_out[10]``)
     - +0.0 ps
     - -0.4 ps (``scan_out[10]``)
     - +0.0 ps
   * - reset port to ``in_ready`` and ``out_valid``
     - +0.3 ps (``rst_n``)
     - -0.0 ps
     - +0.2 ps (``rst_n``)
     - +0.0 ps

No arc of either model is optimistic by more than 0.22 ps (``scan_out[25]``
at SS). The same SS comparison run entirely in OpenROAD, its model side
and its flat side, gave the same figures for the model and up to 6.4 ps
less delay on the flat side (``in_ready``), on which the model is
pessimistic. That run was made on the models before the reset arcs were
written from flat timing.

The derate shows in the models as follows. Models written with every
derate set to 1.0 differed from the views in their setup arcs by up to
52.6 ps at SS (29.8 at FF), in their hold arcs by up to 32.4 ps (18.8),
and in the minimum pulse width and period. Their clock-to-output arcs,
the combinational reset arcs and the clock tree path arcs were equal to
the hundredth of a picosecond. The check arcs therefore carry the 5% derate
and the delay arcs carry none, so the chip must derate the block
instance's cell delays (late 1.05, early 0.95) and must not derate its
checks (``-cell_check``). The comparison also reads each model with the
derates left off at the chip. The delay arcs are then short by the
derate, by up to 28.5 ps at SS and 16.2 ps at FF (``in_ready``), which is
why the chip must apply it, and the check arcs read the same as with the
derates. The check arcs leave out the clock uncertainty, which only the
minimum period includes. With ideal clocks the timer takes the block's
insertion delay (the clock tree path arcs, 279 ps for ``clk`` and 141 ps
for ``oe_clk`` at SS) off the clock-to-output arcs, so the ports must be
timed with propagated clocks.

Reset arcs
----------

The reset ports are bounded in the constraints by ``set_max_delay
-ignore_clock_latency`` from the port, which holds each path from the pin
to a register without the latency of the capture clock. The model writer
counts a setup arc from the clock pin and takes the capture latency off
it, and at the chip the same bound then compares the port with an arc
that is short by that latency. The comparison of each clock on its own
was run on the committed models of 78a0d69 and failed with eight
optimistic arcs. The earlier comparison took the worst arc of a port over
both clocks and showed only those of ``rst_n`` to ``clk``.

The view script now writes each setup table of a port under such a bound
again from flat timing in the same session (``flow/views_reset_arcs.tcl``).
Every entry is the worst delay from the port to a register of the
related clock plus that register's setup or recovery time, with the
derates of the constraints, computed at the entry's clock and port slews
and rounded up to 0.01 ps. The rows of each table came out equal, because
the bound leaves the clock out and the registers' clock slew is set by the
block's own tree. The script stops if a bound port reaches a register
without the bound, has a setup arc that flat timing lacks, or has flat
paths to a clock that the model gives no arc. The last two were seen to
stop the session on copies of the SS model with the ``clk`` table of
``rst_n`` for the falling edge taken out, and with its ``oe_clk`` table
marked as one for the falling edge.

.. list-table::
   :header-rows: 1

   * - port, clock, edge
     - SS, flat slack
     - SS, before
     - SS, after
     - FF, flat slack
     - FF, before
     - FF, after
   * - ``rst_n``, ``clk``, rise
     - 463.4 ps
     - +193.3 ps
     - 0.0 ps
     - 820.2 ps
     - +130.0 ps
     - 0.0 ps
   * - ``rst_n``, ``clk``, fall
     - 514.6 ps
     - +219.6 ps
     - 0.0 ps
     - 845.3 ps
     - +131.5 ps
     - 0.0 ps
   * - ``rst_n``, ``oe_clk``, rise
     - 1,137.0 ps
     - +116.1 ps
     - 0.0 ps
     - 1,181.2 ps
     - +72.0 ps
     - 0.0 ps
   * - ``oe_rst_n``, ``clk``, rise
     - 1,489.9 ps
     - +239.7 ps
     - 0.0 ps
     - 1,520.7 ps
     - +151.1 ps
     - 0.0 ps
   * - ``oe_rst_n``, ``oe_clk``, rise
     - 1,114.8 ps
     - -122.2 ps
     - 0.0 ps
     - 1,334.9 ps
     - -1.5 ps
     - 0.0 ps
   * - ``oe_rst_n``, ``oe_clk``, fall
     - 1,114.6 ps
     - -51.2 ps
     - 0.0 ps
     - 1,337.5 ps
     - -7.0 ps
     - 0.0 ps

Before and after are the model slack less the flat slack at the chip, so
a positive figure is optimistic. After the change every reset arc lies
within 0.01 ps of flat timing, on the pessimistic side. No other arc of
either model changed. The before figures came from the comparison
sessions of ``make views`` run on ``views/ipe_SS.lib`` and
``views/ipe_FF.lib`` of 78a0d69, and ``flow/views.py compare`` on them
ended with exit status 1 and lines such as this one.

.. code-block:: text

   optimistic: SS setup oe_rst_n clk rise: +239.74

Abstract
--------

The 254 signal pins are on M4 as placed, 128 on the west edge and 126 on
the east edge. VDD and VSS are supply pins (``USE POWER`` and ``USE
GROUND``) on their 21 M7 straps each, taken from the DEF's special nets.
M1 to M6 are closed over the block except within 5 um of its edges,
where their shapes are kept, because those layers carry the rails and
straps, and the layout tool's default abstract, whose shapes are grown
until they merge, blocks 56 to 93% of the die on them. M7 holds the layout's own shapes, less
the straps, with every gap that cannot take a wire closed, so that the
chip can route over the block between the straps. The chip can route nothing over the core on M1 to M6 (the obstructions
cover 91 to 96% of the die on each). On M7 they cover 3.9% of the die,
1,056 of the 3,515 M7 tracks are free from edge to edge, and 76.1% of the
track length is free.

Constraints
-----------

Both SDC views were written after reading the final layout and its SPEF
with both corners loaded, so each port budget refers to the register
nearest the mean clock arrival at both corners, and the views need no
sign-off helper. Read back on the final layout, each view gave the same
worst slack for every path group at both corners as the constraints it
came from.

Not checked
-----------

The abstract was read back in the layout tool and in OpenROAD but not
used in a chip-level route or DRC run. The models were read in OpenROAD
and OpenSTA only at SS. The comparison reads each reset table at the chip
only at zero slew on the clock and the reset pin. Its other entries rest
on flat timing in the view session and were not read back. The whole
sign-off was not run again after the GDS change, only its drc, lvs and
rebuilt checks.
