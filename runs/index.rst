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
   * - first whole sign-off
     - e0fadeb
     - routed, GDS, sign-off
     - +68.9
     - 0
     - +12.5
     - 8 edges over adjusted capacity
     - 0
     - 8,816
     - first_signoff.rst
   * - second whole sign-off, IR drop
     - 6f4da78
     - sign-off
     - +68.9
     - 0
     - +12.5
     - as above
     - 0
     - 8,816
     - ir_drop.rst
   * - whole sign-off, clean checkout
     - feb0f06
     - sign-off, views
     - +61.8
     - 0
     - +11.6
     - as above
     - 0
     - 8,835
     - final_signoff.rst
   * - bench, egress under a quote load
     - working tree on b63de9d
     - RTL simulation
     - 0.533 quotes a cycle, interval 135 cycles
     -
     -
     -
     -
     -
     - egress_load.rst
   * - forced ECO rounds on a routed copy
     - 6f4da78 layout, working tree on b63de9d
     - ECO, sign-off slack
     - +68.9 (sign-off)
     - 0
     - -10.1 one round as before, +15.1 now
     - none
     - 0
     - not reported
     - eco.rst
   * - IR drop, point feed and pads
     - b63de9d layout of feb0f06
     - power and IR only
     -
     -
     -
     -
     -
     -
     - ir_drop.rst
   * - global route and hold trials
     - 6bc2c53 and working trees before it
     - global route
     - +67.3 (layout tool, routed)
     - 0
     - +13.8 (layout tool, routed)
     - 12 / 9 before, 0 / 0 after
     - 0
     - not reported
     - routing_closure.rst
   * - whole sign-off, clean checkout
     - 78a0d69
     - sign-off, views, own checks
     - +70.2
     - 0
     - +12.7
     - 0
     - 0
     - 8,517
     - closing_signoff.rst
   * - views of the final layout
     - 78a0d69
     - views
     -
     -
     -
     -
     -
     -
     - views.rst
   * - release 1.0, clean checkout and release bars
     - 6697fa9
     - sign-off, views, own checks, release bars
     - +70.2
     - 0
     - +12.7
     - 0
     - 0
     - 8,517
     - README, Status
   * - IR drop, VSS bumps in the VDD columns
     - layout of 78a0d69, feed points of commit f6c67a1
     - power, IR, grid, slack and electrical only
     - +70.2
     - 0
     - +12.7
     -
     -
     -
     - ir_drop.rst
   * - ECO stage restart from the routed database
     - 06009e2
     - ECO, final
     - 
     - 
     - 
     - 
     - 
     - 
     - eco.rst
   * - lead quote under egress load, traced
     - 42e10b2
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - lead_quote_latency.rst
   * - views: GDS layers and reset arcs
     - ce82c32
     - views, drc, lvs, rebuilt
     - 
     - 
     - 
     - 
     - 0
     - 
     - views.rst
   * - bench: ranking rule, re-sent acknowledgement, oe_clk at +-200 ppm
     - 4504b54
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - bench_gaps.rst
   * - global route margin, four and eight threads, seeds 2 and 3
     - 6f36756
     - route (global route)
     - 
     - 
     - 
     - 0, 0, 1, 16
     - 
     - 
     - routing_margin.rst
   * - release 1.1, clean checkout and release bars
     - 6f36756
     - sign-off, views, own checks, release bars
     - +70.2
     - 0
     - +12.7
     - 0
     - 0
     - 8,517
     - README, Status
   * - ECO 1 design trial, bench against the draft RTL
     - d6c7730
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - eco1.rst
   * - ECO 1 stage, ``make eco`` at four and eight threads
     - 9cf1ff1
     - final, GDS (the same DEF at both)
     - +46.3 (layout tool)
     - 
     - +10.0 (layout tool)
     - 32 edges inside the reserve
     - 0
     - 
     - eco1.rst
   * - ECO 1 sign-off, first whole run
     - 9cf1ff1
     - sign-off, own checks
     - +70.4
     - 0
     - +9.4
     - 
     - 0
     - 9,232
     - eco1.rst
   * - release 1.2, clean checkout and release bars of both levels
     - 3c8c6d9
     - sign-off, views, own checks, release bars
     - +70.4
     - 0
     - +9.4
     - 
     - 0
     - 9,232
     - README, Status
   * - derivative ipe_l6: trial synthesis, released egress
     - 94ad750
     - synthesis
     - +32 (estimate)
     - not reported
     - not timed
     - none
     - none
     - 21,664 with macros
     - l6_trial_synthesis.rst
   * - derivative ipe_l6: trial synthesis with the egress change
     - d2ec326
     - synthesis
     - +18 (estimate)
     - not reported
     - not timed
     - none
     - none
     - 21,707 with macros
     - l6_trial_synthesis.rst
   * - derivative ipe_l6: placement, the placer's own draw
     - working tree of e4c8613
     - placement
     - -3.1
     - -6.0
     - not timed
     - none
     - none
     - see record
     - l6_placement.rst
   * - derivative ipe_l6: global route at draws 1 to 6, clock nets on M4 to M7
     - working tree of e4c8613
     - global route
     - see record
     - see record
     - see record
     - 12 to 172 edges after repair
     - none
     - see record
     - l6_placement.rst
   * - derivative ipe_l6: first full pass, whole sign-off
     - working tree of e4c8613
     - sign-off, FAIL on record only
     - +39.3
     - 0
     - +12.9
     - 51 edges at global route
     - 0
     - 12,852
     - l6_first_pass.rst
   * - derivative ipe_l6: last layout, whole sign-off
     - working tree of e4c8613 with the flow of 3f99c7e
     - sign-off, FAIL on record only
     - +43.3
     - 0
     - +11.8
     - 12 edges at global route
     - 0
     - see record
     - l6_first_pass.rst
   * - closing run of the derivative's work, three levels side by side: ipe, ipe_eco1, ipe_l6
     - 60ba073
     - sign-off, SIGNOFF PASS for each
     - +70.2, +70.4, +43.3
     - 0
     - +12.7, +9.4, +11.8
     - ipe_l6: 12 edges at global route
     - 0
     - ipe_l6: see record
     - l6_first_pass.rst
   * - derivative ipe_l6: registered lane slot, placement at six draws
     - working tree of 81c60ee with the change of bf6dddd
     - placement
     - -15.3 to +32.6 over six draws
     - -189.8 at the own draw
     - not timed
     - none
     - none
     - 12,105.8 movable
     - l6_frontier_slot.rst
   * - derivative ipe_l6: scan chains along the clock tree, six draws
     - working trees of bf6dddd, then 3d2faa1
     - global route
     - see record
     - see record
     - +14.59 FF after the tree's repair, own draw
     - 10 to 50 edges after repair, 193 in all
     - none
     - see record
     - l6_hold.rst
   * - derivative ipe_l6: global route attempts on both netlists
     - working trees of 81c60ee and 2ec42c8
     - global route
     - see record
     - see record
     - see record
     - best 31 edges in all, not kept
     - none
     - see record
     - l6_route_closure.rst
   * - derivative ipe_l6: running books from two words, six draws
     - working tree of 9e73bed with the new l6/rtl.patch
     - global route, own draw to the final stage
     - -48.6 to +19.8 placed over six draws (kept setting)
     - not reported
     - not timed
     - 21 edges after repair in all (193 in release 2.0)
     - none
     - 21,389.1 synthesized
     - l6_route_closure.rst
   * - derivative ipe_l6: egress proof and jitter run
     - 3e2c5d0
     - proof, bench
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
     - l6_egress_proof.rst
   * - derivative ipe_l6: proofs of the surviving mutants
     - working tree of 81c60ee, then 3c011b9
     - proof
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
     - l6_mutants.rst
   * - closing run of release 2.0, three levels side by side: ipe, ipe_eco1, ipe_l6
     - 3d2faa1
     - sign-off, SIGNOFF PASS for ipe and ipe_eco1, FAIL for ipe_l6 (coverage error)
     - see record
     - 0
     - see record
     - ipe_l6: 10 edges after repair at global route
     - 0
     - ipe_l6: see record
     - README, Status
   * - closing run of release 2.0, three levels side by side: ipe, ipe_eco1, ipe_l6
     - 1db2dda
     - sign-off, SIGNOFF PASS for all three; ipe_l6 own checks 7 passed, 1 open (views-model-check); release bars pass for ipe and ipe_eco1, stopped unfinished for ipe_l6 (run of their own below)
     - ipe_l6: +44.2 (SS)
     - 0
     - ipe_l6: +11.0 (FF)
     - ipe_l6: 10 edges after repair at global route
     - 0
     - ipe_l6: die 47,516.6
     - release.rst, Release 2.0
   * - release bars of ipe_l6 for release 2.0, with make signoff-ipe_l6 side by side on one build
     - 9e73bed (build inputs of 1db2dda)
     - SIGNOFF PASS ipe_l6: 30 passed in both (record compared, 58 figures); own checks 7 passed, 1 open (views-model-check); 136 minutes
     - ipe_l6: +44.2 (SS)
     - 0
     - ipe_l6: +11.0 (FF)
     - ipe_l6: 10 edges after repair at global route
     - 0
     - ipe_l6: final DEF 5c148855...
     - release.rst, Release 2.0
   * - first closing run of release 2.1: three levels built side by side, ipe_l6 sign-off with --record, ipe and ipe_eco1 release bars
     - 9bf7e16 (first build d9bf029)
     - ipe_l6 SIGNOFF PASS (29 passed, record written); own checks on a copy 12 passed, 1 failed (views-model-check, row put back); ipe release bars PASS; ipe_eco1 release bars killed (out of memory)
     - ipe_l6: +44.8 (SS)
     - 0
     - ipe_l6: +12.0 (FF)
     - ipe_l6: 47 edges after repair (82 over six draws)
     - 0
     - ipe_l6: final DEF 292f282e...
     - release.rst, Release 2.1
   * - timing models of release 2.1's derivative layout: out_data[89] timed with scan_out[32] at its own external load, path reports of the table writer's step and of flat timing
     - working tree of cbeac62 on the first closing run's build
     - views, views-model-check; the old tables fail (up to +13.32 ps), the new ones pass (+0.2 ps at most); ipe and ipe_eco1 models byte for byte
     -
     -
     -
     -
     -
     -
     - l6_models.rst, An output behind another output's net
   * - derivative ipe_l6: global route of the own draw and draw 4 mapped with the pins held; trunk rule on M7 only and density 0.60 at six draws
     - working tree of 0dbefac
     - global route at six draws; neither attempt kept
     - placed: +7.5 to -46.1 (M7 rule), down to -94.8 (density 0.60)
     - not reported
     - not timed
     - 55 (M7 rule) and 279 (density 0.60) edges after repair over six draws, against 82
     - none
     - none
     - l6_route_closure.rst, Map with the pins held
   * - closing run of release 2.1: ipe and ipe_eco1 signed off from 0a18f47, ipe_l6 from a07c62d, each with --record, then the release bars of each level
     - 0a18f47 (ipe, ipe_eco1), a07c62d (ipe_l6)
     - ipe, ipe_eco1, ipe_l6 SIGNOFF PASS, own checks pass with none open (ipe_l6 13 of 13); release bars ipe and ipe_eco1 PASS, ipe_l6 PASS (30 passed, record 61 of 61 compared)
     - ipe_l6: +44.8 (SS)
     - 0
     - ipe_l6: +12.0 (FF)
     - ipe_l6: 47 edges after repair (82 over six draws)
     - 0
     - final DEFs 25effa4b..., cdc4bcc7..., 292f282e...
     - release.rst, Release 2.1
   * - timing models with output tables from flat timing, compared at 5, 10 and 20 fF: ipe, ipe_eco1 and ipe_l6 on their final layouts
     - working tree of 9e73bed
     - views, views-model-check; release 2.0's derivative tables fail at every corner and load
     -
     -
     -
     -
     -
     -
     - l6_models.rst
   * - derivative ipe_l6: reset tests at far clock ratios, and their bad inputs
     - working tree of 9e73bed
     - RTL simulation, pass at both ratios; bad inputs fail
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
     - l6_bench.rst, Far clock ratios
   * - derivative ipe_l6: frontier proofs with the registered slot's invariant
     - working tree of 9e73bed
     - proof, own and lower proved, hits undecided
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
     - l6_mutants.rst, Release 2.1
   * - IR drop of release 2.1's three layouts with one feed point a bump
     - cfcc22e
     - power and IR only; ``ipe_l6`` fails at 3.37% (``VSS``)
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
     - l6_ir_drop.rst, Feed at one point a bump
   * - derivative ipe_l6: six bump patterns on the 40 um rule
     - working tree of cfcc22e
     - power and IR only, 3.45% to 5.41% on the worse rail
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
     - l6_ir_drop.rst, Bump patterns
   * - derivative ipe_l6: M7 pairs at 5.4 um, layout and IR
     - working tree of aa0e976
     - final, IR 3.07% (``VSS``)
     - +32.8 (final stage)
     - 0
     - +13.7 (final stage)
     - 37 edges after repair
     - 0 router violations
     - 24,083 with macros
     - l6_ir_drop.rst, Grid
   * - derivative ipe_l6: M6 straps of 0.416 um, layout and IR
     - working tree of aa0e976
     - final, IR 2.96% (``VSS``)
     - +22.9 (final stage)
     - 0
     - +9.5 (final stage)
     - 12 edges after repair
     - 0 router violations
     - 24,067 with macros
     - l6_ir_drop.rst, Grid
   * - derivative ipe_l6: both, layout, IR and draws 2 to 6
     - working tree of aa0e976
     - final, IR 2.71% (``VSS``); draws to global route
     - +32.2 (final stage)
     - 0
     - +8.1 (final stage)
     - 30, 11, 6, 25, 9, 4 edges after repair
     - 0 router violations
     - 24,067 with macros
     - l6_ir_drop.rst, Grid
   * - CI on the derivative's new steps
     - 48134df
     - ``.ci/run``, 23 passed, 0 failed, 1,984 s beside the IR runs
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
     - none
   * - CI with the derivative's function run beside its group
     - 2c7e6a5
     - ``.ci/run``, 23 passed, 0 failed, 977 s on a quiet machine
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
     - none
   * - closing run of release 2.2, three levels
     - fa06002
     - sign-off: ipe, ipe_eco1 and ipe_l6 SIGNOFF PASS; ipe_l6 own check
       check-targets failed (strap share); ipe_l6 release bars SIGNOFF PASS
     - +42.7
     - 0
     - +8.2
     - 30 edges after repair (own draw)
     - 0 beyond stock markers
     - 12,625 (ipe_l6)
     - release.rst, Release 2.2
   * - derivative ipe_l6: M6 at 4.59 um and M7 pairs at 5.76 um, layout,
       strap share and IR
     - working tree of 6f26a13
     - final; straps 24.0% and 23.4% (check-targets); IR 2.57% (``VSS``)
     - +26.7 (final stage)
     - 0
     - not read
     - 61 edges after repair
     - 0 router violations
     - not read
     - release.rst, Release 2.2
   * - strap share counted with the spacing for the strap's width, on
       release 2.2's grid (floorplan step, floorplan check)
     - e515aeb
     - floorplan stopped at 25.5% (M6); check failed, 25.5% and 25.1%
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
     - own_checks.rst
   * - derivative ipe_l6: M6 at 4.59 um and M7 pairs at 5.76 um, six draws
     - 6d34a81
     - final (own draw), global route (draws 2 to 6)
     - +26.7 (final stage)
     - 0
     - not read
     - 61, 19, 28, 18, 8 and 6 edges after repair (140)
     - 0 router violations (own draw)
     - not read
     - l6_route_closure.rst, Grid of release 2.3
   * - derivative's own checks on that layout
     - 6d34a81
     - views-model-check failed (0.54 ps at SS, 5 fF); 12 others passed
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
     - design_review.rst, R23-1
   * - CI on the new grid and counts
     - 0c01666
     - ``.ci/run``, 23 passed, 0 failed, 18 minutes beside the closing
       builds
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
     - none
   * - closing run of release 2.3, three levels
     - 1e150dc
     - sign-off: ipe, ipe_eco1 and ipe_l6 SIGNOFF PASS, own checks 6, 6
       and 13 passed, none open or failed; release bars SIGNOFF PASS at all three
       (ipe_l6's make target failed on a missing log folder, then passed
       on a rerun)
     - +32.2
     - 0
     - +7.2
     - 61 edges after repair (own draw)
     - 0 beyond stock markers
     - 12,633 (ipe_l6)
     - release.rst, Release 2.3

``runs/ipe_place.png`` and ``runs/ipe_final.png`` are made by ``make
runs/ipe_place.png`` and ``make runs/ipe_final.png`` from the pictures of
the placed and the routed block, and ``runs/ipe_eco1_final.png`` by ``make
runs/ipe_eco1_final.png`` from the ECO's layout with its new cells marked. The routing record covers the stages
between placement and sign-off, and ``own_checks.rst`` the project's own
checks on bad inputs. ``release_2.0_ipe_l6_signoff.txt`` is an excerpt of
the derivative's sign-off log in the closing run of 1db2dda, and
``release_2.0_ipe_l6_release.txt`` one of its release bars' log in their
own run. ``release_2.1_ipe_l6_signoff.txt``,
``release_2.2_ipe_l6_signoff.txt`` and ``release_2.3_ipe_l6_signoff.txt``
are the derivative's sign-off logs in the closing runs of releases 2.1,
2.2 and 2.3 with their worst setup and hold
paths, printed by ``runs/worst_path.py``. ``signoff.csv`` holds the main figures of the last
whole sign-off, written by its ``--record``.
