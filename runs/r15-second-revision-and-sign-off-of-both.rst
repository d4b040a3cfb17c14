r15: the second revision, and the whole sign-off of both revisions
==================================================================

r15 ran the second revision's ECO on r14's final database (the base after
its threshold swaps), from the pin move to the final views, and then the
whole ``signoff run`` and every own check on both revisions (commit
59dfcad; the base's run with ``--record``, the second revision's without
flags).

Second revision: what the ECO did
---------------------------------

Stage one (eco_1_place, run in r14 on the same database) moved B's 88 DFI
pins to the lower third of the east edge on M4, in lane order from south to
north, moved 35 of their port drivers by at most 0.4 um, took out the 733
fill cells around them, and routed the 72 changed nets globally::

    drivers moved: 35, fill cells taken out around them: 733
    driver upsizing steps: 0
    nets rerouted: 72
    dfi_b pins: 88 on M4 along the east edge, lane order south to north, top pin at 32.220 um

Stage two routed every net again from its guides (the base's reason holds:
the router cannot take this design with its wires in place). Fourteen
threads, 7,008 s, 45.7 GB at its peak, which left about 3.5 GB of the
machine free. The passes went 55,133, 12,989, 11,849, 404, 30, 7, 2, 2 and
0 violations, and the antenna check found nothing.

The route cost 9.4 ps of setup at SS against the base (-4.2 ps on six
endpoints). The ECO had no stage for that yet, so stages three and four
were added: the base's own threshold-swap stage and final stage, run on the
ECO's build with the second revision's constraints. Seven cells went to
SLVT::

    rerouted, before threshold swaps, ss: setup WNS -4.2 ps, TNS -0.0 ns, worst hold 17.3 ps
    after threshold swaps, ss: setup WNS 5.2 ps, TNS 0.0 ns, worst hold 17.3 ps
    after threshold swaps, ff: setup WNS 400.5 ps, TNS 0.0 ns, worst hold 4.5 ps
    shift mode, after threshold swaps, ss: setup WNS 1068.6 ps, TNS 0.0 ns, worst hold 17.3 ps
    threshold swaps: 7 (to SL 7)

Stage three took 489 s, stage four 476 s and the port report (stage five)
383 s. The moved ports, at SS with the second revision's 625 ps budgets
(the base read with the same constraints, so that the two compare):

.. list-table:: B's DFI outputs and the request inputs, worst slack at SS (ps)
   :header-rows: 1

   * - Database
     - DFI B setup
     - DFI B hold
     - DFI B slew
     - Request inputs setup
     - Request inputs hold
   * - base, final (pins on the south edge)
     - 417.2
     - 52.9
     - 121.5
     - 244.7
     - 9.6
   * - second revision, final (pins on the east edge)
     - 407.5
     - 55.2
     - 110.7
     - 242.8
     - 8.6

53 of the 88 DFI B outputs have no timed path, because they are held
constant (phases 2 and 3, and the chip selects of phases 1 to 3).

Changed instances, from ``make check-eco-changes`` against the base's
final database::

    base: 119500 instances, tap cells included and fill left out
    changes: 0 added, 0 removed, 7 resized, 35 moved only, fill and tap cells not counted (0 tap cells changed)
    PASS eco_changes:share: 42 of 119500 base instances changed (0.04%), limit 3%

The clock-tree comparison (``make check-eco-clock-tree``) reads the
clock reports that the clock check writes beside each final database, so it
runs after both sign-off runs. It has not run on this revision (see below).
Its self-test, which resizes one clock buffer and moves one clock gate in
memory with the routed base read as both sides, failed on those two cells
as it must. What stands for the clock tree so far is sign-off's ``frozen``
check in the second revision's run, which keeps ``clock_tree`` against the
base's routed database and passed.

What failed on the way
----------------------

* The first ``make signoff`` gave both runs ``--release``, and the base's
  also ``--record``. Sign-off refuses the pair (``SIGNOFF ERROR: CI and
  releases compare figures with the record; write it in a run of your
  own``), so the base's run did nothing. The Makefile now takes the flags
  from SIGNOFF_FLAGS, and a record is a run of its own.
* The second revision's configuration named its power workload
  ``test=workload``, which is not a run of the bench (the bench's run is
  ``test=workload,seed=1``). Its first run stopped with an error on
  ``power`` and ``ir`` after 37 minutes and was stopped; the name was
  corrected and the run started again.
* The ECO stage list had no threshold swaps, and the route alone left
  -4.2 ps (above).

Whole sign-off of both revisions
--------------------------------

Both runs started from commit 59dfcad, side by side on seven and eight
threads: the base's with ``--record``, which writes runs/signoff.csv, and the
second revision's without flags. About 45 minutes in, the machine they ran
on stopped, which ended both runs before either gave a verdict, and their
folders and logs went with it. What the console had printed by then:

.. list-table:: Checks that had finished when the runs stopped
   :header-rows: 1

   * - Revision
     - Passed
     - Not finished
   * - base
     - lock, size, structure, design, crossings, grid, equiv, placement,
       bench, lvs, coverage, gatesim
     - the rest, timing and DRC among them
   * - second revision
     - lock, size, structure, design, equiv, frozen, coverage, bench, lvs
     - the rest, timing and DRC among them

No check had failed. These lines are all that is left of the two runs, so
they are not a sign-off of either revision.

Not run
-------

* The whole ``signoff run`` of either revision to its verdict, and with it
  runs/signoff.csv from the base's ``--record`` run. A release run
  (``--release``) compares with that file, so it has not run either.
* The clock-tree comparison of the second revision against the base, and the
  project's own clock-tree, scan, SLVT and layer checks on the second
  revision's final database.
* The second revision's hand-off views were built (build/eco/handoff) and
  its GDS written (242.5 MB), but no check has read them.
