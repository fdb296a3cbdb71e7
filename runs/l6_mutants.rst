Six-lane derivative: surviving mutants
======================================

The mutant check of the derivative's sign-off draws 30 mutants of the RTL,
20 more in the control logic, and runs the bench on each. Four survive it:
mutants 14, 23 and 110 in the ranking and mutant 93 in the frontier. None
of them is reached by any input sequence in functional operation
(``test_mode`` and ``scan_en`` low), so no bench test can catch them, and
none was added. Mutants 93 and 14 are proved unable to change an output,
14 with the power-up exception given below. For 23 and 110 one step of
the proof is undecided, so they stay open.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - source line
     - change
     - verdict
   * - 14
     - ``ipe_ranking.v`` 259, slot 20
     - lane 4's term ``hit[select] & stage_first[select]`` of
       ``candidate_first`` stuck at 0
     - proved unobservable from the first reset edge on
   * - 23
     - ``ipe_ranking.v`` 259, slot 21
     - the same term of lane 2 stuck at 0
     - open: the step ``hits`` is undecided
   * - 110
     - ``ipe_ranking.v`` 259, slot 62
     - the same term of lane 1 stuck at 0
     - open: the step ``hits`` is undecided
   * - 93
     - ``ipe_frontier.v`` 105
     - ``~active`` stuck at 1 in ``update_ready``
     - proved unobservable

The lane of each ranking mutant was read off the sign-off command's
mutated netlist, where the term of mutant 14 gates bit 107 (the first
flag) of ``g_stage[4].word``, that of mutant 23 the word of lane 2 and
that of mutant 110 the word of lane 1. Mutant 96, the same term of lane 0
in slot 66, is caught by ``+test=config+algebra``.

Ranking mutants
---------------

A ranking slot is the path slot of its target's first live path. A lane
carries the first flag only on its own path slot, whose number is the
lane modulo 6, and a lower lane of the same issue cycle never holds that
slot: its rank slot is its own path slot, the path slot of a still lower
lane with the same target, or the slot of a target known from an earlier
issue cycle. The merge puts the flagged candidate into the lowest lane of
its group, so the term ``hit[L] & stage_first[L]`` of slot s can be 1 only
for L = s mod 6. Slots 20, 21 and 62 take their first flag from lanes 2,
3 and 2, so the terms of the three mutants are 0 in every reachable
state. A mutant that replaces a term by 0 where the original's term is
always 0 has the original's next state and outputs in every reachable
state, and so the same outputs for every input sequence.

The first half of the rule (the own slot) already excludes every lane
above s mod 6, which covers mutant 14 (lane 4 above lane 2). Mutants 23
and 110 lie below their slot's lane and need the second half (no lower
lane on the same slot).

The ranking proof checks, inside a copy of ``ipe_ranking`` with its logic
untouched, that the term is 0 for each such slot and lane: in the task
``own`` for the 180 pairs above s mod 6 under the own-slot rule alone, in
the task ``lower`` for all 360 pairs under both halves. Every other input
of the ranking is free, ``scan_en`` and both resets included.

The frontier proof shows that the frontier gives the ranking only such
flags. ``cand_valid`` of a lane is that lane's ``path_live`` of the cycle
before with the kill removed, so a bound on the frontier's live lanes
covers the ranking's valid ones. The frontier's inputs are free apart
from ``scan_en``, which is low. The proof is split into tasks, each
taking the results of the tasks before it as given; every task states an
invariant of the frontier alone, so this is sound as long as every task
is decided.

.. list-table::
   :header-rows: 1

   * - task
     - statement
     - takes as given
     - result
   * - ``own``
     - the issue order (``cycle``, ``issue_cycle`` and the last computed
       row), known entries only from rows already issued, and
       ``path_rank_slot`` equal to the lane modulo 6 wherever
       ``path_first`` is set
     -
     - proved
   * - ``pairs_0`` to ``pairs_4``
     - the 2,556 pairs of valid known entries hold different targets, in
       five parts
     -
     - proved
   * - ``hits``
     - a lane hits at most one known entry, and no valid known entry has
       the number of a live path of the current cycle
     - the pairs
     - undecided
   * - ``lower``
     - no lower lane that was live in the cycle before holds the slot of a
       lane with ``path_first``
     - the pairs, ``hits``
     - proved
   * - ``kill``
     - with the duplicate check in place of the free kill, a path with the
       first flag is never killed, and every path of the last computed
       cycle has its target in a valid known entry
     - the pairs, ``hits``
     - undecided

