r14: the second route, sign-off of r13's final database, and threshold swaps
==========================================================================

r14 finished r13's build. The reroute stage routed the repaired database again
from its guides, the final stage wrote the database, and the whole
``signoff run`` judged it (commit 0e8f346). The second route lost the
repair's slack, so a new stage after it swaps cells on the failing paths to
SLVT, which needs no further route, and the timing checks of sign-off were
run again on that database (commit in the runs table).

Second route
------------

Fourteen threads, 6,817 s, 45.2 GB at its peak. The repair had changed 148
cells on 423 nets; every wire was cleared (115,837 more nets) and routed
from the guides. The passes went 54,170, 13,276, 11,960, 459, ... 3, 3 and
0 violations, much as the first route did (54,278 to 0 in eight passes).

Final database and sign-off on it
---------------------------------

The final stage read the same slack as sign-off did, to the tenth of a
picosecond::

    after routing, ss: setup WNS -38.4 ps, TNS -0.4 ns, worst hold 17.3 ps
    after routing, ff: setup WNS 466.4 ps, TNS 0.0 ns, worst hold 4.9 ps
    fail setup/func/SS: -0.038381 ns (at least 0), u_subch_a.issue_fields[26]$_DFF_P_/QN
      to u_subch_a.issue_column$_DFF_P_/D; 34 of 34923 endpoints miss, by 0.3828 ns in all

So the second route cost 38.6 ps against the repair's +0.2 ps, on the same
issue registers of sub-channel A as before. Every other item of ``slack``
passed, hold in shift mode included, and ``electrical`` found nothing, so
its pending row is removed. The whole run's verdict and the other checks
are in the table below.

The verdict::

    SIGNOFF FAIL serpa_sch (not signed off): 25 passed; failed: clocks, electrical;
      open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Whole sign-off on r13's final database (``make signoff-base``, eight jobs, 2 h 18 min beside other work)
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - slack
     - open: setup at SS in func mode -38.4 ps; every hold item passes, shift mode included (worst 4.9 ps at FF)
   * - clocks, electrical
     - every item passes; each fails only on its pending row, which nothing failed under. Clock-pin slew at most 39.7 ps at TT (limit 60), port-register skew 17.0 ps at SS (limit 62.5), worst data slew 305.8 ps against 320 ps, worst capacitance 16.9 fF against 23.04 fF
   * - routing
     - 0 violations, 0 shorts, 0 opens of 116,358 signal nets, nothing above M7
   * - drc, lvs
     - the deck's 258 rules on 73 of 364 windows: nothing outside the 16 rules that stock blocks break (110,470 markers there); the GDS's wires, vias and cells are the database's; every pin on its net
   * - power, ir
     - 45.0 mW on ``test=workload`` at TT; static drop 0.75% on VDD (5.22 mV) and 0.66% on VSS (4.63 mV), worst at u_subch_b.u_bank_table.u_bank_ram2 (SRAM power an estimate)
   * - placement, grid, macros
     - pass; the farthest cell 12.4 um from a tap (limit 30)
   * - size, goals
     - 102,387 synthesized cells without buffers and ties (limit 165,000 at 110,000 planned); die 35,224.6 um2 (goal at most 35,600)
   * - bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings
     - pass; coverage 99.65% of lines and 98.91% of branches; 27 of 30 mutants and 19 of 20 in control logic caught

The four surviving mutants were read against the RTL. Three are the r08
record's 6, 10 and 94 (a row-hit state bit forced to 0 where only 00, 01 and
10 occur, an inverted clock of one register whose write then takes hold
earlier, and an entry's countdown gate enabled while nothing counts). The
fourth, 22, forces ``window_busy`` in the intake to 1. It feeds only the
clock-gate enable of the command window, so the window then shifts empty
records into empty slots, which the ports do not show. No test was added
for them.

runs/signoff.csv now holds this run's figures (``--record``).

The project's own checks, run by ``make signoff-base`` on the same database,
all pass: floorplan (26 items), scan shift through the eight chains, SLVT
share, layers, the four-state run, and the clock tree on the final,
extracted database (each corner in a session of its own)::

    ss clk rise edge: insertion 241.8 to 300.8 ps after 52.9 ps to the root, skew 63.1 ps
    tt clk rise edge: insertion 177.0 to 222.2 ps after 34.3 ps to the root, skew 47.7 ps
    ff clk rise edge: insertion 139.4 to 179.8 ps after 24.4 ps to the root, skew 42.2 ps

