r08: split clock gates, routing and the first whole sign-off
============================================================

The RTL with the DR-19 fix (core ready held low for 32 cycles after a core
reset), taken from synthesis to GDS with the committed stages, ten threads
from the tree on. It is the first run to reach detailed routing's end.

Placement
---------

Synthesis, floorplan and placement repeat r06's figures, from the same RTL and
stage scripts: die 251.856 x 139.860 um, core 244.080 x 135.540 um, 51.9%
utilization at the start of placement, and after detailed placement::

    worst slack max 2.08
    tns max 0.00
    instances: cell 110478, inverters 10127, buffers 7746, scan_flops 16474, clock_gates 590, lockups 1, macro 14, tap 3685

Global placement runs in routability mode as well as timing-driven, as in
r06. Its congestion estimate stayed below the target, so it inflated no cell.

Clock tree
----------

The tree stage now splits every clock gate with more than 48 sinks by
location before the tree is built, the change that gained 46 ps of insertion
in the r07 trials, and hangs each SRAM gate on the branch with the earliest
arrival among those within 20 um of the nearest one::

    u_subch_a.u_intake.u_window_gate.u_icg: 672 sinks on 16 gates
    ...
    clock gate clones: 44
    [INFO CTS-0037] Total number of delay buffers: 63

The whole stage, with setup and hold repair, gave::

    after the tree, ss: setup WNS -73.1 ps, TNS -4.0 ns, worst hold -94.4 ps
    after the tree, ff: setup WNS 483.3 ps, TNS 0.0 ns, worst hold -80.1 ps
    [INFO RSZ-0051] Resized 2497 instances: 2 up, 0 up match, 0 down, 2495 VT
    [INFO RSZ-0032] Inserted 5918 hold buffers.
    after CTS repair, ss: setup WNS -36.6 ps, TNS -0.5 ns, worst hold 23.4 ps
    after CTS repair, ff: setup WNS 486.1 ps, TNS 0.0 ns, worst hold 9.9 ps

and the project's clock check (``make check-clock-tree``, now at TT as well)::

    ss clk rise edge: insertion 283.2 to 405.9 ps after 62.6 ps to the root, skew 126.5 ps
      (earliest u_subch_a.command_row[12]$_DFF_P_/CLK, latest u_subch_b.u_bank_table.u_bank_ram3.u_macro/clk)
    tt clk rise edge: insertion 211.2 to 309.7 ps after 39.2 ps to the root, skew 100.8 ps
    ff clk rise edge: insertion 171.0 to 257.7 ps after 26.8 ps to the root, skew 88.2 ps
    ss ring_clk rise edge: insertion 142.9 to 166.1 ps after 84.0 ps to the root, skew 27.0 ps

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion SS (ps)
     - Skew SS (ps)
     - Skew FF (ps)
     - Hold buffers
   * - r06, nearest branch for the SRAM gates, no split
     - 417.1
     - 99.7
     - 67.9
     - 2,325
   * - r07 trial, split at 48 sinks, tree alone before repair
     - 371.1
     - 90.4
     -
     -
   * - r08, split at 48 sinks, earliest branch for the SRAM gates
     - 405.9
     - 126.5
     - 88.2
     - 5,918

The split took 11 ps off the insertion of the whole stage, far less than the
46 ps of the trial, and the skew grew at every corner. The latest sinks are
still the SRAM clock pins: the earliest branch within reach lies up to 47 um
from an SRAM gate, so its wire adds back what the branch saved. The earliest
sinks are now the DFI command flops of sub-channel A, which sit in their own
region at the south edge and hang on short branches. The larger skew gave 2.5
times the hold buffers of r06. The tree misses both limits at SS and the skew
limit at TT and FF, and is listed in signoff/pending.

Global route
------------

No overflow, with M2 derated by 0.5 and M3 by 0.3, and pin access found
before the route::

    M2              556765        354237           63.62%             0 /  0 /  0
    M3             1079782        539500           49.96%             0 /  0 /  0
    M4              909947        523469           57.53%             0 /  0 /  0
    M5              977746        273466           27.97%             0 /  0 /  0
    M6              595567        166338           27.93%             0 /  0 /  0
    M7              740385         63464            8.57%             0 /  0 /  0
    Total          4860192       1920474           39.51%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1385749 um
    at global route, ss: setup WNS -85.3 ps, TNS -8.6 ns, worst hold 3.7 ps
    at global route, ff: setup WNS 412.8 ps, TNS 0.0 ns, worst hold -17.1 ps

