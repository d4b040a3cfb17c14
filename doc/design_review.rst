=======================
SERPA-SCH design review
=======================

The plan was reviewed before any design work began, by reviewers who had no part
in it and who were given only the requirements and the plan. They worked
concrete cases through it, recomputed its budgets, and reported only faults that
they could show with a failing case. The plan was fixed afterwards, and SERPA-SCH
plan describes the fixed design. Section names in the table are those of
SERPA-SCH plan.


Findings
========

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Requests to bank 0 of every bank group read bank RAM 0 in C1 every
       cycle. An ACT granted in cycle g must be in the RAM, with RAA + 1, for
       the read in g + 2, which needs a read and a write in g + 1 on one port
       with no mask. Deferring the write lets the next request read CLOSED and
       send a second ACT to an open bank. A refresh needs 16 port cycles per
       RAM.
     - Update buffer of four words per bank RAM, searched by the C2
       correction and written back in cycles with no C1 read of that RAM.
       ``req_X_ready`` drops a cycle ahead while a buffer is nearly full
       (Bank table).
     - ``model/pipeline.m``, ``test=bank_contention``, ``test=refresh``,
       ``test=backpressure``
   * - DR-2
     - high
     - Write W to address X is accepted in cycle 0 and read R to X in cycle 1.
       In cycle 2, R compares against the write queue while W is still in C2,
       so R gets no dependency. With the write slot in turnaround, R issues
       first and returns the old data. The mirror case fails alike.
     - The C1 compare also covers the request in C2. The wait names the
       youngest older match and clears at its grant (Same-address order).
     - ``model/ordering.m``, ``test=same_address``
   * - DR-3
     - high
     - R1 (bank X, row A) gets its ACT in cycle 3. R2 to row A reads CLOSED
       in 3 and is corrected to HIT in 4, but the C4 broadcast in 4 misses the
       entry written in that cycle. Its countdown is 0 and its CAS follows the
       ACT by 2 cycles, against a tRCD of 13. A column command with
       auto-precharge was not treated as a PRE, so a later HIT read a closing
       bank.
     - The C4 broadcast reaches the entry written in that cycle, countdown
       included. Auto-precharge column commands count as PRE in the
       correction and the broadcast. Precharge-all and refresh broadcast to the
       whole rank (Row state and bank timing).
     - ``model/pipeline.m``, ``test=miss_then_hit``, the testbench's protocol
       checker in every run
   * - DR-4
     - high
     - REF to rank 2 in cycle 0. By cycle 50, 48 commands to other ranks push
       it out of a 48-deep window, and a read to rank 2 gets an ACT at about
       cycle 53, against a tRFC1 of 236 cycles. No mask held an ACT to rank 2
       in the cycle after the REF. A write with auto-precharge to the next ACT
       is 53.5 cycles, also beyond 48.
     - Refresh busy timers in ``serpa_refresh`` (tRFC and tRFM per rank,
       tRFCsb per rank and bank index), read by the pick. REF, RFM and
       precharge-all mask their rank, or bank k of every bank group, in the
       next cycle. The window is 56 deep (Grant shadows, Row state and bank
       timing).
     - ``test=refresh`` with the protocol checker
   * - DR-5
     - high
     - With a toggle handshake, a core reset alone after one ring write clears
       the core's toggle, the ring reads that as a response, and after the
       reset the core repeats the old write. A ring reset alone launches a
       phantom access. Nothing told the ring that the core was in reset, so the
       promised error response could not be made.
     - Four-phase level handshake. Each domain's internal reset is
       synchronized into the other. While the core is in reset the ring node
       answers with an error, and while the ring is in reset the core ignores
       the request (Clocks and resets).
     - ``test=core_reset``, ``test=ring_reset``
   * - DR-6
     - high
     - An ACT written to the bank RAM in g + 1 is cut by a core reset before it
       reaches the pins, so after the reset a read is classified HIT in a bank
       that was never opened. At power-up the RAMs hold random words (all ones
       is RAA 511 with every bank open), and the four-state run shows X on the
       chip selects.
     - After each core reset the bank RAMs are cleared (64 cycles), the
       longest DRAM timing is waited out and every rank is precharged before
       ready rises. Clock-gate enables include the reset (Clocks and resets).
     - ``test=core_reset``, the four-state Icarus run with the RAM contents
       unknown at the start
   * - DR-7
     - high
     - A hand count of the C4 recompute of the 16 pair countdowns (grant
       register 104 ps, decode 263, 16-to-1 select 190, three-operand add 340,
       two maximums 530, zero test and setup 165) gives about 1,590 ps, far
       over the budget.
     - What depends only on the timing registers is precomputed when they are
       written. C4 holds at most a select, one add, two maximums and a zero
       test (C4 recompute).
     - Placed timing at SS of the C4 path, in the first placement's run
       record
   * - DR-8
     - medium
     - A count by unit (queue entries 5,760 flops, a full gated age matrix
       8,064, windows 960, timing tables 1,700, the rest 1,800) gives about
       18,300 flops and 58,000 cells before the tree, or 10,200 um2. The
       outline is then nearer 199 by 111 um than the 182 by 101 um planned.
     - Triangular, ungated age matrix (2,016 bits per sub-channel at 32 entries a queue, 1,128 at the chosen 24). The
       outline comes from the first synthesis, and ``QUEUE_DEPTH`` is set to
       come nearest 50,000 placed cells, hold buffers counted (Size and
       outline).
     - Cell counts in the run records of the first synthesis and the first
       placement
   * - DR-9
     - medium
     - The fakeram views charge 1.345 pJ per clock edge. The 18 SRAM clock pins
       free-running at 800 MHz draw about 40 mW, and sign-off adds 16.8 mW,
       against the 16.8 mW that the grid plan allowed.
     - Each SRAM clock pin is gated by its access enable in the wrapper. The
       straps over the spine are sized for about 30 mW (SRAM clocks, IR
       budget).
     - The power and IR run on the workload's activity (not run yet)
   * - DR-10
     - medium
     - Reads issued every second cycle with a return latency of 16 cycles make
       the tracker push and the head read meet in one cycle on a single-port
       RAM.
     - Prefetched head register, one-word push buffer, and a direct load of
       the head when the tracker is empty (Read-return tracker).
     - ``test=tracker``
   * - DR-11
     - low
     - The reset synchronizer asserts two cycles after ``rst_n`` falls, so
       ``req_X_ready`` could still accept in those cycles.
     - The two-cycle latency is specified. The request ports' ready
       registers take the synchronized reset at edge 3, one cycle before the
       logic behind them, so a request taken at edge 3 is written and then
       dropped with the other pending requests at edge 4, and no handshake
       completes once the logic is in reset (Clocks and resets).
     - ``test=core_reset``: a request offered at each edge from the fall of
       ``rst_n`` to edge 4, core resets of one, two and three cycles, and a
       request in the first cycle that ready allows after each reset
   * - DR-12
     - low
     - Charging preamble and postamble between back-to-back reads of one rank
       (8 + 2 + 0.5 nCK) rounds to 3 cycles and misses a column command every
       2 cycles.
     - Bursts of one rank and direction are seamless. Preamble, postamble and
       turnaround are charged only at a change (Bus slots).
     - ``test=workload``, ``FIGURE column_interval``
   * - DR-13
     - low
     - The turnaround hold can idle every other rank for about 262 cycles while
       the held command's rank is in tRFC.
     - The hold is released while that rank is busy with refresh or training
       (Turnaround hold).
     - ``test=turnaround`` with the held rank in refresh, ``test=training``
   * - DR-14
     - medium
     - The installed fakeram and fakeregfile simulation models OR each write
       into the old word, so a 0 written over a 1 reads back 1. The
       ``fakeregfile_64x64`` model has one port against a two-port view, and
       ``fakeram7_64x28`` ships an empty model.
     - The wrappers are simulated with the project's own models in tb/macros,
       which match the Liberty views (Verification).
     - Every testbench run, and the sign-off check of the models' pins
       against the LEF and Liberty views
   * - DR-15
     - high
     - Read hits wait in banks 0 and 1 of bank group 0 of one rank. The plan
       kept bus slots per rank and direction and broadcast a grant to its own
       bank only, so the second read could follow two cycles (8 nCK) after the
       first, against tCCD_L of 16 nCK. Two writes to one group need
       tCCD_L_WR, 20 ns or 16 cycles.
     - The RTL already kept an ACT and a column countdown per entry for
       tRRD_L, tCCD_L and tWTR_L, loaded by the C4 broadcast to the whole bank
       group and started in C2 from the window. It spaced two writes of one
       group by T_CCD_L only. Register T_CCD_L_WR (16) added, and a write now
       loads it into the write entries of its group (Bank-group spacing).
     - ``test=bank_group``, with the protocol checker holding T_CCD_L_WR;
       ``test=workload`` for the column rate
   * - DR-16
     - high
     - Conflicts to bank 0 of different rank and group pairs arrive one a
       cycle while C1 reads keep RAM 0 busy. The plan stopped only the intake
       when a buffer was nearly full, so the PRE updates of grants already
       made overflowed the four words. A precharge-all changed eight words
       per RAM at once.
     - Already so in the RTL. The open flags are in flops, so PREs and
       precharge-alls write no words. ACTs are held while a buffer could fill,
       counting the ACT in C4 and the one being granted, and a refresh sweeps
       its words in one at a time while three are free (Bank table).
     - ``test=update_buffer`` (also part of the ``test=backpressure`` run),
       ``test=bank_contention``
   * - DR-17
     - high
     - A core reset alone returns every register to its reset value. Ready
       rose about 600 cycles later, but loading the two rank tables over the
       ring takes about a microsecond, so requests accepted in between were
       scheduled with the wrong latencies and bursts of two ranks could meet
       on a bus.
     - Register CONFIG with bit CONFIG_VALID, cleared by the core reset. The
       clear, the PREabs and ready wait for it. The DRAM wait still counts
       from the reset, so a bit set within about 500 cycles delays nothing
       (Clocks and resets).
     - ``test=core_reset``, which sets CONFIG_VALID after every reset
   * - DR-18
     - medium
     - Read X, the oldest request, needs a PRE in a bank whose open row gets a
       younger write every 30 cycles. Each write moves the earliest PRE 39
       cycles later, so X is never legal while every write is. A younger
       conflict can also close the row under an older hit that waits for its
       slot. The turnaround hold covers column commands only.
     - Bank wait hold: when the oldest pending request has been the oldest for
       BANK_WAIT_LIMIT cycles (64), every other entry of its bank is held,
       through a registered bit per entry, until its column command issues
       (Bank wait hold).
     - ``test=starvation`` (also part of the ``test=turnaround`` run)
   * - DR-19
     - medium
     - A core reset of four clk cycles falls between two ``ring_clk`` edges
       while the ring node waits for the acknowledge. The ring domain never
       samples the core's reset level, the core waits for the request to fall
       and the ring waits for the acknowledge, so register access is lost.
     - The core's ready level to the ring is reset with the core, stays low
       for 32 cycles (four ``ring_clk`` cycles) after the reset ends, and
       rises only once the core has seen the request low. So the ring node
       samples it low after a reset of any length, refuses a request that it
       raised before, gives up after 16 ``ring_clk`` cycles and answers with
       status 0x01 (Clocks and resets). The access always ends with its
       response, made once before the reset or refused. The 32-cycle hold was
       added after ``test=core_reset`` showed a write made after a short reset.
     - ``test=core_reset``, with short core resets during ring accesses
   * - DR-20
     - high
     - RAA_IMT is 80 and RAA_MMT 240, and a bank has had 230 ACTs not yet
       offset when the core alone is reset. The count restarted at 0, so
       another 240 ACTs were allowed and the DRAM's own count could reach 470,
       which removes its row-disturbance protection.
     - Every count restarts at RAA_MMT. Each rank then gets RFMabs T_RFM
       apart, before any ACT, until its counts are below RAA_IMT (three at the
       reset values). The clear writes what those RFMs leave, so they need no
       sweep (Clocks and resets).
     - ``test=core_reset``, with the checker's counts starting at RAA_MMT
       after every reset
   * - DR-21
     - medium
     - A short core reset falls a cycle before or after the ``ring_clk`` edge
       that takes the last byte of a ring write. The specification promised
       that an access under way is made before the reset or refused, but did
       not say from which edge it is under way, so a write made after a reset
       that fell just before its last byte could be read as a miss or as a
       pass.
     - The access is under way from the edge that takes its last byte. The
       ring node raises its request two edges later on the core's ready level
       sampled at that edge, so a reset that falls after it finds the request
       raised and refuses it unless the core made it first. A frame completed
       after the fall may be made after a short reset. For the ring reset, a
       frame whose last byte comes after the fall is never made. No RTL change
       (Resets in SERPA-SCH interface).
     - ``test=core_reset`` (short core resets from two edges before the last
       byte, judged by the time of the fall against that edge),
       ``test=ring_reset`` (ring resets around the last byte, both outcomes
       required)
   * - DR-22
     - medium
     - With T_WTR_L at 30 a read waited 65 cycles after it became the oldest
       open-row column command, against a stated bound of TURNAROUND_LIMIT +
       32 (64). The bound held only near the reset spacings, because the last
       command before the hold can keep the bus or the bank group from the
       held command for the longest turnaround spacing.
     - The bound is max(TURNAROUND_LIMIT, T_RCD) + S + 9, with S the longest
       spacing that one column command can impose on the next (the
       turnaround registers and the host and MDQ bus gaps). It is 64 at the
       reset values. The bank wait bound builds on it and stays 336 there. No
       RTL change.
     - ``test=turnaround``, with T_WTR_L at 30 and then every turnaround
       spacing, preamble, postamble and BUF_DELAY at its largest supported
       value
   * - DR-23
     - medium
     - Same-bank refresh with T_REFI at 520 and T_RFM at 236 left a rank 259
       cycles without refresh, against 258. An RFMab holds the rank for
       T_RFM, and T_RFCSB must pass between a REFsb and the PREab or RFMab
       after it, so 340 cycles can separate two REFsbs. No schedule can keep
       the interval there.
     - The supported range now bounds T_RFM and T_RFCSB against the refresh
       period P (T_REFI, or T_REFI / 4 for same-bank refresh). T_RFM is at
       most P / 2 + 40, T_RFM plus T_RFC (or T_RFCSB) at most P + 40, and
       T_RFCSB at most T_REFI / 4 + 40. No RTL change.
     - ``test=refresh``, same-bank refresh with RFMs on hot banks at the edge
       of the range (T_REFI 520, T_RFCSB 65, T_RFM 105), and the same run
       with ``+same_bank_rfm=236`` seen to fail the interval check
   * - DR-24
     - low
     - Core resets shorter than three cycles are covered by the reset
       description but were not run against ring accesses and requests at
       every edge.
     - Directed test of short core resets.
     - ``test=core_reset``
   * - DR-25
     - low
     - A core reset with RFM_ENABLE and REFRESH_ENABLE set, with T_REFI at
       392, T_RFC at 120 and T_RFM at 236, the smallest T_REFI that the range
       allows with that T_RFM. Every rank took its three RFMabs, 236 cycles
       apart, before its first ACT and its first REFab T_RFM after the last
       of them. That was up to 735 cycles after the end of initialization,
       against a stated bound of T_REFI + 128 (520). Same-bank refresh with
       T_REFI at 1568 gave the same 735 cycles against 520.
     - With RFM_ENABLE set, each RFMab of the sequence starts the first
       refresh interval after a core reset again, so it counts from the
       rank's last RFMab (SERPA-SCH interface, section Bank table and
       refresh). A range limit was not taken, since with RAA_IMT at 1 and
       RAA_MMT at 255 the sequence is 255 RFMabs long
       and no T_REFI would cover it. The DRAM's refresh state is unknown
       after a core reset anyway. No RTL change.
     - ``test=core_reset``, with core resets at T_REFI 392 (all-bank
       refresh) and 1568 (same-bank refresh) and the first refresh of every
       rank checked against its last RFMab, and the same run with
       ``+reset_rfm=1023`` seen to fail
   * - DR-26
     - high
     - Refresh with per-rank intervals, at the edge of the supported range:
       T_REFI 600, T_RFC 320, T_RFM 320, RAA_IMT 1, RAA_MMT 3, all-bank
       refresh with RFM and row misses. The stop point (600 + 48 - 320 = 328)
       leaves about 8 cycles after T_RFC for ACTs. An ACT at REF + 320 makes
       an RFMab due after the stop, where the grace no longer applies, so the
       PREab closes the row before its read and the pattern repeats every 680
       cycles. A read stayed pending for 49,000 cycles.
     - ACTs are no longer stopped ahead of the refresh. A rank takes no new
       RFMab from P + 96 - T_RFM cycles after its last refresh (376 here), so
       the ACT at REF + 320 gets its RFMab, its read goes ahead of the PREab
       within the grace of T_RCD + 4 cycles, and the REFab follows the RFMab
       at about REF + 680 (SERPA-SCH interface, sections Order between
       requests and Bank table and refresh).
     - ``test=refresh``, edge case: row misses on both sub-channels for
       8,000 cycles, with the oldest request held to the progress bound of
       1,704 cycles. The RTL before the fix fails it,
       with three requests waiting longer
   * - DR-27
     - high
     - T_REFI 600, T_RFC 120, T_RFM 20, row misses over 64 banks on both
       sub-channels. Rank 5 of A: REFab at 5728, RFMabs to 6336, the last
       held 69 cycles by ``raa_pending`` while its sweep waited behind
       others. The next REFab came at 6472, 744 cycles after the last against
       728. The stop point budgets the PREab, tRP and two offers, but not the
       sweep that the REF waits for (up to about 90 cycles, and 32 more for
       each sweep queued ahead).
     - An RFMab still owed at the stop point (P + 96 - T_RFM after the
       rank's last refresh) follows the refresh, and a refresh no longer
       waits for the sweep of the rank's last RFMab. The bank table keeps the
       refresh's decrement until that sweep is done and holds the rank's ACTs
       meanwhile (SERPA-SCH interface, section Bank table and refresh).
     - ``test=refresh``, sweeps case: RAA_IMT 1 and RAA_MMT 3, full queues
       of row misses over 64 banks for 12,000 cycles, longest interval 663
       cycles, the latest RFMab 6 cycles inside its deadline. The RTL before
       the fix fails it three times, at up to 744. The case depends on its
       seed, and another seed gave no miss on that RTL
   * - DR-28
     - medium
     - CTRL written from 0x01 to 0x03 at reset values: the stop point moves,
       every rank's interval restarts staggered, and with counts left at 32
       and RAA_IMT 8 four RFMabs follow. Rank 1 of A went 4,011 cycles
       between REFabs against 3,248. The interface exempts only writes that
       set REFRESH_ENABLE or change REFRESH_SAME_BANK, and the bench's checker
       relaxes its deadline on any CTRL write, which hides the miss.
     - The intervals restart only when REFRESH_ENABLE is set or
       REFRESH_SAME_BANK or T_REFI changes. A write of RFM_ENABLE or T_RFM
       moves only the stop point, and the intervals run on. The checker
       relaxes its interval deadline only after the writes that restart the
       intervals, to twice the bound from the write.
     - ``test=refresh``, CTRL set from 0x01 to 0x03 after two REFabs of every
       rank, longest interval 3,184 cycles against 3,248. The RTL before the
       fix fails it with 3,680
   * - DR-29
     - medium
     - The plan and interface gave the due point as 64 cycles and the RFM stop
       as P + 56 - tRFM, against 72 and P + 48 - tRFM in the RTL, and did not
       say that the points are counted in steps of eight cycles.
     - Both documents give 72, P + 48 - tRFM and the step, and the window at
       the edge of the range as 2 to 16 cycles. The points changed again
       with the fixes of DR-26 to DR-28 (stop point P + 96 - tRFM), and both
       documents give the new ones.
     - this table
   * - DR-30
     - high
     - The stop point of the DR-26 to DR-28 fixes, at the edge of the range
       with a large T_RP: T_REFI 600, T_RFC 319, T_RFM 321, T_RP 54, T_RCD,
       T_RAS, T_RTP and T_WRP at 2, RAA_IMT 1, one read to rank 2 every 300
       cycles. The REFab went ahead of the owed RFMab at the stop point. The
       RFMab then needed T_RFC for its PREab and T_RP, which took it past the
       next stop point, so the next REFab went first again, every 373 cycles.
       No RFMab issued and 9 reads never did. Same-bank refresh (T_REFI 520,
       T_RFCSB 71, T_RFM 99) did the same.
     - An RFMab that a refresh went ahead of goes next, before the rank's
       next refresh, whatever the stop point. The next refresh then comes at
       most R + T_RP + T_RFM and the offers after the last one, within
       P + 128 over the range (SERPA-SCH interface, Registers, the refresh
       limits).
     - ``test=training``, which ends with both cases; the RTL before the fix
       fails them
   * - DR-31
     - medium
     - The documents said that an owed decrement holds the rank's ACTs. The
       RTL held every request to the banks concerned, row hits included, and
       started a same-bank refresh's sweep only once the rank had no word in
       any of the four update buffers, which ACTs to the rank's other banks
       could put off for long. No bound was shown missed.
     - The sweep of an owed refresh decrement starts per bank RAM, once that
       RAM holds no word of the rank. The interface says that the requests
       to the banks concerned are held.
     - reading only, no bench case
   * - DR-32
     - low
     - The plan said that an RFMab does not wait for the sweep of the rank's
       last RFMab, which the RTL and the interface have it do.
     - The plan says that it waits for that sweep only.
     - this table
   * - DR-33
     - high
     - Same-bank refresh at the shortest interval of the range: T_RFC 13,
       T_RFCSB 17, T_REFI 270 (P = 67), reads and writes at 10% load to 64
       banks. A rank fell due 72 cycles before its interval ended, which is
       at once when P is under 72, so every rank took a PREsb and a REFsb
       every 31 to 35 cycles. The sweeps of their decrements fell behind,
       the requests to the banks concerned were held for good, and no column
       command issued after cycle 19,253.
     - Below P = 288 a rank falls due P / 4 before its interval ends, in
       place of 72 cycles, so it is refreshed about once an interval.
     - ``test=tracker``, which ends with the case; the RTL before the fix
       fails its progress and drain checks
   * - DR-34
     - high
     - Same-bank refresh with full-rate traffic to the other banks of the
       due rank: T_RFCSB 90, T_REFI 1,325 (P = 331), requests to the 32 banks
       of rank 7 only. The pick refuses a refresh offer in the cycle after a
       grant to its rank, and the refresh unit offers nothing in the cycle of
       such a grant, so the PREsb needed two cycles in a row without a
       command to the rank. REFsbs came up to 138 cycles past the bound of
       P + 128.
     - While a same-bank refresh offers its PREsb or REFsb, every entry of
       the rank is held, so the rank goes quiet and the offer is granted
       within a few cycles.
     - ``test=bank_contention``, which ends with the case; the RTL before
       the fix fails its interval check

The review also recomputed these parts of the plan and found them sound: the
256 banks in four 64-word RAMs of 28 bits, the 46-bit payload and 21-bit tracker
words, the 88 DFI pins per sub-channel and two-cycle commands on four phases, the
seven-cycle idle row hit, the macro area of 1,234 um2 and the 68.8 um spine, the
macros' pin edge, the port budgets of both revisions, the bank-read, payload-read
and intake-compare paths, and the SLVT share.

A later change to the architecture is reviewed in the same way, and its findings
are added to this table. DR-15 to DR-20 come from a second review of the plan.
Their cases were worked through the RTL as it stood, which already held for
DR-16, for DR-19 except for a write made after a short reset, and for
DR-15 except for the write-to-write spacing. DR-26 to DR-29 come from a review
of the per-rank refresh intervals and the bounded sweeps, worked on the RTL as
it stands, with a bench of the reviewer's own. DR-30 to DR-32 come from the
same kind of review of the fixes of DR-26 to DR-28, and DR-33 and DR-34 from
one of same-bank refresh after those fixes.