The second half of ``hits`` alone was proved in a trial run in 10 s; the
first half, a combinational consequence of the distinct targets, was not
decided at a depth of 2 steps in 15 minutes, nor in the trials at a depth
of 1 step with Yices (2 minutes) and with Z3 (6 minutes). The chain of
mutants 23 and 110 therefore stops at ``hits``. The chain of mutant 14
(``own`` of both proofs) does not use it.

The kill task matters for the first clock edge after power-up. Before that
edge the ranking's stage registers hold any value, so the term can be 1
there, and the kept prices of the mutated slot can differ from the
original's after the edge. They are rewritten by the slot's first
candidate of the next update if that candidate always carries the first
flag and is never killed (the kill task), and if no candidate without the
first flag reaches the slot before it within an update, which follows from
the fixed latency from frontier to ranking. Neither was decided, so the
verdict on mutant 14 holds from the first reset edge on, for the two
designs started there in the same state.

Frontier mutant
---------------

The mutant hands an update off whenever ``config_busy`` is low, so it
differs from the original only while the frontier is active and a book
update waits in the ingress register with ``config_busy`` low. The
ingress takes a word from the link only while the frontier is idle or in
its second-last issue cycle. In the first case the frontier stays idle
until the hand-off. In the second the word arrives in the last issue
cycle, and the frontier is idle in the next cycle unless that last cycle
waits for credits. The last issue cycle is a reserve cycle, compared with
the reserve limit of 60. The cycle before it is an ordinary one, so at
most 42 credits were used after the cycle before that, and at most 6
paths, 6 stored quotes and one lead can be added in one cycle, 55 in all.
The last issue cycle therefore never waits, and no update waits at an
active frontier.

The ready proof checks this on the whole block, with the tables' read
data, both resets and ``oe_clk`` free, and ``test_mode`` and ``scan_en``
low. Five invariants are proved together: the egress's count of paths in
flight equals the paths held in the frontier, lanes and ranking, the used
credits are at most 42 whenever the allow was given against the ordinary
limit, the allow of the cycle before the last issue cycle was an
ordinary one, the ingress is open during an active update only in the
last issue cycle with its allow given, and the ingress register is empty
while the frontier is active. The last gives the check on the mutant,
that ``update_valid`` with ``config_busy`` low never meets an active
frontier.

Proofs
------

``formal/mutants/mutants.mk`` runs every proof in its own folder under
``build/formal/mutants`` on a copy of the derivative's RTL from
``build/l6/src/rtl``, with the checks included before the copy's
``endmodule``. The tables return free read data, the clock gate is the
project's simulation model of the cell, and one clock edge is taken every
two proof steps. Every undriven bit and every x constant is made free.
The proofs are k-induction by SymbiYosys with Yices, and the RTL is read
through the same SystemVerilog front end as the sign-off command. A task
passes only on a pass of both the base case and the induction, and a
failed, undecided or timed-out task, an error or a missing summary line
fails the make target. ``mutants-frontier``, and with it
``mutants-proofs``, therefore fails at ``hits``: run with
``MUTANTS_SECONDS=120`` it stopped there after 6 minutes with "timed out
after 120 s" and make's exit status 2.

.. list-table::
   :header-rows: 1

   * - target and task
     - unit
     - depth (steps)
     - time
   * - ``mutants-ranking``, ``own`` and ``lower``
     - ``ipe_ranking``
     - 6
     - 4 s and 4 s
   * - ``mutants-frontier``, ``own``
     - ``ipe_frontier``
     - 2
     - 4 s
   * - ``mutants-frontier``, ``pairs_0`` to ``pairs_4``
     - ``ipe_frontier``
     - 2
     - 77, 50, 44, 39 and 18 s (87, 53, 52, 38 and 15 s in a second run)
   * - ``mutants-frontier``, ``hits``
     - ``ipe_frontier``
     - 2
     - undecided, a run of the task stopped after 15 minutes
   * - ``mutants-frontier``, ``lower``
     - ``ipe_frontier``
     - 2
     - 36 s
   * - ``mutants-frontier``, ``kill``
     - ``ipe_frontier``, ``ipe_dedup``
     - 2
     - undecided, stopped after 9 minutes
   * - ``mutants-ready``
     - ``ipe``
     - 8
     - 26 s

