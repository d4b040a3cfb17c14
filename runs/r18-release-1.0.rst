r18: release 1.0
================

Release 1.0 is commit 3e843d6. r18 ran ``make signoff THREADS=14`` on that
commit, in a checkout without changes and from an empty build folder. The
default sign-off flags are ``--release``, so both configurations were judged
at the release bars and compared with runs/signoff.csv, which run r17 wrote
from the same design, constraints and flow. The command started at 01:06,
built the base revision to GDS by 03:34 and the second revision by 04:50,
and started both sign-off runs side by side on seven threads each.

In all 42 stage logs the timing, violation and check lines equal r17's. The
final databases and netlists of both revisions, and every hand-off view
except the GDS and SPEF, are equal byte for byte to r17's. (The global-route
checkpoints 5_1_groute and 5_1_shift are 20 bytes longer than r17's, with
the same reports; from the detailed route on, every checkpoint is equal to r17's again.) The GDS files are equal once their record dates are
left out, and the SPEF files differ only in the date line.

.. list-table:: Stage times on fourteen threads
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - 3_1_gplace, 3_3_dplace
     - 324.7, 161.6
     - 2.0, 2.7
   * - 4_1_cts
     - 510.1
     - 3.0
   * - 5_1_groute, 5_1_shift
     - 856.4, 94.8
     - 5.1, 3.1
   * - 5_2_droute
     - 3,035.3
     - 44.5
   * - 5_3_repair, 5_4_reroute
     - 390.1, 2,766.5
     - 5.0, 45.6
   * - 5_5_vt, 6_1_final, 6_2_gds
     - 274.4, 251.2, 15.1
     - 5.3, 5.9, 1.0
   * - base, synthesis to GDS
     - 8,877 (2 h 28 min)
     -
   * - eco_1_place, eco_2_route
     - 259.7, 3,345.2
     - 6.2, 45.6
   * - eco_3_vt, eco_4_final, eco_5_ports, eco_gds
     - 320.8, 271.5, 226.9, 18.4
     - 6.6, 5.9, 5.7, 1.0

The flow's closing lines, the same as r17's::

    after routing, ss: setup WNS 5.2 ps, TNS 0.0 ns, worst hold 17.3 ps
    after routing, ff: setup WNS 466.4 ps, TNS 0.0 ns, worst hold 4.9 ps
    second revision, ss: setup WNS 5.2 ps, TNS 0.0 ns, worst hold 17.3 ps
    second revision, ff: setup WNS 400.5 ps, TNS 0.0 ns, worst hold 4.5 ps
    second revision, routed: dfi_b outputs setup 407.5 ps, hold 55.2 ps, slew 110.7 ps (53 of 88 without a timed path); request inputs setup 242.8 ps, hold 8.6 ps

Sign-off of both revisions at the release bars
----------------------------------------------

Both runs started at 04:51 and ended at about 06:06, and both compared every
figure with runs/signoff.csv (20 figures of the base, 21 of the second
revision, each within its tolerance; the slack items printed r17's text
again)::

    SIGNOFF PASS serpa_sch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS serpa_sch-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record``, not applicable in r17 because that run wrote the record, passed
in both. The own checks that followed on the same databases::

    signoff-base: check-floorplan, check-clock-tree, check-scan, check-vt, check-layers, xcheck: PASS
    signoff-eco: check-clock-tree, check-eco-changes, check-scan, check-vt, check-layers: PASS
    PASS eco_changes:share: 42 of 119500 base instances changed (0.04%), limit 3%
    PASS eco_clock_tree:cells: 2301 clock buffers and gates in the base, 2301 in the ECO, 0 added, removed, resized or moved
    PASS eco_clock_tree:ss:clk: insertion 300.85 ps (base 300.85), skew 64.49 ps (base 63.07)
    PASS eco_clock_tree:tt:clk: insertion 222.25 ps (base 222.18), skew 48.68 ps (base 47.70)
    PASS eco_clock_tree:ff:clk: insertion 178.27 ps (base 179.83), skew 41.27 ps (base 42.16)
    check_eco_clock_tree: 7 items, 0 failed

The whole command ended at 06:20, 5 h 14 min after it started, with no
error.

.. list-table:: Worst slack from sign-off's ``slack`` check (ps), equal to r17's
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

``make check-clock-tree`` gave the same insertion and skew as r17: base
300.8 / 63.1 ps at SS, 222.2 / 47.7 at TT, 179.8 / 42.2 at FF; second
revision 300.9 / 64.5, 222.2 / 48.7, 178.3 / 41.3. IR drop 0.746% (VDD) and
0.661% (VSS), power 45.01 mW, 0 routing violations and 0 of 116,358 nets
open, 1.0239e+05 synthesized cells, coverage 99.65% of lines and 98.91% of
branches, and mutants 27 of 30 and 19 of 20 are r17's figures again.


Hand-off views read back
------------------------

No check in the build reads the hand-off LEF and Liberty views, so they were
read back once, outside the build, on r17's views, which r18's equal byte for byte. The
LEF abstract, read with the PDK's technology LEF, has the die's outline
(251.856 by 139.86 um) and the same 399 signal pin shapes, by name, layer and
coordinates, as the final database of each revision.

For the Liberty views, a top-level netlist holding one ``serpa_sch`` instance
was timed in OpenSTA against each view, one corner a session, and the final
database with its SPEF was timed flat in OpenROAD with the block's 5% OCV.
Both sessions had the same port constraints: the specification's base
budgets on an ideal edge at the clock pins, propagated clocks, 10 fF on every
output and no driving cell. Worst slack of each port group, base revision,
at SS::

    group     check  view    flat    view - flat
    dfi       hold   418.4   345.2   +73.2
    dfi       setup  175.0   202.0   -27.0
    ready     hold   416.4   343.9   +72.5
    rret      hold   420.0   347.5   +72.5
    wpull     hold   413.7   339.9   +73.8
    ring_out  hold   245.0   185.6   +59.4
    ring_out  setup  5678.1  5717.4  -39.3
    req       hold   -187.2  -204.8  +17.6
    req       setup  625.5   605.9   +19.6
    ring_in   hold   -21.1   -29.4   +8.4

(The negative input hold comes from the ideal external edge against the
block's 230 to 300 ps of clock insertion, the same in both.) At TT the
output hold is 52 to 53 ps optimistic and at FF 40 ps; the second
revision's views are within 3 ps of these figures. In the top-level session
the early and the late arrival at each output were equal: the view has one
table an arc, which serves both. Writing the SS view again from r17's
database with the derates removed, with both sides early, or with no output
load gave a file equal to the handed-over one, so the view carries no OCV
either.

So the views are pessimistic for output setup and optimistic for output hold
and for input setup and hold. doc/integration.rst gives the table for all
three corners and asks the top level to sign off hold across the block's
pins flat, with the netlist and SPEF, or with these margins added. The views
were not changed: write_timing_model offers no separate early table, and a
change to the hand-off stage would need a new release run.

Landing checks
--------------

``bash .ci/run`` on a fresh clone of commit be49a43 (this record), with an
empty home folder and nothing else running, took 1,112 s (18.5 min) and
passed all four groups, with the same four mutant survivors.

Not run
-------

* No check in the build reads the hand-off LEF and Liberty views. The read
  back above was done once, on r17's views, and its scripts are not part of
  the project.
* Release 1.0 leaves the views as they were. A hold-safe view for the top
  level (an early table at each corner) is not built.