The stage now repairs setup with the routed wires as well as hold::

    after global route setup repair, ss: setup WNS 0.2 ps, TNS 0.0 ns, worst hold 1.5 ps
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    after global route repair, ss: setup WNS -4.7 ps, TNS -0.0 ns, worst hold 18.9 ps
    after global route repair, ff: setup WNS 415.9 ps, TNS 0.0 ns, worst hold -1.2 ps

The first try of this stage stopped in the design repair::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_subch_b.u_intake.u_window_gate.u_icg_split_15/ENA' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_subch_b.u_intake.u_window_gate.enable

The tree stage marks every clock cell do-not-touch, and the enable of a split
command-window gate now reaches 16 gates spread over the window's registers,
so with routed wires it needs buffers in front of them. The stage now releases
the clock gates for the design repair alone and fails if the repair changes
one of them. The repair then fixed 22 slews and one capacitance with 37
buffers. The worst hold left at FF, -1.2 ps, is on scan shift paths (flop to
the next flop's SI).

Detailed route
--------------

Fourteen threads, iterations 0 to 8 (the stage now bounds them). With pin
access found before the global route and M2 derated by 0.5, the first pass
left 58,279 violations, where r04's left 87,401, and the rest went quickly::

    [INFO DRT-0199]   Number of violations = 58279.     (pass 0, 27 min)
    [INFO DRT-0199]   Number of violations = 14278.     (pass 1, 33 min)
    [INFO DRT-0199]   Number of violations = 13111.     (pass 2, 27 min)
    [INFO DRT-0199]   Number of violations = 674.       (pass 3, 15 min)
    [INFO DRT-0199]   Number of violations = 67.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 8.         (stubborn tiles, 6 min)
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0267] cpu time = 22:55:31, elapsed time = 01:52:31, memory = 36297.07 (MB), peak = 43656.25 (MB)

