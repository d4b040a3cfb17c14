r25: the base revision with the slew repair, from an empty build folder
=======================================================================

The machine was replaced again before this run, so the build folder was
empty. Run r25 built the base revision of commit 3ca70d0 (RTL of 6017f96,
flow of cec7102) with ``make THREADS=14 final gds handoff``, to carry the
closing pass's slew repair through to a final database for the first time.

Rebuild
-------

The machine has 15 cores (AMD EPYC) and 47 GB. Every line that the stages
printed up to the routed repair repeated r21's and r24's, so the database is
the same one:

.. code-block:: text

    netlist: 12960.1 um2 of cells, 17169 flops (1251.6 um2 more as scan flops), 1234.2 um2 of macros
    Chip area for module '\serpa_sch': 14004.587100
    after CTS repair, ss: setup WNS -44.5 ps, TNS -1.9 ns, worst hold 17.0 ps
    after global route repair, ss: setup WNS 11.2 ps, TNS 0.0 ns, worst hold 17.8 ps
    after global route repair, ff: setup WNS 442.9 ps, TNS 0.0 ns, worst hold 10.0 ps
    detailed route: 16 violations
    routed, before repair, ss: setup WNS -129.6 ps, TNS -7.1 ns, worst hold 14.0 ps
    after func hold repair, ss: setup WNS 24.4 ps, TNS 0.0 ns, worst hold 14.0 ps
    after func hold repair, ff: setup WNS 449.1 ps, TNS 0.0 ns, worst hold 5.2 ps
    repair: 1282 cells new, resized or moved, 3679 nets rerouted

The reroute after the routed repair and the threshold swaps then gave the
same figures as r22's final database, from which r23 and r24 went on::

    detailed route after repair: 0 violations
    after threshold swaps, ss: setup WNS -49.0 ps, TNS -0.1 ns, worst hold 18.4 ps
    after threshold swaps, ff: setup WNS 447.9 ps, TNS 0.0 ns, worst hold 2.8 ps

The closing repair (5_6_close_repair) with the slew repair of commit
cec7102 repeated r24's figures on r23's build line for line::

    slew repair from extraction: 25 nets
    net30421: driver load_slew30421 (BUFx24_ASAP7_75t_L), 19 loads over the target (worst 391.7 ps) behind wire_slew_1 BUFx6f_ASAP7_75t_L at 28.215 104.952
    after setup repair, ss: setup WNS 22.5 ps, TNS 0.0 ns, worst hold 13.7 ps
    after func hold repair, ff: setup WNS 447.9 ps, TNS 0.0 ns, worst hold 5.0 ps
    shift mode, after its hold repair, ff: setup WNS 1131.4 ps, TNS 0.0 ns, worst hold 5.0 ps
    repair: 392 cells new, resized or moved, 1194 nets rerouted

.. list-table:: Stage times on fourteen threads
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
     - r24's rebuild (s)
   * - 1_synth
     - 122
     - 0.9
     -
   * - 3_1_gplace, 3_3_dplace
     - 522 (beside the mutants check), 236
     - 2.0, 2.7
     - 868, 344
   * - 4_1_cts
     - 846
     - 3.2
     - 1,360
   * - 5_1_groute, 5_1_shift
     - 2,230, 124
     - 5.6, 3.4
     - 4,850, 273
   * - 5_2_droute
     - 3,991
     - 45.1
     - 9,451
   * - 5_3_repair
     - 1,317
     - 5.6
     - 2,333
   * - 5_4_reroute
     - 5,518
     - 46.0
     - not reached
   * - 5_5_vt
     - 415
     - 5.9
     - not reached
   * - 5_6_close_repair
     - 796
     - 5.9
     - not reached

The close reroute (5_7_close_reroute) was started and stopped after 422 s,
since at the pace of the first reroute it would have ended past the time
left for this run. Its partial output was removed, so the build folder
holds every stage through 5_6_close_repair, and the run goes on from there
with the close reroute, the threshold swaps, the final database and the
second revision. No database of this run has been timed by sign-off, and
the slew repair's effect on the electrical check is still unmeasured.

The mutants check
-----------------

``signoff run signoff/serpa_sch.toml --only mutants -j 6``, beside the
placement stages, passed in 1,578 s: 28 of 30 drawn over all modules caught
and 19 of 20 in control logic. Mutants 10, 24 and 94 survived, as before.
Mutant 6 (``u_subch_a.u_intake.g_entry[10].progress[18]`` stuck at 0 in the
``BANK_HIT`` compare of ``next_column``) was proved equivalent, so it
changes no output and was redrawn. In r24's CI run on the slower machine
the same mutant counted as a survivor: the check counts a mutant whose
proof is still undecided after about a minute as one, and its proof there
had not finished in that time.
