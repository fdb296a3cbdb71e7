Runs
====

One row for each run that decided something, failed ones too. Setup and
hold slack are at the slow and fast corner with 5% derates; "not timed"
marks a stage that does not time hold. Area is the cell area reported by
the stage, macros excluded unless noted.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis, six lanes
     - bb07c56
     - synthesis
     - +19 (estimate)
     - not reported
     - not timed
     - none
     - none
     - 21,091 with macros
     - trial_synthesis.rst
   * - trial synthesis, four lanes
     - bb07c56
     - synthesis
     - +6 (estimate)
     - not reported
     - not timed
     - none
     - none
     - 15,429 with macros
     - trial_synthesis.rst
   * - bench, two-word ingress buffer
     - 2cc0bea
     - RTL simulation
     - latency 38.91 cycles (fail)
     -
     -
     -
     -
     -
     - admission_latency.rst
   * - bench, one-word ingress
     - 78ec708
     - RTL simulation
     - latency 10.91 cycles
     -
     -
     -
     -
     -
     - admission_latency.rst
   * - placement, six lanes
     - 2cc0bea (working tree)
     - placement, global route estimate
     - +13.1
     - 0
     - not timed
     - 0
     - not run
     - 22,789
     - placement.rst
   * - placement, four lanes
     - aef1f54
     - placement, global route estimate
     - +39.2
     - 0
     - not timed
     - 0
     - not run
     - 16,684
     - placement.rst

``runs/ipe_place.png`` is made by ``make runs/ipe_place.png`` from the
picture of the placed block.