Pin access took another 8 minutes before the first pass. The peak of 44.7 GB
(the stage's own figure) is close to the machine's 47 GB, so detailed routing
must run alone. The eight violations left are all M4 spacing between an SRAM
and the wire on one of its pins, the same four places in both sub-channels::

    Metal Spacing  inst:u_subch_a.u_bank_table.u_bank_ram1.u_macro net:u_subch_a.u_bank_table.ram_read_data[0]
    Metal Spacing  inst:u_subch_a.u_bank_table.u_bank_ram2.u_macro net:u_subch_a.u_bank_table.ram_read_data[28]
    Metal Spacing  inst:u_subch_a.u_bank_table.u_bank_ram3.u_macro net:u_subch_a.u_bank_table.ram_read_data[56]
    Metal Spacing  inst:u_subch_a.u_intake.u_read_payload.g_macro.u_macro net:u_subch_a.u_format.track_read_data[0]

Each is the lowest data pin of one macro, where the wire meets the macro
stacked below it in the spine. The last two passes did not clear them, and
the stage stopped at its bound.

After routing
-------------

Extracted, both corners::

    after routing, ss: setup WNS -78.5 ps, TNS -5.5 ns, worst hold 13.3 ps
    after routing, ff: setup WNS 399.3 ps, TNS 0.0 ns, worst hold -4.3 ps

The worst setup path, from ``u_subch_a.issue_one_bank`` to
``u_subch_a.u_intake.g_entry[47].ready``, has 1,181 ps of logic, but its
launch flop sits on the ungated register tree, clocked at 448.5 ps behind four
delay buffers, and its capture flop behind entry 47's own gate at 359.2 ps.
The 89 ps between them is the tree's skew, and it is what fails the path.
The next paths (-71.6, -71.3 and -68.3 ps) are of the same kind, from the
issue record to the entries and back. The worst hold at FF, -4.3 ps, is a scan
shift path (flop to the next flop's SI), which final.tcl reports with
``scan_en`` free.

The layout after routing, supplies hidden (runs/r08-final.png):

.. image:: r08-final.png

Bench and mutants
-----------------

``signoff run --only lock,design,bench,coverage,mutants`` on this RTL: the
twelve runs pass, coverage is 99.77% of lines (1,706 of 1,710) and 99.09% of
branches (543 of 548), and after a test of the same-bank refresh order across
a core reset the bench catches 26 of 30 mutants and 19 of 20 in control logic.
The five survivors were each worked through the RTL by hand, and none changes
what the specification fixes at the ports and registers:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - Change
     - Why no test sees it
   * - 6
     - bit 1 of an entry's state forced to 0 in the row-hit compare
     - the state takes only the values 00, 01 and 10, and the change matters
       only for 11
   * - 10
     - the clock of the RAA_MMT register inverted
     - a write takes hold earlier, and the specification fixes no
       cycle for that; reads, the reset value and every later cycle agree
   * - 21
     - the command window counted busy when empty
     - it feeds only the window's clock-gate enable, and the extra shifts move
       empty records into empty slots
   * - 30
     - rank 5 of A counted as owing a refresh update while one buffer word
       holds another rank's ACT
     - it delays rank 5's REF or RFM offer by the few cycles that the word
       waits for write-back, far inside the refresh windows that the
       specification leaves free
   * - 94
     - an entry's countdown clock enabled while nothing counts
     - it feeds only the entry's clock-gate enable, and the held state equals
       the next state then

Sign-off
--------

``signoff run signoff/serpa_sch.toml --record`` on the r08 final database and
GDS, both modes, SS, TT and FF. The first whole run (12 jobs) was stopped
after 70 minutes, while routing was still checking its tiles. It was run
again whole (10 jobs), and finished in 96 minutes: routing alone took that
long, since the router's checker reran each tile with markers in smaller
windows to drop the false markers at tile edges. That run wrote
runs/signoff.csv. Its verdict::

    SIGNOFF FAIL serpa_sch (not signed off): 21 passed; failed: routing; open: size, ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power and IR drop had errored in the first run, because the configuration
named the workload run without its seed, and the second run had the fix.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figure or first failure
   * - lock, design, bench, coverage, mutants
     - pass
     - 16 of 16 bench items; 99.77% lines, 99.09% branches; 26 of 30 and
       19 of 20 mutants
   * - gatesim
     - pass
     - 24 of 24 items on the synthesized and final netlists
   * - size
     - open
     - 102,730 cells without buffers and ties, at most 100,000
   * - equiv, rtl, structure, crossings
     - pass
     - rtl: 16 of 50,859 compare points rest on 20,000 random cycles
   * - placement, macros, grid, parasitics, corners, sdc, constrained, exceptions
     - pass
     -
   * - lvs
     - pass
     - 7 of 7; the kit has no LVS deck, so the metal was traced to the pins
   * - drc
     - fail
     - M6.W.2 (363 markers) and V7.M7.EN.1 (79) at crossings of the M5 and
       M6 straps, in 73 of 364 windows
   * - slack
     - fail
     - setup -78.5 ps at SS (func); hold -4.3 ps at FF (func, a shift path)
       and -97.9 ps at SS in shift mode from ``scan_in`` ports
   * - clocks
     - fail
     - clock-pin slew 106.5 ps at TT against 60 ps, 28 pins
   * - electrical
     - fail
     - slew 976 ps at the SE pins of the split command-window gates, 342 pins
       over at SS; one output 23.3 fF against 23.04 fF
   * - power
     - pass
     - 45.9 mW on ``test=workload``
   * - ir
     - fail
     - 5.65% on VDD and 5.47% on VSS at sub-channel A's bank RAMs
   * - routing
     - fail
     - 8 M4 spacing markers (``rules/Metal_Spacing/M4``), the router's eight:
       the lowest data pin of a stacked spine macro against the macro below;
       no opens, no shorts, nothing above M7
   * - goals
     - pass
     - column interval 2, idle row hit 6 cycles
   * - antenna, levels, faults, frozen, rebuilt, record
     - n/a
     - no antenna rules in the kit; one level; no faults, frozen cells or
       rebuilt views listed; record wrote its 18 figures

The project's own checks on the final database: ``make check-floorplan``
(26 items), ``check-vt`` (2.25% SLVT), ``check-layers`` (nothing above M7)
and ``check-scan`` (eight chains of 2,059 or 2,060 flops) pass, and
``check-clock-tree`` misses at every corner::

    ss clk rise edge: insertion 283.1 to 411.7 ps after 43.6 ps to the root, skew 132.4 ps
    tt clk rise edge: insertion 211.5 to 314.5 ps after 27.4 ps to the root, skew 105.3 ps
    ff clk rise edge: insertion 171.0 to 262.2 ps after 18.9 ps to the root, skew 92.6 ps

Its first reading of the routed database gave 281.2 ps and 85.0 ps at SS,
with only 16 ps to the root: after extraction the timer held no wires. The
check now writes the extracted parasitics and reads them back, as the final
stage does. The scan check needed a model of the ICGx8DC that the SRAM gates
now use, which tb/macros gained. The hand-off views (GDS, LEF, netlist, SPEF,
a Liberty model for each corner and both modes' constraints) were written.

Next
----

- Tree: the gated branches are shallower than the ungated register tree,
  which carries four delay buffers. Hanging each clock gate, like the SRAM
  gates, on the branch whose arrival puts its registers at the mean, and
  buffering the split gates' scan-enable pins, are the next tree stage.
- Power grid: the M5 and M6 strap crossings break M6.W.2 and V7.M7.EN.1, and
  the spine needs more strap metal for the 3% drop.
- The spine's macros need more room between them for the lowest data pin's
  wire, where the router left its eight violations.
