# SERPA-SCH

SERPA-SCH is the DRAM command scheduler for one DDR5-6400 channel: two 40-bit
sub-channels, each with up to eight ranks on two LRDIMMs, scheduled at quarter
rate on an 800 MHz core clock. Each sub-channel takes one 56-bit request a
cycle into 24 read and 24 write entries, tracks 256 banks in four bank-state
RAMs, keeps the host-bus and MDQ-bus occupancy of every rank and direction, and
issues the oldest legal command each cycle onto four DFI phases. A byte-wide
register ring on its own 100 MHz clock reaches the configuration. The block,
`serpa_sch`, is implemented flat in the ASAP7 PDK with 14 SRAM macros, by our
own Yosys and OpenROAD Tcl flow driven by make.

![serpa_sch after detailed routing, run r09](runs/r09-final.png)

**Status: not signed off.** RTL, testbench, protocol models, constraints and
the flow from synthesis to GDS and the hand-off views are in place. The RTL is
frozen at commit ebfb79c ("Core ready to the ring held low 32 cycles after a
core reset"); a later RTL change names the report, review row or failing test
that calls for it. The bench, coverage and mutants pass. Run r08 took the
frozen RTL to a routed GDS and the hand-off views, and the whole `signoff run`
ran on it in both modes (runs/r08-split-clock-gates-and-route.rst, figures in
runs/signoff.csv, which `signoff run --record` writes). Its verdict is FAIL:
21 checks pass, routing fails on the router's eight M4 spacing markers, and
size, IR drop, DRC, slack, clocks and electrical stay open. Every miss stands
in signoff/pending with its figure, and so do the project's own clock-tree
check and the size estimate.

Run r09 (runs/r09-clock-gate-leaves-and-m7-grid.rst) answers r08's misses in
the flow, with the RTL unchanged: every clock gate is a leaf of the tree, sized
for its load, the power grid has M7 straps in place of the via stacks that
broke two deck rules and fed the spine sideways, the spine's macros stand apart
for the router, and a stage repairs shift-mode hold. It reached a routed GDS
with no router violation, and missed setup after routing by 61.0 ps at SS (TNS
-1.7 ns, down from -5.5 ns) and hold at FF by 5.1 ps. The whole sign-off has
not been run on r09 yet, so the sign-off figures below are r08's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Column command rate on row hits | every 2 cycles (`column_interval` at most 2.0) | 2.000 | bench `test=workload` |
| Row hit into an idle sub-channel | at most 10 cycles | 6 | bench `test=workload` |
| Core clock at SS, 0.63 V, 100 C | 1,250 ps; placed WNS within 62 ps | +2.08 ps after detailed placement (ideal clocks); -36.6 ps after the tree; -4.7 ps after global route and repair; -78.5 ps (TNS -5.5 ns) after routing, extracted (misses); r09: -8.0 ps after the tree, -5.7 ps after global route and repair; -61.0 ps (TNS -1.7 ns) after routing, extracted (misses) | r08, r09 |
| Hold at SS and FF | 8 ps uncertainty, no negative slack | after routing, extracted: 13.3 ps at SS, -4.3 ps at FF on a scan shift path (r08); 15.9 ps at SS, -5.1 ps at FF on a request input (r09) (misses) | r08, r09 |
| Size | at most 100,000 synthesized cells without buffers and ties (the specification's ceiling); about 50,000 placed cells planned | 102,730 synthesized without buffers and ties (111,876 in all), 110,478 placed (taps aside), 121,214 after global route (misses) | r08 |
| Queue depth | 24 to 48, nearest the planned size | 24 (the smallest allowed) | r01, r02 |
| Utilization at the start of placement | 52% | 51.9% | r08 |
| Outline | 1.8:1 rectangle | 251.86 x 139.86 um die, 244.08 x 135.54 um core (1.801:1) | r08 |
| Setup and hold uncertainty | 38 ps and 8 ps, hold also at FF | in both SDC files | |
| Insertion delay and skew | at most 350 ps and 80 ps at every corner | r08 routed and extracted: 411.7 ps and 132.4 ps at SS, 314.5 ps and 105.3 ps at TT, 262.2 ps and 92.6 ps at FF (misses); r09 after the tree stage, placement parasitics: 307.1 ps and 72.4 ps at SS, 225.5 ps and 51.8 ps at TT, 180.1 ps and 40.8 ps at FF; r09 routed and extracted: 320.8 ps and 85.9 ps at SS (skew misses by 5.9 ps), 241.1 ps and 66.9 ps at TT, 195.5 ps and 57.0 ps at FF | r08, r09, `make check-clock-tree` |
| Global route overflow, routing violations | none | no overflow; 8 M4 spacing violations left by the detailed router at SRAM pins, which sign-off `routing` also finds (misses, r08); no overflow and no router violation (r09, not yet through sign-off) | r08, r09 |
| DRC | no class of error beyond a stock block's | M6.W.2 (363 markers) and V7.M7.EN.1 (79) at the power grid's strap crossings, in the 73 windows checked (misses) | r08, sign-off `drc` |
| Port budgets | requests 560 ps in, DFI 500 ps out, rret and wpull 560 ps out, ring 4 ns | in the SDC, which sign-off `sdc` and `constrained` pass; the paths are inside the setup miss above | r08 |
| SLVT share | at most 35% of cells | 2.25% (2,733 of 121,284 cells) after routing (r08); 1.22% (1,432 of 117,204) (r09) | r08, r09, `make check-vt` |
| Signal layers | M1 to M7 | no signal or clock wire above M7 | r08, `make check-layers` |
| Power, static IR drop | 3% per rail, 1.2 mW per SRAM | 45.9 mW on the workload; static drop 5.65% on VDD and 5.47% on VSS, worst at sub-channel A's bank RAMs (misses; SRAM power an estimate) | r08, sign-off `power`, `ir` |
| Line and branch coverage | 90% each | 99.77% and 99.09% | sign-off `coverage` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30 and 19 of 20 (survivors in the r08 record) | sign-off `mutants` |
| Second revision (ECO) | DFI B on the east edge, 625 ps budgets | not started | |

## Building

The project needs the tools installed on this machine: `signoff` (the
project's sign-off), Yosys with `read_slang`, OpenROAD, KLayout's Python
module, Verilator, Icarus Verilog, rumur (Debian package) for the protocol
models, jq, bc and Python 3. `build/` holds every result and can be a link to
a cache folder. A stage is redone when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make sim` | builds the testbench in Verilator and runs the twelve runs (`TEST=name` for one) |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make tbcheck` | the bench's checkers against spoiled traces of the reference model |
| `make cases` | regenerates tests/cases/ from the reference model |
| `make model` | checks the two Murphi models (outside CI, about two minutes) |
| `make synth` | synthesis to build/serpa_sch/1_synth.v |
| `make place` | floorplan, macros, pins, power grid, scan swap, global placement, stitching, detailed placement |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make cts`, `make route`, `make final`, `make gds`, `make handoff` | clock tree with timing repair, global and detailed routing, the final database with DEF, netlist and SPEF, the GDS, and the hand-off views |
| `make check-clock-tree` | insertion delay and skew at SS, TT and FF against 350 ps and 80 ps |
| `make check-scan` | shifts known patterns through all eight chains of the netlist |
| `make check-vt`, `make check-layers` | SLVT share, and no signal wire above M7 |
| `make signoff-function` | `signoff run` on lock, design, bench, coverage and mutants |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make signoff` | builds to GDS, runs the whole `signoff run` and every own check above |

The test command, which CI runs through `.ci/run`, is `bash .ci/run`: it runs
`signoff run signoff/serpa_sch.toml --only lock,design,bench,coverage,mutants`, the flow
through detailed placement with scan stitching (`make place`), the floorplan
check (`make check-floorplan`) and `signoff run --early` on the placed database
(`make signoff-early`). Open items stand in signoff/pending, each with its
figure; rows without a colon are the project's own checks.

## Documents

- doc/plan.rst: the specification of the design, with its floorplan, clocking,
  power plan and the derived sizes and margins.
- doc/interface.rst: ports, registers and everything visible at them.
- doc/integration.rst: pins by edge, budgets, clocks, resets and hand-off.
- doc/design_review.rst: the review findings and the test or run covering each.
- doc/models.rst: the Murphi models and what they decided.
- runs/: the runs table and a record of each run that decided something.
