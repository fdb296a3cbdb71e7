Release 1.0
===========

Release 1.0 is commit 6697fa9. Releases are named by commit, since a
clone of the repository holds no tags. It holds the design and
flow of the closing sign-off (commit 78a0d69) with the records, the
integration notes and the shared LEF reader of the target check added.

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of 6697fa9
with ``build/`` a link to an empty folder, at the default four threads and
four sign-off jobs, and ``make release`` then ran the sign-off command's
release bars on the same build:

::

   SIGNOFF PASS ipe: 29 passed; not applicable: frozen, antenna, levels, faults, record
   6 passed, 0 failed
   SIGNOFF PASS ipe: 30 passed; not applicable: frozen, antenna, levels, faults

The final DEF and the recorded figures are byte for byte those of the
closing sign-off, so its figures and report lines
(``closing_signoff.rst``) stand for the release. The release bars were
also run on the build of the closing sign-off, where they ended ``SIGNOFF
PASS ipe: 30 passed; not applicable: frozen, antenna, levels, faults``,
the record check among them (21 of 21 figures within 2% of
``signoff.csv``).

Views
-----

``make signoff`` builds the views through ``make views``. Those of the
release build were:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size
     - make target
   * - layout
     - ``build/views/ipe.gds``
     - 97.9 MB
     - ``make views``
   * - abstract
     - ``build/views/ipe.lef`` (committed as ``views/ipe.lef``)
     - 423 kB
     - ``make views``, ``make views-update``
   * - timing model, SS
     - ``build/views/ipe_SS.lib`` (``views/ipe_SS.lib``)
     - 711 kB
     - ``make views``, ``make views-update``
   * - timing model, FF
     - ``build/views/ipe_FF.lib`` (``views/ipe_FF.lib``)
     - 707 kB
     - ``make views``, ``make views-update``
   * - scan netlist
     - ``build/views/ipe.v``
     - 13.5 MB
     - ``make views``
   * - scan chain description
     - ``build/views/ipe_scan_chains.txt`` (``views/ipe_scan_chains.txt``)
     - 4.7 kB
     - ``make views``, ``make views-update``
   * - parasitics
     - ``build/views/ipe_nominal.spef``
     - 76.4 MB
     - ``make views``
   * - constraints, functional mode
     - ``build/views/ipe_func.sdc`` (``views/ipe_func.sdc``)
     - 114 kB
     - ``make views``, ``make views-update``
   * - constraints, shift mode
     - ``build/views/ipe_shift.sdc`` (``views/ipe_shift.sdc``)
     - 114 kB
     - ``make views``, ``make views-update``

The sign-off command's rebuilt check held each committed text view equal
to the one just built (6 of 6 items).

Open at release
---------------

No target is open and nothing stands in ``signoff/pending``. The
estimates, the checks that were not run and the weaknesses are listed in
the integration notes, Estimates, checks not run and open items. The
sign-off command's own notes on this run include these: the equivalence
of 54 of 34,112 compare points rests on 20,000 random cycles rather than
a proof, ASAP7 has no LVS deck (the GDS's metal and vias were traced to
the cells' pins), the DRC deck ran on 74 of the die's 368 windows, the
crossing check lists the use of each reset in its own domain without
verifying it and does not search the shift mode, and paths through the
SRAMs are estimates.
