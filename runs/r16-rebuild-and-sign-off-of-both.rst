r16: both revisions rebuilt from an empty build folder, and their whole sign-off
================================================================================

The machine that held r15's results was replaced, and its build folder with
it, so r16 rebuilt both revisions from the committed files (commit 59dfcad):
``make gds THREADS=14`` into an empty build folder for the base, then ``make
signoff SIGNOFF_FLAGS=--record THREADS=14``, which built the base's hand-off
views and the second revision (its five stages, GDS and views) and then ran
the whole sign-off of both side by side, each on seven threads. Nothing in
the design, the constraints or the flow changed against r14 and r15.

The new machine is about twice as fast. Every stage repeated r13's and r14's
figures line for line, at fixed thread counts, so the database is the one
that r14 judged:

.. list-table:: Stage times on fourteen threads (r12 to r14 on the earlier machine)
   :header-rows: 1

   * - Stage
     - r16 (s)
     - Earlier (s)
   * - 3_1_gplace
     - 286.5
     - 704.8
   * - 4_1_cts
     - 502.3
     - 1,069.0
   * - 5_1_groute
     - 916.3
     - 2,202
   * - 5_2_droute
     - 3,125.0 (44.7 GB peak)
     - 7,243
   * - 5_3_repair
     - 480.6
     - 871.6
   * - 5_4_reroute
     - 3,253.9 (45.9 GB peak)
     - 6,817
   * - 5_5_vt
     - 330.5
     - 714 (six threads)
   * - 6_1_final
     - 291.8
     -
   * - whole, synthesis to GDS
     - 9,681 (2 h 41 min)
     -

The lines that decide, as the stages printed them::

    utilization at the start of placement: 51.9%
    worst slack max 1.95                      (detailed placement)
    at global route, ss: setup WNS -13.7 ps, TNS -0.1 ns, worst hold 20.5 ps
    after global route repair, ss: setup WNS 30.2 ps, TNS 0.0 ns, worst hold 20.7 ps
    after global route repair, ff: setup WNS 441.9 ps, TNS 0.0 ns, worst hold 9.8 ps
    shift mode after hold repair, ff: setup WNS 1156.7 ps, TNS 0.0 ns, worst hold 10.0 ps
    detailed route: 0 violations               (54,278, 13,580, 11,447, 453, 20, 13, 13, 0)
    routed, before repair, ss: setup WNS -84.0 ps, TNS -1.5 ns, worst hold 14.4 ps
    after func hold repair, ss: setup WNS 0.2 ps, TNS 0.0 ns, worst hold 17.0 ps
    after func hold repair, ff: setup WNS 465.0 ps, TNS 0.0 ns, worst hold 5.3 ps
    detailed route after repair: 0 violations  (54,170, 13,276, 11,960, 459, 17, 3, 3, 0)
    rerouted, before threshold swaps, ss: setup WNS -38.4 ps, TNS -0.4 ns, worst hold 17.3 ps
    threshold swaps: 61 (to SL 61)
    after routing, ss: setup WNS 5.2 ps, TNS 0.0 ns, worst hold 17.3 ps
    after routing, ff: setup WNS 466.4 ps, TNS 0.0 ns, worst hold 4.9 ps
    after routing, scan_en free, ss: setup WNS 5.2 ps, TNS 0.0 ns, worst hold 17.3 ps
    check_supplies: every supply pin connected
    wrote build/serpa_sch/6_final.gds: 145 cells, 242.4 MB

Second revision
---------------

The second revision repeated r15 line for line on the rebuilt base::

    drivers moved: 35, fill cells taken out around them: 733
    dfi_b pins: 88 on M4 along the east edge, lane order south to north, top pin at 32.220 um
    eco_1_place: 301.21 s
    eco_2_route: 3421.54 s, 46.1 GB peak  (55,133, 12,989, 11,849, 404, 30, 7, 2, 2, 0)
    rerouted, before threshold swaps, ss: setup WNS -4.2 ps, TNS -0.0 ns, worst hold 17.3 ps
    threshold swaps: 7 (to SL 7)
    after routing, ss: setup WNS 5.2 ps, TNS 0.0 ns, worst hold 17.3 ps
    after routing, ff: setup WNS 400.5 ps, TNS 0.0 ns, worst hold 4.5 ps
    check_supplies: every supply pin connected
    second revision, routed: dfi_b outputs setup 407.5 ps, hold 55.2 ps, slew 110.7 ps (53 of 88 without a timed path); request inputs setup 242.8 ps, hold 8.6 ps

Its route left 46.1 GB in use at its peak, about 2 GB short of the
machine's memory, so nothing else may run beside it.

Landing checks
--------------

``bash .ci/run`` on a fresh clone of the same commit, with an empty home
folder, while the flow above ran its tree stage on one core, took 893 s
(14.9 min) and passed all four groups. The function group (bench 281 s,
coverage 299 s, mutants 740 s, side by side on six jobs) and the placement
group (synthesis to detailed placement on eight threads, done 12.1 min after the start, then the
floorplan check and the early sign-off) end within a minute of each other,
so neither alone sets the time. The 20-minute aim is met on this machine
with no check cut. The mutants check left the four survivors of the r14
record (6, 10, 22 and 94), each read there as a change that no port shows.

Whole sign-off of both revisions
--------------------------------

Both runs started from commit 59dfcad with ``--record``, side by side on
seven threads each. About 48 minutes in, the machine stopped again, which
ended both runs before a verdict and took the build folder with it. What
the console had printed by then:

.. list-table:: Checks that had finished when the runs stopped
   :header-rows: 1

   * - Revision
     - Passed
     - Not applicable (with sign-off's reason)
   * - base
     - lock, size, structure, design, crossings (245 s), placement, equiv,
       bench (984 s), coverage, gatesim (1,517 s), grid (1,662 s)
     - rebuilt, frozen, antenna
   * - second revision
     - lock, size, structure, design, equiv, frozen (420 s), coverage,
       bench, gatesim (1,396 s), rtl, crossings (1,462 s)
     -

No check had failed. Timing, DRC, LVS, routing, power and IR drop had not
finished on either revision, the own checks and the clock-tree comparison had
not started, and runs/signoff.csv was not written, so these lines are not a
sign-off of either revision. Run r17 repeated the rebuild and the sign-off.
