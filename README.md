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
the flow from synthesis to GDS and the hand-off views are written. Run r13
routed r12's tree again with a resistance-aware global route and met the
clock targets on the routed database; its repair on that database and the
reroute that follows it, the final database and sign-off are still to run
(see below). The RTL was frozen at commit ebfb79c ("Core ready to the ring
held low 32 cycles after a core reset"); a later RTL change names the review
row or failing test that calls for it. The bench passes (sign-off `bench`,
after the DR-25 change to `test=core_reset`), and CI's coverage and mutant
runs passed on that bench (commit 4b90008).

The last whole `signoff run` ran on run r09's GDS (the r09 record,
runs/r09-clock-gate-leaves-and-m7-grid.rst). Its verdict is FAIL with 20
checks passing. Size, routing, IR drop, DRC and the outline goal pass, and
their pending rows are gone. Slack, clocks and electrical stay open: setup at
SS misses by 61.0 ps, hold by 5.5 ps at FF on a request input and by 100.2 ps
in shift mode at the gated registers' scan inputs, which the flow had left
untimed, two clock pins are 8 ps over the 60 ps slew limit at TT, and 85 data
pins are over their slew limit. runs/signoff.csv still holds the figures of
the recorded run on r08.

Runs r10 to r13 answer those misses. The request ports take the core reset
a cycle before the logic behind them (DR-11), every input gets a buffer at
its pin, the shift-mode hold repair keeps the gated registers clocked, the
tree stage resizes every clock cell whose whole subtree arrives early or
late, and a stage repairs setup, hold and slew on the routed and extracted
database. Run r12 (runs/r12-whole-flow-split-repair.rst) routed with no
violation, but its global route had led two clock trunk nets round crowded
regions, so the tree that met 60.9 ps of skew on placement parasitics had
106.4 ps on the routed database, and the reroute of its repaired nets needed
more memory than the machine has. Run r13
(runs/r13-reroute-attempts-and-resistance-aware-route.rst) found the
detours, made every global route resistance-aware, and routed r12's tree
again with no violation: on the routed and extracted database the tree has
301.2 ps of insertion and 62.1 ps of skew at SS, 47.0 ps at TT and 40.0 ps
at FF, and setup at global route started at -13.7 ps rather than -67.1 ps.
The reroute after the repair now clears every wire and routes from the
guides (about two hours), and is skipped when the repair changes nothing.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Column command rate on row hits | every 2 cycles (`column_interval` at most 2.0) | 2.000 | bench `test=workload` |
| Row hit into an idle sub-channel | at most 10 cycles | 6 | bench `test=workload` |
| Core clock at SS, 0.63 V, 100 C | 1,250 ps; placed WNS within 62 ps | r09 sign-off: -61.0 ps (TNS -1.7 ns, 132 endpoints) in func mode (misses); r12: -68.3 ps routed and extracted; r13 (r12's tree, resistance-aware global route): +12.1 ps after the tree stage, -13.7 ps at global route and +30.2 ps after its repair, -84.0 ps routed and extracted (u_subch_a.issue_fields[26] to issue_precharge, 49.3 ps of clock skew against it), +0.2 ps after the repair on the routed database (flow's figures; the reroute of the repair did not run) | r09, r12, r13 |
| Hold at SS and FF | 8 ps uncertainty, no negative slack | r09 sign-off, func mode: -5.5 ps at FF on a request input; shift mode: -100.2 ps (SS), -89.1 ps (TT), -79.0 ps (FF) at gated scan inputs (misses); r13 routed and extracted: 14.4 ps at SS and 3.4 ps at FF; after the repair on the routed database 17.0 ps at SS and 5.3 ps at FF, in func mode and in shift mode with the gated scan inputs timed (flow's figures; the reroute of the repair did not run) | r09, r13 |
| Size | at most 110,000 synthesized cells without buffers and ties (the specification's planned size at 24 entries, corrected from the first syntheses), ceiling ratio 1.5 | 102,401 synthesized without buffers and ties (111,613 in all), 109,877 placed (taps aside) | r10 to r12; sign-off `size` passed on r09 |
| Queue depth | 24 to 48, nearest the planned size | 24 (the smallest allowed) | r01, r02 |
| Utilization at the start of placement | 52% | 51.9% (51.8% after detailed placement) | r10 to r12 |
| Outline | 1.8:1 rectangle; die at most 35,600 um2 (goal at RTL freeze) | 251.86 x 139.86 um die (35,225 um2), 244.08 x 135.54 um core (1.801:1) | r08 to r10, sign-off `goals` |
| Setup and hold uncertainty | 38 ps and 8 ps, hold also at FF | in both SDC files | |
| Insertion delay and skew | at most 350 ps and 80 ps at every corner | r13 routed and extracted (before its repair, which changes no clock cell): 301.2 ps and 62.1 ps at SS, 222.5 and 47.0 ps at TT, 178.6 and 40.0 ps at FF (all within); r12 on the same tree without the resistance-aware route: 355.3 and 106.4 ps at SS (both miss); r09: 85.9 ps at SS (misses) | r09, r12, r13, the project's clock check |
| Global route overflow, routing violations | none | no overflow, no router violation (r09, r11, r12, r13); sign-off `routing` on r09: 0 violations, 0 shorts, 0 opens | r09, r13 |
| DRC | no class of error beyond a stock block's | none outside the rules that stock blocks break, in the 73 windows checked | r09, sign-off `drc` |
| Port budgets | requests 560 ps in, DFI 500 ps out, rret and wpull 560 ps out, ring 4 ns | in the SDC, which sign-off `sdc` and `constrained` pass; the paths are inside the setup miss above | r08 |
| SLVT share | at most 35% of cells | 2.25% (2,733 of 121,284 cells) after routing (r08); 1.22% (1,432 of 117,204) (r09) | r08, r09, `make check-vt` |
| Signal layers | M1 to M7 | no signal or clock wire above M7 | r08, `make check-layers` |
| Power, static IR drop | 3% per rail, 1.2 mW per SRAM | 45.8 mW on the workload; static drop 0.74% on VDD (5.21 mV) and 0.66% on VSS (4.62 mV), worst at sub-channel B's bank RAM 2 (SRAM power an estimate) | r09, sign-off `power`, `ir` |
| Line and branch coverage | 90% each | 99.77% and 99.09% | sign-off `coverage` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30 and 19 of 20 (survivors in the r08 record) | sign-off `mutants` |
| Second revision (ECO) | DFI B on the east edge, 625 ps budgets | its script, constraints, configuration and own checks are written; not run on a signed-off base | |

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
| `make cts`, `make route`, `make final`, `make gds`, `make handoff` | clock tree with timing repair, global route with repair and shift-mode hold, detailed routing, repair on the routed and extracted database with its reroute and threshold swaps, the final database with DEF, netlist and SPEF, the GDS, and the hand-off views |
| `make check-clock-tree` | insertion delay and skew at SS, TT and FF against 350 ps and 80 ps |
| `make check-scan` | shifts known patterns through all eight chains of the netlist |
| `make check-vt`, `make check-layers` | SLVT share, and no signal wire above M7 |
| `make signoff-function` | `signoff run` on lock, design, bench, coverage and mutants |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make signoff` | builds to GDS, runs the whole `signoff run` with `--record` (runs/signoff.csv) and every own check above |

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
