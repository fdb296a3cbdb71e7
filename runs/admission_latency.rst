One-hop latency and the ingress buffer
======================================

The first run of the testbench on the complete RTL (commit 2cc0bea, six
lanes) failed the one-hop latency bound in the sustained workload and in
the full-adjacency run.

::

   FIGURE update_interval_cycles 15.00
   FIGURE one_hop_latency_cycles 38.91
   BENCH FAIL workload

The updates were accepted exactly 15 cycles apart, but each waited behind
two earlier updates in the two-word ingress buffer before its hand-off, so
its first quote left 2 x 15 cycles late. Offering updates at the engine's
own pace (one every 15 cycles) gave a latency of 10.98 cycles, which
confirmed the cause.

The ingress now holds one word and takes a word from the link only when a
book update could be handed off in the next cycle, that is, when the
frontier is idle or in its second-last issue cycle (commit 78ec708). An
update can no longer wait behind another one, and the book builder sees
the engine's pace as back-pressure on ``in_ready``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - lanes
     - interval (cycles)
     - worst one-hop latency (cycles)
   * - workload, two-word buffer
     - 2cc0bea
     - 6
     - 15.00
     - 38.91 (fail)
   * - dense, two-word buffer
     - 2cc0bea
     - 6
     - 15.00
     - 37.76 (fail)
   * - workload, one word
     - 78ec708
     - 4
     - 21.00
     - 10.91
   * - dense, one word
     - 78ec708
     - 4
     - 21.00
     - 10.76

The same change made the order-entry reset run fail, because it assumed
that an update is taken at once during ``oe_rst_n`` while the previous
update still occupies the price tables; that expectation was corrected in
the testbench.
