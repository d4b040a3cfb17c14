r19: the mended RTL through synthesis, placement and the clock tree
===================================================================

Run r19 took the RTL with the five port-level mends (ring read across a core
reset, RAA limits on counts as they stand, a command window of 59, bounded
sweeps, and refresh intervals counted per rank) from synthesis to the clock
tree, on commit 91b6276 with six threads, to see what the mends cost before a
full layout. Global routing was still running when the run was stopped, so
no routed figure exists yet.

The mends cost area. Synthesis gives 107,736 cells without buffers and ties
(102,387 at release 1.0), within the 110,000 limit, and 16,390 um2 of cells
against 15,655. The floorplan sizes the core from the synthesized area at 52%,
so the outline grows in proportion::

    outline at 52% utilization and 1.80:1: core 249.696 x 138.780 um
    die 257.472 x 143.100 um, core 249.696 x 138.780 um at (3.888, 2.160), 514 rows
    utilization (cells, taps and macros over the core): 52.2%

The die is 36,844 um2 against the goal of 35,600 um2 set at RTL freeze, 3.5%
over. Synthesizing each mend alone on the release RTL gave the split:

.. list-table:: Synthesized cell area (um2), mapped, without scan
   :header-rows: 1

   * - RTL
     - Area
     - Cells without buffers and ties
   * - release 1.0
     - 15,655
     - 102,387
   * - with the command window of 59 and the register fix
     - 15,843
     - 104,820
   * - with the first per-rank refresh counters (14 bits, every cycle)
     - 16,160
     - 106,012
   * - all five mends, counters in steps of eight
     - 16,390
     - 107,736

The clock tree comes out worse than at release 1.0, before extraction::

    after CTS repair, ss: setup WNS -23.3 ps, TNS -0.9 ns, worst hold 14.5 ps
    after CTS repair, ff: setup WNS 447.1 ps, TNS 0.0 ns, worst hold 9.8 ps
    clk latency 302.05 to 395.77 ps, skew 93.72 ps (tree builder's estimate)

At release 1.0 the same stage gave a positive setup slack and the extracted
tree 300.9 ps of insertion and 63.1 ps of skew at SS. The estimate here is over
the 350 ps and 80 ps limits, and the latest sink is the tracker RAM of
sub-channel A. The tree, the setup paths and the die goal are the work of the
next layout run. Stage times: global placement 311 s, detailed placement 215
s, clock tree 854 s.

Not run: global and detailed routing, extraction, the second revision and
sign-off. The sign-off function checks ran on the same RTL
(`make signoff-function`): lock, design, bench, coverage and mutants pass.
Mutant survivors are 10, 22, 30, 94, 95 and 105; 30, 95 and 105 are new, in
the bank table's pending flags, the refresh unit's spend decode and the RFM
request turn, and have no better test yet.
