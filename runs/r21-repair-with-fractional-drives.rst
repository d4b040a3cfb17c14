r21: repair with the fractional drives, base revision to the final database
==========================================================================

Run r21 took the RTL of commit 6017f96 (the same-bank refresh mends) with the
flow of commit e506764 from synthesis to the base revision's final database, GDS and hand-off
views. Synthesis to
the first global-route stage ran with 6 threads, from detailed routing on
with 14 (`make signoff-base SIGNOFF_FLAGS=--record THREADS=14`).

Cause and fix
-------------

r20 left setup 204 ps short after the global-route repair, on the pick's
paths. Those paths are built of fractional-drive cells, and every repair
stage still had them in its dont-use list. Of the kinds that synthesis used,
OAI221, O2A1O1I, A2O1A1I, NOR5, NAND5, MAJI and a dozen more come in no
drive of x1 or more, and the fractional drives make up 6,345 of the 7,765 um2
of logic (flops and clock gates aside). So the repair could neither size them
up nor swap them to SLVT, and on the worst path it could only add buffers
behind them. For example, r20's worst path at placement ran through a
NOR5xp2 with a 265 ps output slew (140.9 ps of delay) and an AOI32xp33 with
156 ps.

The repair stages may now use the fractional drives; only the hold buffers
stay barred outside hold repair. Rerun on r20's own tree database, the
global-route stage alone gave::

    r20:    final | ... | -202.619 | -46569.1 | -488.5 | 57 | u_subch_a.u_pick.senior_group\[2\]...
    trial:  final | ... |  -66.635 |  -5431.8 |  -77.6 |  9 | u_subch_a.u_pick.senior_group\[2\]...
    [INFO RSZ-0051] Resized 2689 instances: 248 up, 0 up match, 0 down, 2441 VT

With the change from placement on, r21 met timing at global route.

.. list-table:: Setup at SS (ps, TNS in ns)
   :header-rows: 1

   * - Stage
     - r20
     - r21
   * - detailed placement
     - -5.2
     - -14.7 (repair ended at +0.04 before legalization)
   * - after the clock tree's repair
     - -63.2, TNS -1.0
     - -44.5, TNS -1.9
   * - at global route, before repair
     - -126.0, TNS -37.4
     - -119.6, TNS -37.7
   * - after the global-route repair
     - -203.6, TNS -0.6
     - +11.2, TNS 0.0
   * - routed and extracted, before repair
     -
     - -129.6, TNS -7.1, 162 endpoints
   * - after the routed repair
     -
     - -12.2, TNS -0.0
   * - after the full reroute
     -
     - -84.9, TNS -1.6, 91 endpoints
   * - after the threshold swaps (final database)
     -
     - -33.7, TNS -0.1, 4 endpoints (u_subch_a.issue_column)

::

    rerouted, before threshold swaps, ss: setup WNS -84.9 ps, TNS -1.6 ns, worst hold 18.9 ps
    after threshold swaps, ss: setup WNS -33.7 ps, TNS -0.1 ns, worst hold 18.9 ps
    threshold swaps: 270 (to SL 270)
    after routing, ff: setup WNS 448.0 ps, TNS 0.0 ns, worst hold 3.7 ps

Hold after the global-route repair was 17.8 ps at SS and 10.0 ps at FF.
Global routing had no overflow (M2 at 63.4%).

Synthesis and outline
---------------------

Synthesis of the current RTL gave 14,004.6 um2 of cells and 105,538 cells
without buffers and ties (114,048 in all). The die is 240.192 x 133.380 um
(32,037 um2), as in r20, and detailed placement reported 53.1% utilization
(cells, taps and macros over the core).

Detailed routing
----------------

Detailed routing took 4,410 s (r18: 3,035 s) at a peak of 44.4 GB and left 16
violations, and the reroute after the routed repair, which clears every wire and routes
again, left 58 (r18 left none)::

    [INFO DRT-0199]   Number of violations = 82838.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 26482.   (iteration 2)
    [INFO DRT-0199]   Number of violations = 2959.    (iteration 3)
    [INFO DRT-0199]   Number of violations = 16.      (iteration 8)
    detailed route: 16 violations
    reroute: 86857, 28250, 27757, 3321, 1021, 517, 295, 173, 58
    detailed route after repair: 58 violations

Both routes stop after their eighth iteration (`-droute_end_iter 8`), which
was enough for r18's cells. With the fractional drives the count was still
falling by about half an iteration when the router stopped: 27 of the 58 are
end-of-line keep-outs, 14 shorts, 8 end-of-line spacings and 7 metal
spacings, on M2 and M3 among the standard cells.
.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
     - Threads
   * - 1_synth
     - about 120
     - 0.9
     - 1
   * - 3_1_gplace, 3_3_dplace
     - 482.6, 217.2
     - 2.0, 2.7
     - 6
   * - 4_1_cts
     - 904.6
     - 3.2
     - 6
   * - 5_1_groute, 5_1_shift
     - 3,393.0, 169.6
     - 5.7, 3.4
     - 6
   * - 5_2_droute
     - 4,409.8
     - 44.4
     - 14
   * - 5_3_repair
     - 928.3
     - 5.6
     - 14
   * - 5_4_reroute
     - 4,891.1
     - 45.7
     - 14
   * - 5_5_vt, 6_1_final, 6_2_gds
     - 516.3, 336.7, 17.1
     - 5.9, 6.3, 1.1
     - 14

.. image:: r21-final.png

What is left
------------

The base revision's final database of r21 misses setup by 33.7 ps at SS (4
endpoints, TNS -0.1 ns) and has 58 routing violations, so it can't be signed
off. Hold is met (18.9 ps SS, 3.7 ps FF). The full reroute cost 73 ps against
the routed repair's estimate, and the threshold swaps took back 51 ps of it.
Two changes follow from the reports, and neither was run here: more
iterations for the reroute, whose count was still falling, and a setup
repair on the rerouted database that may also size cells, as the threshold
swaps alone left 4 endpoints on the grant into ``issue_column``.

`make signoff-base SIGNOFF_FLAGS=--record` was started on this database and
stopped before its end; the checks that had finished are listed in the
closing lines below. The second revision, the own checks and the sign-off of
either revision were not run on this RTL.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  placement    4 of 4 items passed, 137 s
    PASS  crossings    7 of 7 items passed, 258 s
    PASS  grid         7 of 7 items passed, 268 s
    PASS  equiv        6 of 6 items passed, 388 s

The run was stopped after 24 minutes, before ``routing``, ``slack``, ``drc``,
``lvs`` and the rest had reported, so it gives no verdict and wrote no
record.
