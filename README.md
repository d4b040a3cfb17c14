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

![Second revision, with sub-channel B's DFI bus on the east edge, run r15](runs/r15-eco-final.png)

**Status: the current RTL is not signed off.** Release 1.0, commit 3e843d6,
is the last revision laid out and signed off: run r18
(runs/r18-release-1.0.rst) ran `make signoff THREADS=14` on it from an empty
build folder and gave SIGNOFF PASS on `serpa_sch` (29 checks) and on
`serpa_sch-eco` (30), with every own check passing. The figures in the
table below are r18's, of that commit.

The current RTL mends five faults of release 1.0 that are seen at the
ports, each with a bench test that fails before its mend: a ring read met
by a core reset was answered "done" with data 0; ACTs went to banks whose
count was at RAA_MMT or more; refreshes and RFMabs came later than their
bounds under load; refresh and RFM could stop a sub-channel's column
commands for good; and T_WTR_L and T_CCD_L_WR above 60 were not kept for a
request that arrived after the write. The refresh unit now counts each
rank's interval from its own refresh, and the faults that reviews found in
that scheme (doc/design_review.rst, DR-26 to DR-28 and DR-30 to DR-34) are
mended too. All twelve bench runs pass. Synthesis of the current RTL gives
14,005 um2 of cells and 105,538 cells without buffers and ties, on a die of
240.192 x 133.380 um (32,037 um2).

Neither revision of the current RTL is signed off. Its last sign-off, on
run r23's databases, failed on slew in both revisions and on setup at SS
by 3.6 ps in the second; these misses stand in signoff/pending. The flow
has since gained a slew repair from the extracted wires in the closing
pass of both revisions (commit cec7102, run r24), which has not yet been
carried through to a signed-off database. Run r25
(runs/r25-base-with-slew-repair.rst) rebuilt the base with it from an
empty build folder as far as the closing repair: +22.5 ps of setup at SS
and 5.0 ps of hold at FF, with 25 nets mended for slew. The close reroute,
the threshold swaps, the final database, the second revision and the
sign-off of both remain.

Mutants 10, 24 and 94 survive, the survivors of release 1.0 under new
numbers. Mutant 6, a stuck-at in the row-hit compare of sub-channel A's
`next_column`, changes no output: the mutants check proved it equivalent
in run r25. Where that proof is not decided within the check's time, as in
the test command's run on a fresh clone of cec7102 on a slower machine, it
counts as a fourth survivor, which the bar of 26 of 30 still allows.

Open items of release 1.0:

- The hand-off Liberty views hold one table an arc with no OCV, so they are
  optimistic for hold across the block's pins (outputs by up to 74 ps at SS,
  40 ps at FF). Hold at the top level must be signed off flat with the
  netlist and SPEF (doc/integration.rst, Reading the views back).
- Mutants 6, 10, 22 and 94 survive without a new test (r14 record).
- The second revision's `equiv` runs with `scan_en` at 0 and leaves the
  `scan_out` outputs out; scan is covered by `make check-scan` on both.
- SRAM timing and power rest on typical-only views and are estimates.