The target ``mutants-bad`` runs the same proofs on bad inputs, each made
by one edit of the copy that turns the change into an observable one, and
passes only if every run fails. The make target stops if an edit does not
apply.

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - result
   * - ``mutants-ranking-bad``, ``own``
     - each slot's own lane added to the checked pairs
     - fails in the base case at step 3
   * - ``mutants-ranking-bad``, ``lower``
     - slot 66 of lane 0 (mutant 96) added to the checked pairs
     - fails in the base case at step 3
   * - ``mutants-frontier-bad``, ``own``
     - ``lane_first`` without ``~match_found``, base case of 10 steps
     - fails in the base case at step 7
   * - ``mutants-ready-bad``
     - the egress's reserve limit replaced by the issue limit
     - induction fails on the ingress invariant, undecided

The ready proof's bad input gives no trace from reset, because the
power-up clear of the tables keeps the ingress closed for 256 cycles,
beyond a base case of practical depth.

An equivalence run of mutant 14 against the original, with both copies
flattened and matched by name, was stopped unfinished after 20 minutes. A
first frontier proof read the RTL with Yosys's own Verilog reader, which
made latches of the loop results in ``g_rank``, and was discarded. A
single frontier proof of all 2,556 target pairs at a depth of 4 steps had
not finished after 10 minutes, nor had one check of the lower lanes'
slots after 15 minutes, and the split into tasks replaced them.

Sign-off runs
-------------

The bench list and the bench are unchanged, so the runs below are the
derivative's check with every test of this record in.

.. list-table::
   :header-rows: 1

   * - output folder
     - command
     - time (s)
     - result
   * - ``build/signoff/mut_1``
     - ``signoff run signoff/ipe_l6.toml --only coverage,mutants --out build/signoff/mut_1 -j 2``
     - 1,178
     - pass: lines 509 of 509, branches 186 of 187, mutants 28 of 30 and
       control 18 of 20 (1 more proved equivalent), survivors 14, 23, 93
       and 110
   * - ``build/signoff/mut_bench``
     - ``signoff run signoff/ipe_l6.toml --only lock,design,bench --out build/signoff/mut_bench -j 2``
     - 261
     - pass, 16 of 16 items

The sign-off command's own proof does not decide the four, so its report
keeps them as survivors, with the figures of the closing run.

Not checked
-----------

* The step ``hits`` of the frontier proof is undecided, so mutants 23 and
  110 are not closed.
* The kill task is undecided, and the ordering within an update is
  argued, not proved. The verdict on mutant 14 therefore holds only from
  the first reset edge on.
* The proofs hold for the current derivative RTL. The frontier is being
  changed to register a rank slot in each lane, and the frontier checks
  name its internal signals (``active``, ``cycle``, ``issue_cycle``,
  ``known_valid``, ``known_target``, ``g_rank[].hit`` and others), so they
  must be run again, and may need new invariants, once that change is
  in. The ranking checks name ``g_slot[].hit`` and ``stage_first``, and
  the ready proof names registers of the ingress, frontier, ranking and
  egress. The mutant numbers of the frontier may move with that change.
* The step from the frontier's ``path_live`` to the lane's ``cand_valid``
  is read from the lane's RTL, not proved.
* Scan test (``test_mode`` or ``scan_en`` high) is outside the proofs.
* The ready proof's bad input is rejected as undecided rather than by a
  trace.

On the RTL with the registered lane slot
----------------------------------------

The proofs above ran on the frozen RTL. On the RTL of commit bf6dddd (the
frontier's registered lane slot, whose sign-off mutant run drew the same
51 mutants with the same survivors, mutant 93 now at line 91) they were
run again with ``make mutants-ranking mutants-ready mutants-bad
MUTANTS_SECONDS=600`` and ``make mutants-frontier MUTANTS_SECONDS=300``:

.. list-table::
   :header-rows: 1

   * - target and task
     - time
     - result
   * - ``mutants-ranking`` own, lower
     - 4 s, 4 s
     - pass
   * - ``mutants-ready`` (mutant 93)
     - 26 s
     - pass
   * - ``mutants-frontier`` own
     - under 1 s
     - fails: the induction step fails at ``frontier_slots.svh`` line 122
   * - ``mutants-bad``
     - 80 s
     - every bad input rejected, the ready block's as undecided

