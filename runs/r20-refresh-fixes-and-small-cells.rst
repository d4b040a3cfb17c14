r20: the refresh fixes and the fractional-drive cells, to global routing
=========================================================================

Run r20 took commit 1108608 from synthesis to global routing with
`make signoff THREADS=14`, stopped once global routing had given its figures.
The commit carries the fixes of DR-26 to DR-28 (doc/design_review.rst) and
maps the fractional-drive cells in synthesis. It lacks only the later fixes of
DR-30 to DR-32, which touch a flag and the start of an owed sweep in the
refresh unit and the bank table. Detailed routing was stopped in its first
iteration, at 41 GB of memory, to leave the machine to the CI trial, so there
is no routed figure.

Outline
-------

At r19 the mends had grown the cells to 16,390 um2 and the die to 36,844 um2,
over the goal of 35,600 um2. We mapped the synthesis onto the fractional
drives (`xp`, `x1p`) as well, which the platform's own flow leaves out to ease
routing, and kept the hold buffers (`HB*`) out. The first try left them in,
and ABC used 8,203 of them as plain buffers. The placer's timing-driven
rebuffering then walked their chains on one thread for over 20 minutes
(gdb: `rsz::Rebuffer::importBufferTree` under `gpl::NesterovPlace::runTimingDriven`).

.. list-table:: Synthesized cell area, same RTL unless noted
   :header-rows: 1

   * - Mapping
     - Cell area (um2)
     - Cells without buffers and ties
   * - platform's cells, release 1.0 RTL
     - 15,655
     - 102,387
   * - platform's cells, r19 RTL
     - 16,390
     - 107,736
   * - platform's cells, RTL after r20 (commit 04ec96c)
     - 16,588
     - 110,629
   * - with the fractional drives, r20 (commit 1108608)
     - 13,967
     - 106,030
   * - with the fractional drives, RTL after r20
     - 14,063
     - 106,830

::

    outline at 52% utilization and 1.80:1: core 232.416 x 129.060 um
    utilization at the start of placement: 51.8%
    die 240.192 x 133.380 um, core 232.416 x 129.060 um at (3.888, 2.160), 478 rows

The die is 32,037 um2, within the goal.

Placement and timing
--------------------

The first placement of these cells showed a new path of 66 ps over, from
``init_count`` through the refresh unit's RFM level compare into
``bank_busy``. The refresh-first test read the level after the cycle's issue
record. It now reads the registered flags, and the level after an RFMab is
formed from the flops (commit 1108608). The next placement:

::

    worst slack max -5.15
    tns max -22.61
    [INFO GPL-0042] Number of overflowed tiles: 347 (0.35%)

r19 had 101 overflowed tiles (0.09%) in placement, and global placement took
714 s against 311 s, because its routability loop ran more rounds to reach
its target.

The smaller cells cost slack once the wires are real:

.. list-table:: Setup at SS (ps, TNS in ns)
   :header-rows: 1

   * - Stage
     - r19
     - r20
   * - detailed placement
     - -3.4
     - -5.2
   * - after the clock tree's repair
     - -23.3, TNS -0.9
     - -63.2, TNS -1.0
   * - at global route, before repair
     - -44.2, TNS -5.9, 609 endpoints
     - -126.0, TNS -37.4, 1,682 endpoints
   * - after the global-route repair
     - -11.9, TNS -0.0
     - -203.6, TNS -0.6

::

    0* | ... | -102.517 | -20897.4 | -36742.9 | 1682 | u_subch_a.issue_column$_DFF_P_/D
    final | ... | -202.619 | -46569.1 | -488.5 | 57 | u_subch_a.u_pick.senior_group\[2\...
    [WARNING RSZ-0062] Unable to repair all setup violations.

The failing paths are the pick's: the grant into the issue register and the
age matrix's senior fields. The repair took TNS from -37.4 to -0.6 ns but left
one path 204 ps over. Global routing itself had no overflow (M2 at 63.7%, M4 at
58.9%), and hold after its repair was 20.5 ps at SS and 7.5 ps at FF.

The clock tree, by the project's check on the CTS database::

    ss clk rise edge: insertion 245.8 to 297.8 ps after 74.1 ps to the root, skew 56.3 ps
    check_clock_tree ss: every clock within 350 ps of insertion and 80 ps of skew

The same check on r19's CTS database gives 299.0 ps and 59.0 ps. The 396 ps
and 94 ps in r19's record were the tree builder's report, with the derates and
the root, not the measurement that the limits take.

What is left
------------

The outline goal is met, but the pick's paths have to close again. The
candidates are the later repair stages (routed repair and threshold swaps,
which r18 needed for 1.4% of its cells), a smaller set of fractional drives
(leaving out the 0.25 to 0.33 drives), or stronger cells on the pick by
synthesis. A delay target of 1,000 ps for ABC instead of 1,250 gave the same
area to 0.1 um2, so ABC's own sizing does not reach these paths. None of the
candidates was run. Not run: detailed routing, extraction, the
second revision and sign-off.