The RTL was frozen at commit ebfb79c ("Core ready to the ring held low 32
cycles after a core reset"); a later RTL change names the review row or
failing test that calls for it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Column command rate on row hits | every 2 cycles (`column_interval` at most 2.0) | 2.000 | bench `test=workload` |
| Row hit into an idle sub-channel | at most 10 cycles | 6 | bench `test=workload` |
| Core clock at SS, 0.63 V, 100 C | 1,250 ps; placed WNS within 62 ps | sign-off `slack`, func mode: +5.2 ps at SS (u_subch_a.issue_fields[26] to issue_precharge), +323.1 ps at TT, +466.4 ps at FF; shift mode +1,068.9 ps at SS; equal to the flow's last report | r18 |
| Hold at SS and FF | 8 ps uncertainty, no negative slack | sign-off `slack`, func and shift modes: 17.3 ps (SS), 11.0 ps (TT), 4.9 ps (FF) | r18 |
| Size | at most 110,000 synthesized cells without buffers and ties (the specification's planned size at 24 entries, corrected from the first syntheses), ceiling ratio 1.5 | 1.0239e+05 synthesized without buffers and ties (111,599 in all), 115,772 placed after routing (taps and fill aside) | r18, sign-off `size` |
| Queue depth | 24 to 48, nearest the planned size | 24 (the smallest allowed) | r01, r02 |
| Utilization at the start of placement | 52% | 51.9% (51.8% after detailed placement) | r10 to r12 |
| Outline | 1.8:1 rectangle; die at most 35,600 um2 (goal at RTL freeze) | 251.86 x 139.86 um die (35,225 um2), 244.08 x 135.54 um core (1.801:1) | r18, sign-off `goals`; `make check-floorplan` |
| Setup and hold uncertainty | 38 ps and 8 ps, hold also at FF | in both SDC files | |
| Insertion delay and skew | at most 350 ps and 80 ps at every corner | final database, extracted (the project's clock check): 300.8 ps and 63.1 ps at SS, 222.2 and 47.7 ps at TT, 179.8 and 42.2 ps at FF; sign-off: port-register skew 17.0 ps at SS, clock-pin slew at most 39.7 ps at TT (`clocks` passes) | r18, `make check-clock-tree`, sign-off `clocks` |
| Global route overflow, routing violations | none | no overflow; sign-off `routing`: 0 violations, 0 shorts, 0 of 116,358 nets open | r18 |
| DRC | no class of error beyond a stock block's | none outside the 16 rules that stock blocks break, in the 73 windows checked; LVS passes | r18, sign-off `drc`, `lvs` |
| Port budgets | requests 560 ps in, DFI 500 ps out, rret and wpull 560 ps out, ring 4 ns | met: worst output setup 480.8 ps at SS (dfi_a_address_p1[2]); sign-off `sdc` and `constrained` pass | r18 |
| SLVT share | at most 35% of cells | 1.40% (1,620 of 115,772 cells) | r18, `make check-vt` |
| Signal layers | M1 to M7 | no signal or clock wire above M7 | r18, `make check-layers`, sign-off `routing` |
| Power, static IR drop | 3% per rail, 1.2 mW per SRAM | 45.0 mW on the workload; static drop 0.75% on VDD (5.22 mV) and 0.66% on VSS (4.63 mV), worst at sub-channel B's bank RAM 2 (SRAM power an estimate) | r18, sign-off `power`, `ir` |
| Line and branch coverage | 90% each | 99.65% and 98.91% | r18, sign-off `coverage` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30 and 19 of 20 (survivors in the r14 record) | r18, sign-off `mutants` |
| Second revision (ECO) | B's DFI bus on the east edge's lower third in lane order; DFI out and request in at 625 ps; clock tree frozen; at most 3% of instances changed; equivalent to the base | SIGNOFF PASS; 88 pins on M4 along the east edge, lane order south to north; 42 of 119,500 instances changed (0.04%: 7 resized, 35 moved); all 2,301 clock buffers and gates unchanged, insertion and skew 300.9 and 64.5 ps (SS), 222.2 and 48.7 (TT), 178.3 and 41.3 (FF); setup +5.2 ps (SS), +327.0 (TT), +400.5 (FF), hold 17.3, 10.9 and 4.5 ps, shift mode +1,068.6 ps; moved ports at SS: DFI B setup 407.5 ps, hold 55.2 ps, requests 242.8 ps and 8.6 ps; `equiv` and `frozen` pass | r18, `make check-eco-changes`, `make check-eco-clock-tree` |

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
| `make cts`, `make route`, `make final`, `make gds`, `make handoff` | clock tree with timing repair, global route with repair and shift-mode hold, detailed routing, repair on the routed and extracted database with its reroute and threshold swaps, the same three once more as a closing pass in build/serpa_sch/close, the final database with DEF, netlist and SPEF, the GDS, and the hand-off views |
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
(`make signoff-early`). On a fresh clone of c66e0eb with an empty home folder
it took 1,780 s, all four groups passing. Open items stand in signoff/pending, each with its
figure; rows without a colon are the project's own checks.

## Documents

- doc/plan.rst: the specification of the design, with its floorplan, clocking,
  power plan and the derived sizes and margins.
- doc/interface.rst: ports, registers and everything visible at them.
- doc/integration.rst: pins by edge, budgets, clocks, resets and hand-off.
- doc/design_review.rst: the review findings and the test or run covering each.
- doc/models.rst: the Murphi models and what they decided.
- runs/: the runs table and a record of each run that decided something.
