Egress under quote load
=======================

The bench run ``test=egress_load`` loads the egress beyond its rate.
Instrument 1 has eight edges to neighbours 2 to 9, and each neighbour has
eight edges to targets of its own (16 to 79), so every path of an update
is live, reaches a target that no other path reaches, and makes a quote.
Each update therefore makes 72 quotes. Sixty updates are offered back to
back with ``out_ready`` held high, and the rates are taken over the last
50 of them. At the shortest interval of 21 cycles this would make 3.4
quotes a cycle, against an egress that moves about half a word a cycle.
Every quote is checked against the reference model in order, and the run
also checks that the number transferred equals the number made, that the
interval is longer than the required 22 cycles, that the quotes held in
the block stay within 72 + 9 x ``LANES`` + 9, and that lead quotes
overtake. The sign-off command allows twelve runs, so the test is chained
behind ``test=heavy`` as ``+test=heavy+egress_load``.

The run passed in Verilator through the sign-off command and in the
simulator of ``tools/`` (``make bench``), with the same figures. From the
Verilator log:

::

   FIGURE egress_load_update_interval_cycles 135.00
   FIGURE egress_load_quotes_per_cycle 0.533
   FIGURE egress_load_quotes_per_oe_cycle 0.667
   FIGURE egress_load_lead_latency_cycles 23.35
   3528 quotes left in 6615 cycles (5292 oe_clk cycles) of 49 update intervals, 3528 made in them
   lead quote after 23.12 cycles on average and at most 23.35, over 60 updates
   59 lead quotes overtook, longest in_ready low 134 cycles, worst backlog 109 quotes (bound 117)

The egress moves 8 words in every 15 ``clk`` cycles, because queued words
enter the FIFO only while its write-side count is below ``FIFO_CAP`` and
that count falls only after the read pointer has crossed back. The quote
queue fills, the frontier pauses the issue of the update in hand for
credits, and the paused update holds the tables. ``in_ready`` then rises
for one cycle in each 135-cycle interval, which is 72 quotes at 0.533 a
cycle. No quote was lost, repeated or reordered, and each lead quote left
ahead of the queued quotes of the update before. The first issue cycle of
each update also waits for credits, so the lead quote took 21.8 to 23.4
cycles, beyond the 15-cycle bound, whose last condition does not hold
under this load.

.. list-table::
   :header-rows: 1

   * - figure
     - ``test=workload``, four lanes
     - ``test=egress_load``, four lanes
     - ``test=egress_load``, six lanes
   * - quotes an update
     - 4.2
     - 72
     - 72
   * - update interval (cycles)
     - 21.00
     - 135.00
     - 135.00
   * - quotes per ``clk`` / ``oe_clk`` cycle
     - 0.20 / 0.25
     - 0.533 / 0.667
     - 0.533 / 0.667
   * - worst lead quote latency (cycles)
     - 10.91
     - 21.75 to 23.43
     - 29.68 to 30.97
   * - worst backlog (bound)
     -
     - 109 (117)
     - 128 (135)

The four-lane figures are from the working tree on commit b63de9d, by
``signoff run signoff/ipe.toml --only design,bench --out
build/tb_load/so_bench -j 2`` and ``make BUILD=build/tb_load/b THREADS=2
bench``. The latency ranges cover ten ``oe_clk`` phases (``+seed=1`` to
``+seed=10``, standalone runs of the Verilator binary), and the interval
and rates were the same at every phase. The six-lane column is from a
copy of that tree with ``IPE_LANES`` set to 6 in ``rtl/ipe_lanes.vh``, run
in the simulator of ``tools/``, and no six-lane netlist was simulated. The workload's load is
computed from its summary line (984 quotes in 235 updates at 21 cycles).

The egress rate was measured only at the nominal clock periods, whose
ratio is exactly 5 to 4, and only with ``out_ready`` held high. Mutants
were not run. Eight changed copies of the bench each failed the run: a
quote lost, sent twice or swapped, a transfer counted twice, a backlog
bound of 60, 71 expected quotes, an interval limit of 200 cycles, and 60
overtakes required.
