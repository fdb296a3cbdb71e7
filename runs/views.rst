Hand-off views
==============

The views were first built by ``make views THREADS=2`` from an older
layout, to check the scripts. A second build in another build folder gave
the six text views byte for byte, and ``signoff run signoff/ipe.toml
--only rebuilt`` passed 6 of 6 items against both builds. The figures
below are those of the final layout of commit 78a0d69, built by ``make
signoff`` from a clean clone, where the rebuilt check passed 6 of 6 items
against the committed views.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size
     - committed
   * - GDS, no shape above M7
     - ``ipe.gds``
     - 97.9 MB
     - no
   * - abstract
     - ``ipe.lef``
     - 423 kB
     - yes
   * - timing models, functional mode
     - ``ipe_SS.lib``, ``ipe_FF.lib``
     - 711 and 707 kB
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

Timing models against flat timing
---------------------------------

Each model was read once at the chip level, as the one cell of a wrapper
netlist with the block's ports, and every port arc was compared with flat
timing of the final netlist and SPEF at the same corner. Both sides read
the functional constraints without ``set_driving_cell``, with the port
delays counted from the clock edge at the port, because the reference
register of the block's port budgets does not exist at the chip level.
The worst differences (model arc less flat arc, ``model_check.txt``) were:

.. list-table::
   :header-rows: 1

   * - arc
     - SS, derates at the chip
     - FF, derates at the chip
     - SS, no derates
     - FF, no derates
   * - input setup (126 ports)
     - -219.6 ps (``rst_n``)
     - -131.5 ps (``rst_n``)
     - -219.6 ps
     - -131.5 ps
   * - input setup, reset ports left out
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - input hold (124 ports)
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - clock to output, late (122 ports)
     - +0.7 ps
     - +0.4 ps
     - -28.5 ps
     - -16.2 ps
   * - clock to output, early (122 ports)
     - -0.6 ps
     - -0.4 ps
     - +24.1 ps
     - +13.6 ps
   * - reset port to ``in_ready`` and ``out_valid``
     - +0.3 ps
     - +0.2 ps
     - -13.1 ps
     - -7.8 ps

Apart from the reset ports, every arc is within 0.7 ps of flat timing at
SS and 0.45 ps at FF, provided that the chip applies the constraints'
derates. The same SS comparison run entirely in OpenROAD, its model side
and its flat side, gave the same figures for the model and up to 6.4 ps
less delay on the flat side (``in_ready``), on which the model is
pessimistic.

The derate shows in the models as follows. Models written with every
derate set to 1.0 differed from the views in their setup arcs by up to
52.6 ps at SS (29.8 at FF), in their hold arcs by up to 32.4 ps (18.8),
and in the minimum pulse width and period. Their clock-to-output arcs,
the combinational reset arcs and the clock tree path arcs were equal to
the hundredth of a picosecond. The check arcs therefore carry the 5% derate
and the delay arcs carry none, so the chip must derate the block
instance's cell delays (late 1.05, early 0.95) and must not derate its
checks (``-cell_check``). The check arcs leave out the clock uncertainty,
which only the minimum period includes. With ideal clocks the timer takes
the block's insertion delay (the clock tree path arcs, 279 ps for ``clk``
and 141 ps for ``oe_clk`` at SS) off the clock-to-output arcs, so the
ports must be timed with propagated clocks.

The reset ports are bounded in the constraints by ``set_max_delay
-ignore_clock_latency`` from the port, which a model cannot express,
because its setup arcs are counted from the clock pin and include the
capture latency. Against flat timing the setup arc of ``rst_n`` is
optimistic by the latency (219.6 ps at SS, 131.5 at FF). In the first
build, on the older layout, that of ``oe_rst_n`` was pessimistic by up to
168.3 ps and flat timing of ``rst_n`` had 431.6 ps of slack at SS with no
input delay, so the reset inputs must be
held to the block's own bound (one period of their clock from the port)
rather than to the model.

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
and OpenSTA only at SS. The GDS holds the placement blockages as boxes on layer 26/0, which is
outside the kit's layer map, and the check passes them.