The tree is within 350 ps and 80 ps at every corner, within 1 ps of the
routed database before the repair, so the pending row ``clock_tree`` is
removed too, and signoff/pending is now empty. The threshold swaps change
no clock cell.

Threshold swaps after the second route
--------------------------------------

A cell's LVT, RVT and SLVT versions in the kit have the same outline and pins
(the LEF macros differ only in their implant shapes, LVTN and LVTP against SLVTN and SLVTP), so a swap
keeps every wire valid. The new stage 5_5_vt (flow/vt_repair.tcl) extracts
the routed database, runs ``repair_timing -setup -sequence vt_swap`` with
every other move switched off, aims 5 ps above zero, and fails if any
change other than a swap of one function's threshold happened. Extraction
rewrites the session's wires (the router's 264,216 patch rectangles are gone
afterwards), so the swaps are made on a second copy of the routed database,
which is written as the checkpoint. Its first attempt crashed in the global
router's callback (``grt::GlobalRouter::addDirtyNet``, signal 11) because no
global route was loaded; the stage now starts an incremental global route,
which it never ends::

    rerouted, before threshold swaps, ss: setup WNS -38.4 ps, TNS -0.4 ns, worst hold 17.3 ps
    [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
    [INFO RSZ-0051] Resized 61 instances: 0 up, 0 up match, 0 down, 61 VT
    after threshold swaps, ss: setup WNS 5.2 ps, TNS 0.0 ns, worst hold 17.3 ps
    after threshold swaps, ff: setup WNS 466.4 ps, TNS 0.0 ns, worst hold 4.9 ps
    shift mode, after threshold swaps, ss: setup WNS 1068.9 ps, TNS 0.0 ns, worst hold 17.3 ps
    threshold swaps: 61 (to SL 61)

The stage took 714 s and 5.3 GB on six threads. The final stage then read
+5.2 ps at SS. Sign-off's timing checks (``--only timing``) on that
database gave:

.. list-table:: Sign-off on the swapped database, worst slack (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +5.2 (u_subch_a.issue_fields[26] to issue_precharge)
     - +17.3 (a scan input in B's intake)
   * - func, TT
     - +323.1 (u_subch_b.issue_fields[26] to issue_precharge)
     - +11.0 (u_subch_b.u_intake.stage2_entry[3], scan input)
   * - func, FF
     - +466.4 (req_b_valid to a clock gate's enable)
     - +4.9 (the same)
   * - shift, SS
     - +1,068.9
     - +17.3
   * - shift, TT
     - +1,125.9
     - +11.0
   * - shift, FF
     - +1,157.6
     - +4.9

The verdict of that run lists ``slack``, ``clocks`` and ``electrical`` as failed, each only
because its pending row had nothing left under it::

    fail pending/*: nothing fails under the pending row serpa_sch:slack: remove the row
    figures: period_ns=1.25 setup_slack_ns=0.005203 hold_slack_ns=0.004898 timed_endpoints=70160

So the three rows are removed from signoff/pending. The flow's figure
after the swaps (+5.2 ps) is sign-off's to the tenth of a picosecond, as it
was before them (-38.4 ps both), so the flow and sign-off still agree.
The project's SLVT check on the swapped database gives 1.40% (1,620 of
115,772 cells), and its layer check passes.

What was not run
----------------

The function and logic checks, and ``routing``, ``grid`` and ``macros``,
ran on the database before the swaps, not after them. The swaps change
masters only, so the GDS differs in implant layers and nothing else. On the
swapped database and its GDS, ``signoff run --only
drc,lvs,placement,power,ir`` (eight jobs, 29 min) passed every item: DRC
with nothing outside the 16 stock rules in the same 73 windows, LVS, legal
placement, 45.01 mW, and 0.746% (VDD) and 0.661% (VSS) of static drop. The
project's own checks ran on the database before the swaps, except the SLVT
and layer checks, which ran on both. So no whole ``make signoff`` has given
SIGNOFF PASS yet.

The ECO's first stage (pins, drivers and their global route) ran on the
swapped database: 35 drivers moved, each by at most 0.4 um, 733 fill cells
taken out around them, 72 nets rerouted globally, 88 pins on M4 along the
east edge, 524 s. Its detailed route, views and sign-off have not run. The
ECO's route clears every wire as the base's second route does, so it will
need the same threshold-swap step after it, which is not yet written.

The layout after the swaps, supplies hidden (runs/r14-final.png, written by
flow/final.tcl and reduced by ``make picture``):

.. image:: r14-final.png
