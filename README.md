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

![serpa_sch after routing and the threshold swaps, run r14](runs/r14-final.png)

**Status: not signed off.** RTL, testbench, protocol models, constraints and
the flow from synthesis to GDS and the hand-off views are written. The RTL
was frozen at commit ebfb79c ("Core ready to the ring held low 32 cycles
after a core reset"); a later RTL change names the review row or failing
test that calls for it.

The last whole `signoff run` ran on run r13's final database (commit
0e8f346, runs/r14-threshold-swaps-after-the-second-route.rst). Its verdict
is FAIL with 25 checks passing: function, logic, layout, DRC, LVS, IR drop,
power, electrical and clocks all pass, and the one miss is setup at SS in
func mode, -38.4 ps on 34 endpoints, which the second route after the
repair had cost (the repair had left +0.2 ps). The failures under `clocks`
and `electrical` are only their pending rows, which nothing failed under.
Run r14 then added a stage that swaps cells on the failing paths to SLVT,
which leaves every wire in place: 61 swaps gave +5.2 ps, and sign-off's
timing checks on that database pass in both modes at SS, TT and FF, as do
DRC, LVS, placement, power and IR drop. The function, logic, routing, grid
and macro checks have not yet run on the swapped database, and the ECO has only
run its first stage, so neither revision is signed off. Every project check
passed on r13's final database (clock tree, scan, floorplan, SLVT, layers,
four-state), and signoff/pending is empty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Column command rate on row hits | every 2 cycles (`column_interval` at most 2.0) | 2.000 | bench `test=workload` |
| Row hit into an idle sub-channel | at most 10 cycles | 6 | bench `test=workload` |
| Core clock at SS, 0.63 V, 100 C | 1,250 ps; placed WNS within 62 ps | r14 sign-off (timing checks): +5.2 ps (u_subch_a.issue_fields[26] to issue_precharge), TT +323.1 ps, FF +466.4 ps; r13 final, whole sign-off: -38.4 ps (TNS -0.4 ns, 34 endpoints) after the second route, where the repair had left +0.2 ps | r13, r14 |
| Hold at SS and FF | 8 ps uncertainty, no negative slack | r14 sign-off, func and shift modes: 17.3 ps (SS), 11.0 ps (TT), 4.9 ps (FF); the same on r13's final database | r13, r14 |
| Size | at most 110,000 synthesized cells without buffers and ties (the specification's planned size at 24 entries, corrected from the first syntheses), ceiling ratio 1.5 | 102,387 synthesized without buffers and ties (111,599 in all), 115,772 placed after routing (taps and fill aside) | r13, sign-off `size` |
| Queue depth | 24 to 48, nearest the planned size | 24 (the smallest allowed) | r01, r02 |
| Utilization at the start of placement | 52% | 51.9% (51.8% after detailed placement) | r10 to r12 |
| Outline | 1.8:1 rectangle; die at most 35,600 um2 (goal at RTL freeze) | 251.86 x 139.86 um die (35,225 um2), 244.08 x 135.54 um core (1.801:1) | r08 to r10, sign-off `goals` |
| Setup and hold uncertainty | 38 ps and 8 ps, hold also at FF | in both SDC files | |
| Insertion delay and skew | at most 350 ps and 80 ps at every corner | final database, extracted (the project's clock check): 300.8 ps and 63.1 ps at SS, 222.2 and 47.7 ps at TT, 179.8 and 42.2 ps at FF; sign-off: port-register skew 17.0 ps at SS, clock-pin slew at most 39.7 ps at TT (`clocks` passes) | r13 final (the swaps change no clock cell), `make check-clock-tree`, sign-off `clocks` |
| Global route overflow, routing violations | none | no overflow, no router violation (r09, r11 to r13); sign-off `routing` on r13's final database: 0 violations, 0 shorts, 0 opens | r13 |
| DRC | no class of error beyond a stock block's | none outside the 16 rules that stock blocks break, in the 73 windows checked; LVS (pins and nets) passes | r13, sign-off `drc`, `lvs` |
| Port budgets | requests 560 ps in, DFI 500 ps out, rret and wpull 560 ps out, ring 4 ns | met within the setup figures above; sign-off `sdc` and `constrained` pass | r13, r14 |
| SLVT share | at most 35% of cells | 1.40% (1,620 of 115,772 cells) after the threshold swaps | r14, `make check-vt` |
| Signal layers | M1 to M7 | no signal or clock wire above M7 | r14, `make check-layers` |
| Power, static IR drop | 3% per rail, 1.2 mW per SRAM | 45.0 mW on the workload; static drop 0.75% on VDD (5.22 mV) and 0.66% on VSS (4.63 mV), worst at sub-channel B's bank RAM 2 (SRAM power an estimate) | r13, sign-off `power`, `ir` |
| Line and branch coverage | 90% each | 99.65% and 98.91% | r13, sign-off `coverage` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30 and 19 of 20 (survivors in the r14 record) | r13, sign-off `mutants` |
| Second revision (ECO) | DFI B on the east edge, 625 ps budgets | its first stage ran on r14's final database (35 drivers moved by at most 0.4 um, 72 nets rerouted globally, 88 pins on the east edge); its detailed route, views and sign-off have not run | r14 |

## Building

The project needs the tools installed on this machine: `signoff` (the
project's sign-off), Yosys with `read_slang`, OpenROAD, KLayout's Python
module, Verilator, Icarus Verilog, rumur (Debian package) for the protocol
models, jq, bc, Python 3 and ImageMagick (`make picture` only). `build/` holds every result and can be a link to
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
| `make picture PICTURE=runs/NAME.png` | an 800-pixel copy of the final layout picture for a run record |
| `make check-clock-tree` | insertion delay and skew at SS, TT and FF against 350 ps and 80 ps |
| `make check-scan` | shifts known patterns through all eight chains of the netlist |
| `make check-vt`, `make check-layers` | SLVT share, and no signal wire above M7 |
| `make signoff-function` | `signoff run` on lock, design, bench, coverage and mutants |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make eco`, `make eco-gds`, `make eco-handoff` | the second revision from the base's final database: pin and driver moves with their global route, detailed route, threshold swaps, final database and port report, then its GDS and hand-off views in build/eco/ |
| `make check-eco-changes`, `make check-eco-clock-tree` | the second revision's added, resized and moved instances against 3% of the base's, and its clock cells, insertion delay and skew against the base's |
| `make eco-picture PICTURE=runs/NAME.png` | the same picture of the second revision |
| `make signoff` | builds both revisions to GDS and hand-off views, then runs `signoff run --release` on each side by side and every own check above on each; `make signoff-base` and `make signoff-eco` do one revision, and with `SIGNOFF_FLAGS=--record` write its figures to runs/signoff.csv, which a release compares with |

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
