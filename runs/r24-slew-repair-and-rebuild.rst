r24: slew repair from the extracted wires, and a rebuild on a new machine
=========================================================================

Run r24 looked for the cause of r23's slew misses, added a slew repair to the
base's closing pass (commit cec7102), ran that pass on r23's build, and, when
the machine was replaced during the following reroute, started the base again
from an empty build folder.

Cause of the slew misses
------------------------

The flow's extraction of r23's final database was compared net by net with
the parasitics that sign-off wrote for the same database: they agreed
(ratio 1.000), the via resistances included, since both take them from the
platform's layer settings. So sign-off and the flow saw the same
wires. The resizer's design repair, which the routed repair runs, reads the
extracted slews but plans its cures without wires (it warns EST-0027, no
estimated parasitics), so a net whose slew comes from its wire keeps it.
The nets over the limit in r23's sign-off were all of that kind, and all
four were already in r22's final database:

.. list-table:: r23's final database, slew at SS
   :header-rows: 1

   * - Net and driver
     - Loads
     - Slew at the driver / worst load (ps)
   * - ``net30421``, BUFx24 ``load_slew30421``
     - 32 scan-enable pins of clock gates, spread over 60 um, 8.8 kOhm of wire
     - 27 / 372
   * - ``net30024``, BUFx2 ``place30024``
     - about 45 um away
     - 372 at the worst load
   * - ``net29941``, BUFx2 ``place29941``
     - about 45 um away
     - 335 at the worst load
   * - ``u_subch_b._06603_``, SDFHx1 of ``g_entry[38].ready``
     - one long net
     - 323 at the worst load

The slews at FF were no smaller, since the wire sets them.

The repair
----------

Commit cec7102 adds the slew repair that the plan describes (SERPA-SCH plan, Timing budget)
to the base's closing pass and to the second revision's: after the design
repair it reads every load pin's slew from the extraction and mends each
net with a load over 288 ps, by a stronger driver of the same kind and
threshold or by a BUFx6f at the centre of the loads over the target. The
final stage now reports the slew and capacitance checks and the count of
slew violations.

On r23's build (earlier machine, fourteen threads), the first pass of the
edited routed-repair script, run again outside make into a scratch folder
on seven threads (1,953 s), wrote a database byte for byte equal to r23's,
so its checkpoint was kept with the stage's hash updated. The closing
repair then ran through make (927 s, 5.9 GB peak)::

    slew repair: 25 nets; 24 driver upsizes, e.g.
      place30024 BUFx2 -> BUFx5      372.1 -> 281.3 ps
      place29941 BUFx2 -> BUFx3      334.7 -> 279.2 ps
      g_entry[38].ready SDFHx1 -> SDFHx2   323 -> 191 ps
    net30421: 19 loads behind a new BUFx6f at (28.2, 105.0) um
    after the repair, ss: setup WNS 22.5 ps; worst hold 13.7 ps (SS), 5.0 ps (FF)
    392 cells changed, 1,194 nets rerouted

The machine was replaced during the following reroute, which ended the run and took the build folder with it.

Rebuild
-------

The new machine (15 cores of a 2.0 GHz Xeon, 47 GB) started from an empty
build folder at commit cec7102 with ``make THREADS=14 final gds handoff``,
to be followed by the second revision. Every line that the stages printed
up to the detailed route repeated r21's (synthesis 114,048 cells, 14,004.6
um2; detailed placement at 53.1%; -44.5 ps after the tree's repair; +11.2 ps
after the global route's repair; 82,838 violations at the detailed route's
first iteration and 16 at its last), so the database is r21's again. The
stages ran about twice as long as r21's:

.. list-table:: Stage times on fourteen threads, new machine
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
     - r21 (s)
   * - 3_1_gplace, 3_3_dplace
     - 867.8 (beside the CI run), 343.6
     - 2.0, 2.7
     - 482.6, 217.2 (six threads)
   * - 4_1_cts
     - 1,359.7
     - 3.2
     - 904.6 (six threads)
   * - 5_1_groute, 5_1_shift
     - 4,850.0, 272.5
     - 5.6, 3.4
     - 3,393.0, 169.6 (six threads)
   * - 5_2_droute
     - 9,451.4
     - 44.4
     - 4,409.8
   * - 5_3_repair
     - 2,332.8
     - 5.6
     - 928.3

The lines that decide::

    utilization at the start of placement: 51.9%
    after CTS repair, ss: setup WNS -44.5 ps, TNS -1.9 ns, worst hold 17.0 ps
    at global route, ss: setup WNS -119.6 ps, TNS -37.7 ns, worst hold 18.2 ps
    after global route repair, ss: setup WNS 11.2 ps, TNS 0.0 ns, worst hold 17.8 ps
    after global route repair, ff: setup WNS 442.9 ps, TNS 0.0 ns, worst hold 10.0 ps
    shift mode after hold repair, ff: setup WNS 1125.5 ps, TNS 0.0 ns, worst hold 10.0 ps
    global route: no overflow (M2 63.4%)
    detailed route: 16 violations  (82838, 27566, 26482, ..., 387, 188, 54, 16)
    routed, before repair, ss: setup WNS -129.6 ps, TNS -7.1 ns, worst hold 14.0 ps
    after func hold repair, ss: setup WNS 24.4 ps, TNS 0.0 ns, worst hold 14.0 ps
    after func hold repair, ff: setup WNS 449.1 ps, TNS 0.0 ns, worst hold 5.2 ps
    shift mode, after its hold repair, ff: setup WNS 1131.5 ps, TNS 0.0 ns, worst hold 5.2 ps
    repair: 1282 cells new, resized or moved, 3679 nets rerouted

At this pace the base takes about nine hours from synthesis to its hand-off
views, and the second revision and the sign-off about five more, so the run
was stopped after the routed repair (5_3_repair), at the start of its reroute, before the landing of this session, and goes on
from the build folder where it is kept.

``bash .ci/run`` on a fresh clone of commit cec7102 with an empty home
folder, beside the placement stages above, took 1,916 s and passed all four
groups (mutants 1,905 s). Mutants 6, 10, 24 and 94 survived. Mutant 6
(``u_subch_a.u_intake.g_entry[10].progress[18]`` stuck at 0 in the
``BANK_HIT`` compare of ``next_column``, rtl/serpa_subch.sv line 196) was
caught in the earlier CI runs of this RTL (commits fa65ac5 and 8374665) and
survived in r14's record; it has no new test, and why its result differs
between runs of one commit was not looked into.