Mutant 93 is therefore proved unable to change an output on the RTL of
the release. The ranking's half of the proof for mutants 14, 23 and 110
holds, but it takes the frontier's first-flag rules as given, and the
frontier's proof no longer closes, because its invariants name the slot
that the frontier now registers. Those three mutants stay open on the
release's RTL. The proofs of the ranking and of mutant 93 and the bad
inputs run in CI (about 1.5 minutes). The frontier's proof does not,
since it fails.

Release 2.1: the invariant of the registered slot
-------------------------------------------------

The frontier's ``own`` task failed on the release's RTL because the
frontier now loads each lane's path slot into ``path_slot`` on the issue
clock, beside ``issue_cycle``, where the earlier RTL computed the slot
from ``issue_cycle``. In the induction step the register was free, so a
lane could carry the first flag on any slot. Both registers are loaded
from the same cycle count at every issue cycle, so the task file now
states, for every live lane, that ``path_slot`` equals the slot that
``slot_position`` gives for ``issue_cycle`` and the lane. This is proved
with the other invariants of every task, and it closes ``own``.

The frontier's tasks were run again on the RTL of commit 9e73bed in
``/work/h4``, with ``run_proof.sh`` and a limit of 900 s a task unless
noted:

.. list-table::
   :header-rows: 1

   * - task
     - time
     - result
   * - ``own``
     - 6 s (7 s in ``make mutants-frontier-own``)
     - proved
   * - ``pairs_0`` to ``pairs_4``
     - 192, 88, 69, 89 and 29 s
     - proved
   * - ``hits``
     - 18.5 minutes, Z3
     - undecided: base case passed, the induction step was stopped by the
       limit of 1,200 s
   * - ``hits``, second half with the first as a one-hot check on each
       lane's ``hit``
     - 15 minutes, Yices
     - undecided, stopped by the limit
   * - ``hits``, first half as that one-hot check, second half given
     - 17 minutes, Yices
     - undecided, stopped by hand
   * - ``lower``
     - 81 s
     - proved, with ``hits`` given
   * - ``kill``
     - 15 minutes, Yices
     - undecided: base case passed, the induction step timed out at the
       limit
   * - ``mutants-frontier-bad``, ``own``
     - 11 s
     - fails in the base case at step 7, at the own-slot assertion, as it
       must

The first half of ``hits`` is a fact about the known entries alone: if
the valid entries hold different targets, a target matches at most one of
them. A module of only those 72 entries and one 8-bit target, with the
distinct targets assumed, was proved with Z3 at a depth of 1 step in under
a minute, with the check written as one assertion a pair. The same module
with the one-hot check was not decided in 5 minutes by Yices, nor by ABC's
PDR engine, and with the assertions a pair Yices had not finished after 2
minutes when it was stopped. Inside the frontier the same fact, checked in
its induction step with every register free, stays undecided with
either solver.

Two trial tasks then split ``hits`` in a scratch copy of the task files,
each at a depth of 1 step with Z3, with the invariants of ``own`` and the
distinct targets of the pairs tasks taken as given, both proved without
``hits``. The second half alone (no valid known entry on the number of a
live path) was proved in 15 s. The first half alone (one assertion a
pair of entries for each lane) was not decided: its base case passed
and its induction step was stopped by the limit of 1,200 s. The
split is not in the project's task files, since its first half does not
close.

Mutant 14 is therefore again proved unable to change an output from the
first reset edge on, on the release's RTL: its chain is ``own`` of the
ranking (``make mutants-ranking``) and ``own`` of the frontier (``make
mutants-frontier-own``), and both run in CI. The power-up exception
stays, since ``kill`` is undecided. Mutants 23 and 110 stay open: their
chain needs ``lower`` of the frontier, which is proved only with ``hits``
given, and ``hits`` is undecided. The undecided step is the induction
step of ``hits``, that every lane's ``g_rank[].hit`` has at most one bit
set and that no valid known entry has the number of a live path of the
cycle, with the distinct targets of the pairs tasks taken as given.
``make mutants-frontier`` still fails at ``hits``.

The sign-off command counts mutants from its own bench runs and its own
proof of about a minute a mutant, which does not decide these four, so
its counts stay at 28 of 30 and 18 of 20 with the survivors 14, 23, 93
and 110, as in ``l6_function``. The project's proofs change only this
record's verdicts: 93 proved, 14 proved from the first reset edge on,
23 and 110 open. The sign-off's mutant check was not run again in this
clone.
