Runs
====

One row per run that decided something. Slack is setup at SS in func mode
with 5% derate and 38 ps uncertainty, unless noted. runs/signoff.csv holds the
main figures of the last recorded whole sign-off of both revisions (run r17), as ``signoff run
--record`` wrote them, and the release run r18 was compared with them. The whole sign-off on r09 ran without ``--record``, and
its figures are in r09's record. Hold, overflow and DRC are blank until the
stages that measure them exist.

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 12 14 10 10 8 18

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01
     - synthesis, 32 entries
     - -126 (no wires)
     - -12.3
     -
     -
     -
     - 147,737
     - 20,116
   * - r02
     - detailed placement, 24 entries
     - -660
     - -415
     -
     -
     -
     - 104,047
     - 16,259
   * - r03
     - detailed placement, r02 netlist
     - -0.35
     - -0.0004
     -
     -
     -
     - 100,570
     - 15,993
   * - r04
     - global route, r03 database
     - -92.4
     - -4.6
     - 24.1 (SS), -0.2 (FF)
     - 0
     -
     - 116,024
     -
   * - r05
     - detailed placement, review-case RTL
     - -4.17
     - -0.005
     -
     -
     -
     - 110,448
     - 17,184
   * - r06
     - global route (stopped), DR-19 RTL
     - -29.9 (after the tree)
     - -0.2
     - 21.4 (SS), 9.7 (FF)
     -
     -
     - 110,478
     - 17,186
   * - r08
     - GDS and the whole sign-off, split clock gates
     - -78.5 (routed, extracted)
     - -5.5
     - 13.3 (SS), -4.3 (FF)
     - 0
     - 8 (router), 2 deck rules
     - 121,214 (global route)
     - 17,186 (placement)
   * - r09
     - GDS, clock gates as tree leaves, M7 grid straps
     - -61.0 (routed, extracted)
     - -1.7
     - 15.9 (SS), -5.1 (FF)
     - 0
     - 0 (router); deck: none beyond a stock block's (sign-off)
     - 110,558 (placement)
     - 17,190 (placement)
   * - r10
     - global route and shift stage (detailed route stopped); two reset levels, input port buffers, shift hold with gated registers timed
     - +0.1 (global route, after repair)
     - 0.0
     - 24.0 (SS), 10.0 (FF); shift 24.0 (SS), 10.0 (FF)
     - 0
     - not routed
     - 109,877 (placement)
     - 17,149 (placement)
   * - r11
     - detailed route (0 violations); repair after routing killed out of memory; subtree-trim tree on r10's placement
     - -80.3 (routed, extracted); -26.0 after the repair's setup pass
     - -2.1; -0.1 after the repair
     - 26.1 (SS), 9.8 (FF) at global route; -0.4 (FF) routed, 5.0 after the repair
     - 0
     - 0 (router)
     - 109,877 (placement)
     - 17,149 (placement)
   * - r12
     - repair on the routed database (its reroute killed out of memory); the whole flow from synthesis, split repair stages; routed clock skew 106.4 ps at SS
     - -68.3 (routed, extracted); +0.2 after the repair
     - -0.6; 0.0 after the repair
     - 20.4 (SS), 0.1 (FF) routed; 20.4 (SS), 5.0 (FF) after the repair, both modes
     - 0
     - 0 (router)
     - 109,877 (placement)
     - 17,149 (placement)
   * - r13
     - r12's repaired database: reroute stopped twice (memory; DRT-0206 with the clock wires kept); r12's tree routed again with a resistance-aware global route to the repair on the routed database; routed clock skew 62.1 ps at SS
     - -13.7 at global route, +30.2 after its repair; -84.0 (routed, extracted); +0.2 after the repair
     - -0.1 at global route; -1.5 routed; 0.0 after the repair
     - 20.7 (SS), 9.8 (FF) at global route; 14.4 (SS), 3.4 (FF) routed
     - 0
     - 0 (router)
     - 109,877 (placement)
     - 17,149 (placement)
   * - r14
     - r13's second route (0 violations), final database and whole sign-off (FAIL: setup only); threshold swaps after the second route and sign-off's timing checks on them (pass)
     - -38.4 (sign-off, r13's final database); +5.2 after 61 threshold swaps (sign-off)
     - -0.4; 0.0 after the swaps
     - 17.3 (SS), 11.0 (TT), 4.9 (FF), both modes (sign-off)
     - 0
     - 0 (sign-off `routing` and `drc`)
     - 115,772 (routed)
     - 16,789 (cells)
   * - r15
     - second revision on r14's final database: detailed route, threshold swaps, final database, GDS and hand-off views; whole sign-off of both revisions cut off before a verdict
     - +5.2 (flow, second revision after 7 swaps); -4.2 after its route
     - 0.0
     - 17.3 (SS), 4.5 (FF), func mode (flow)
     - 0
     - 0 (router)
     - 42 instances changed of 119,500
     - 16,789 (cells, base)
   * - r16
     - both revisions rebuilt from an empty build folder on a new machine (every stage repeated r13 to r15); whole sign-off of both cut off again before a verdict
     - +5.2 (flow, both revisions)
     - 0.0
     - 17.3 (SS), 4.9 (FF) base; 17.3 (SS), 4.5 (FF) second revision (flow)
     - 0
     - 0 (router)
     - 115,772 (routed, base)
     - 16,789 (cells, base)
   * - r17
     - both revisions rebuilt from an empty build folder; whole sign-off of both with ``--record``: SIGNOFF PASS on each, and every own check passed
     - +5.2 (sign-off, both revisions)
     - 0.0
     - 17.3 (SS), 11.0 (TT), 4.9 (FF) base; 17.3, 10.9, 4.5 second revision (sign-off, both modes)
     - 0
     - 0 (sign-off `routing` and `drc`)
     - 115,772 (placed)
     - 16,789 (cells)
   * - r18
     - release 1.0: ``make signoff`` on commit 3e843d6 from an empty build folder, ``--release`` on both revisions against runs/signoff.csv: SIGNOFF PASS on each, every own check passed, every figure equal to r17's
     - +5.2 (sign-off, both revisions)
     - 0.0
     - 17.3 (SS), 11.0 (TT), 4.9 (FF) base; 17.3, 10.9, 4.5 second revision (sign-off, both modes)
     - 0
     - 0 (sign-off `routing` and `drc`)
     - 115,772 (placed)
     - 16,789 (cells)
   * - r19
     - mended RTL (commit 91b6276) to the clock tree; die 257.5 x 143.1 um (36,844 um2, over the 35,600 goal); global route cut off
     - -23.3 (after CTS repair)
     - -0.9
     - 14.5 (SS), 9.8 (FF), after CTS repair
     -
     -
     - 107,736 (synthesized, without buffers and ties)
     - 16,390 (synthesized cells)
   * - r20
     - refresh fixes and fractional-drive cells (commit 1108608) to global route; die 240.2 x 133.4 um (32,037 um2); detailed route stopped
     - -126.0 before global-route repair, -203.6 after it
     - -37.4 before, -0.6 after
     - 20.5 (SS), 7.5 (FF), after global-route repair
     - 0
     -
     - 106,030 (synthesized, without buffers and ties)
     - 13,967 (synthesized cells)
   * - r21
     - same-bank refresh mends (RTL of commit 6017f96), repair with the fractional drives; base revision to the final database
     - +11.2 after global-route repair, -12.2 after routed repair, -33.7 final
     - 0.0 at global route, -0.1 final
     - 18.9 (SS), 3.7 (FF), final
     - 0
     - 58 routing violations
     - 105,538 (synthesized, without buffers and ties)
     - 14,005 (synthesized cells)
   * - r22
     - r21's routed database; routed repair with the global route's estimate on changed nets and a 40 ps margin, reroute of up to 30 iterations; base revision to the final database
     - +24.4 after routed repair (estimate), -106.2 rerouted, -49.0 final
     - -0.1 final
     - 18.4 (SS), 2.8 (FF), final
     - not reported (r21's global route, incremental repair)
     - 0 routing violations (sixteenth iteration)
     - 105,538 (synthesized, without buffers and ties)
     - 14,005 (synthesized cells)
   * - r23
     - r22's final database; second closing pass (routed repair with extracted parasitics alone and a 30 ps margin, reroute, threshold swaps); both revisions to GDS and sign-off, which failed (slew on 18 pins in the base; slew and -3.6 ps setup in the second revision)
     - +22.5 after second repair (extracted), -6.7 rerouted, +5.4 final
     - 0.0 final
     - 11.7 (SS), 3.5 (FF), final
     - not reported (r21's global route, incremental repairs)
     - 0 routing violations (sixteenth iteration)
     - 105,538 (synthesized, without buffers and ties)
     - 14,005 (synthesized cells)
   * - r24
     - slew repair from the extracted wires in the closing pass (commit cec7102), run on r23's build (25 nets mended) until the machine was replaced; rebuild of the base from an empty build folder, stopped after the routed repair
     - +22.5 after the closing repair on r23's build; rebuild: +11.2 after global-route repair, -129.6 routed, +24.4 after routed repair
     - 0.0 after routed repair (rebuild)
     - 13.7 (SS), 5.0 (FF), after the closing repair on r23's build
     - no overflow (rebuild)
     - 16 routing violations after the first detailed route (rebuild)
     - 105,538 (synthesized, without buffers and ties)
     - 14,005 (synthesized cells)
   * - r25
     - base of commit 3ca70d0 from an empty build folder on a new machine, through the closing repair with the slew repair (25 nets); stopped at the start of the close reroute
     - +11.2 after global-route repair, +24.4 after routed repair, -49.0 after reroute and swaps, +22.5 after closing repair
     - 0.0 after closing repair
     - 13.7 (SS), 5.0 (FF), after closing repair
     - no overflow
     - 16 routing violations after the first detailed route, 0 after the reroute
     - 105,538 (synthesized, without buffers and ties)
     - 14,005 (synthesized cells)
