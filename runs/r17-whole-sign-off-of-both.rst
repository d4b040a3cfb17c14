r17: both revisions rebuilt, and their whole sign-off with the record
=====================================================================

The machine was replaced once more, so r17 started from an empty build
folder at commit ce160dd (the design, constraints and flow of r14 to r16)
with one ``make signoff SIGNOFF_FLAGS=--record THREADS=14``. That command
built the base revision from synthesis to GDS and its hand-off views, then
the second revision's five stages, GDS and views, and then ran
``signoff run --record`` on both configurations side by side on seven threads
each, with the project's own checks after each run and the clock-tree
comparison last. It started at 19:31 and built both revisions by 23:16.

Every stage printed r16's lines again (runs/r16-rebuild-and-sign-off-of-both.rst
lists them), so the databases are r14's and r15's:

.. list-table:: Stage times on fourteen threads
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - 3_1_gplace, 3_3_dplace
     - 377.2, 184.3
     - 1.9, 2.6
   * - 4_1_cts
     - 527.0
     - 2.9
   * - 5_1_groute, 5_1_shift
     - 881.6, 100.3
     - 4.9, 3.0
   * - 5_2_droute
     - 3,140.0
     - 42.5
   * - 5_3_repair, 5_4_reroute
     - 405.5, 2,935.4
     - 4.8, 43.4
   * - 5_5_vt, 6_1_final, 6_2_gds
     - 282.7, 244.2, 16.1
     - 5.1, 5.7, 1.0
   * - base, synthesis to GDS
     - 9,310 (2 h 35 min)
     -
   * - eco_1_place, eco_2_route
     - 254.0, 2,903.5
     - 5.9, 44.0
   * - eco_3_vt, eco_4_final, eco_5_ports, eco_gds
     - 290.4, 270.4, 218.7, 15.3
     - 6.3, 5.6, 5.5, 1.0

The flow's closing lines of both revisions::

    base, after routing, ss: setup WNS 5.2 ps, TNS 0.0 ns, worst hold 17.3 ps
    base, after routing, ff: setup WNS 466.4 ps, TNS 0.0 ns, worst hold 4.9 ps
    second revision, ss: setup WNS 5.2 ps, TNS 0.0 ns, worst hold 17.3 ps
    second revision, ff: setup WNS 400.5 ps, TNS 0.0 ns, worst hold 4.5 ps
    second revision, routed: dfi_b outputs setup 407.5 ps, hold 55.2 ps, slew 110.7 ps (53 of 88 without a timed path); request inputs setup 242.8 ps, hold 8.6 ps

Whole sign-off of both revisions
--------------------------------

Both runs started at 23:16 and ended at 00:31 (base 3,582 s of checks,
second revision 3,455 s), and both wrote their figures to runs/signoff.csv::

    SIGNOFF PASS serpa_sch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS serpa_sch-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record, and
``faults`` because neither configuration lists a fault of its own. The own
checks that followed, on the same databases, all passed::

    signoff-base: check-floorplan, check-clock-tree, check-scan, check-vt, check-layers, xcheck: PASS
    signoff-eco: check-clock-tree, check-eco-changes, check-scan, check-vt, check-layers: PASS
    PASS eco_changes:share: 42 of 119500 base instances changed (0.04%), limit 3%
    PASS eco_clock_tree:cells: 2301 clock buffers and gates in the base, 2301 in the ECO, 0 added, removed, resized or moved
    check_eco_clock_tree: 7 items, 0 failed

.. list-table:: Worst slack from sign-off's ``slack`` check (ps)
   :header-rows: 1

   * - Mode, corner
     - Base setup
     - Base hold
     - Second revision setup
     - Second revision hold
   * - func, SS
     - 5.2
     - 17.3
     - 5.2
     - 17.3
   * - func, TT
     - 323.1
     - 11.0
     - 327.0
     - 10.9
   * - func, FF
     - 466.4
     - 4.9
     - 400.5
     - 4.5
   * - shift, SS
     - 1,068.9
     - 17.3
     - 1,068.6
     - 17.3
   * - shift, TT
     - 1,125.9
     - 11.0
     - 1,125.9
     - 10.9
   * - shift, FF
     - 1,157.6
     - 4.9
     - 1,156.4
     - 4.5

The worst setup path at SS is u_subch_a.issue_fields[26] to
issue_precharge in the base and u_subch_b.issue_fields[26] to issue_activate
in the second revision. Sign-off's SS setup figure equals the flow's last
report in both (+5.2 ps). Hold is worst at FF on scan-in pins of the intake
entries, 4.9 and 4.5 ps against zero after the 8 ps uncertainty.

.. list-table:: Clock tree, extracted final databases (``make check-clock-tree``, rising edge of ``clk``)
   :header-rows: 1

   * - Corner
     - Base insertion (ps)
     - Base skew (ps)
     - Second revision insertion (ps)
     - Second revision skew (ps)
   * - SS
     - 300.8
     - 63.1
     - 300.9
     - 64.5
   * - TT
     - 222.2
     - 47.7
     - 222.2
     - 48.7
   * - FF
     - 179.8
     - 42.2
     - 178.3
     - 41.3

``ring_clk`` has at most 100.2 ps of insertion and 15.3 ps of skew at SS in
both. The clock-tree comparison found every one of the 2,301 clock buffers
and gates under the same name, master and place; the 1.4 ps of skew that the
second revision adds at SS comes from the rerouted wires near the moved
drivers, not from a clock cell. Sign-off's ``clocks`` check gave port-register
skew of 17.0 ps (base) and 15.8 ps (second revision) at SS against 62.5 ps,
and clock-pin slew at TT of at most 39.7 and 39.1 ps against 60 ps.

Other figures of both runs, equal in both unless given twice:

* IR drop, static: 0.746% on VDD (5.22 mV) and 0.661% on VSS (4.63 mV),
  worst at sub-channel B's bank RAM 2. Power 45.01 mW at TT on the
  workload run (SRAM power an estimate).
* Routing: 0 violations, 0 shorts, 0 of 116,358 signal nets open, no net
  above M7. DRC: no marker outside the 16 rules that stock blocks break
  (110,470 markers in those in the base and 110,184 in the second revision,
  in the 73 of 364 windows that the deck ran on); LVS passes.
* Size: sign-off's ``size`` counted 1.0239e+05 cells without buffers and
  ties in the base and 1.032e+05 in the second revision's netlist, against
  110,000 planned; 115,772 standard cells placed; die 35,224.6 um2.
* SLVT share 1.40% (base) and 1.41% (second revision).
* Coverage 99.65% of lines and 98.91% of branches; mutants 27 of 30 and 19 of
  20 in control logic caught, with survivors 6, 10, 22 and 94 as in the r14
  record.
* The second revision's ``equiv`` compared with ``scan_en`` at 0 and left
  the eight ``scan_out`` outputs out, as sign-off's notes say. Its ``frozen``
  check kept the clock tree against the base's routed database.

Landing checks
--------------

``bash .ci/run`` on a fresh clone of commit 28d71eb, with an empty home
folder and nothing else running, took 773 s (12.9 min) and passed all four
groups (place, floorplan, early, function). The function group's mutants
check (664 s) ends last, with the same four survivors.

Not run
-------

* ``signoff run --release`` on either configuration. A release compares
  with the record, which this run wrote, so it needs a run of its own after
  the record is committed, from another empty build folder.
* No check read the hand-off Liberty and LEF views. The GDS and netlists in
  the hand-off folders are byte copies of the files that sign-off judged.
