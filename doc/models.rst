=======================
SERPA-SCH Murphi models
=======================

We check two Murphi models before the pick and the bank table are written. The
ordering model (``model/ordering.m``) holds the same-address rules between the
read and write queues. The pipeline model (``model/pipeline.m``) follows one
sub-channel's pick and bank table cycle by cycle, with every table and only the
stalls and bypasses of SERPA-SCH plan, sections Pipeline and Bank table, plus the
ones this document adds. Both are run by ``make model`` with rumur, outside CI.
Each model is cut to the smallest size at which requests still collide.


Ordering model
==============

The model holds two read entries, two write entries and the requests in C1 and
C2 of one sub-channel. Requests go to two addresses, X and Y. Each write carries
its own data value (its acceptance number), and the model keeps the data of the
last write granted to each address, which stands for the DRAM. Commands to one
address reach the DRAM in grant order, so a read returns what that memory holds
at its grant.

Each cycle may bring one acceptance (C0), the dependency compare of the request
in C1, the entry write of the request in C2, one grant and one completion. An
entry is FREE, RESERVED from acceptance to its entry write, PENDING until its
grant and GRANTED until its completion frees it. A message that the entry's state
doesn't expect (a write into an entry that is not reserved, a grant of an entry
that is not pending or still waits, a completion of an entry that was not
granted) stops the run as an error. The pick may grant any pending entry without
a wait, or none, and a granted entry may complete in any later cycle, so every
legal order of the design is covered. A round has eight requests of any
direction and address, after which the model starts again.

The model checks that:

* a read returns the data of the latest older write to its address,
* no write is overtaken by a younger access to its address, and no read by a
  younger write,
* every wait names an older pending access to the same address, and the
  youngest one, and it clears at that access's grant,
* a reused entry number never forms a cycle, since every wait names an older
  request,
* the queues never deadlock, since a state from which no cycle changes anything
  is reported.

It leaves out bank state, timing and bus slots (the pick's choice is free
instead), the grant shadows, the burst-order bits (an address is one symbol) and
queues deeper than two.


Pipeline model
==============

The model holds one rank with two banks, which are bank 0 of bank groups 0 and 1
and so share bank RAM 0. There are two rows, two queue entries and an update
buffer of four words. The stages follow the plan.

* C1 reads the bank RAM word of the request, unless no request is in C1, in
  which case the port serves the write-back.
* C2 takes that word, applies the update buffer and the grants of C0 to C2, and
  writes the entry with its class and its countdown from the window.
* C3 grants a due refresh when it is legal, and otherwise the oldest legal
  entry. The grant shadows of the plan mask the cycle after each grant.
* C4 broadcasts the grant to the entries of its bank (every entry for a
  precharge-all or refresh), including the entry written in that cycle, pushes
  its update word, updates the window and starts the refresh busy timer.
* C6 drives the command, and the model's DRAM checks it there.

The window keeps the last command and its age for each bank. A refresh request
may come in any cycle. A bus slot for a column command is a free choice in every
cycle, which stands for the two-hop slots and the turnaround hold. A core reset
may cut the pipeline while a grant is in C4 to C6 or a refresh is running, and
the RAM starts with any contents at power-up. The activate count (RAA) is one
bit, enough to see an update lost or applied to the wrong bank.

The DRAM timings are scaled down as below. Every spacing is at least two cycles,
so the shadows cover what they stand for as in the design. tRCD is three cycles
so that the countdowns are exercised, and tRFC is four times the two-cycle clear
after reset, close to the design's 236 cycles against 64.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Spacing
     - Model (cycles)
     - Design reset value (cycles)
   * - tRCD, ACT to column
     - 3
     - 13
   * - tRP, PRE to ACT
     - 2
     - 13
   * - tRAS, ACT to PRE
     - 3
     - 26
   * - tRTP, column to PRE
     - 2
     - 6
   * - tCCD, tRRD
     - 2
     - 2 to 4
   * - column with auto-precharge to ACT
     - 4
     - tRTP (or tWR) plus tRP
   * - tRFC
     - 8
     - 236
   * - wait after the reset clear
     - 8
     - the longest DRAM timing

The model checks that:

* the class of every entry (HIT, CLOSED or CONFLICT) equals the DRAM's bank state
  when its command reaches the pins,
* no ACT goes to an open bank, no column command to a closed bank or a wrong row,
  and every bank and rank spacing above holds,
* the bank RAM with the update buffer equals the bank table (open flag, row,
  RAA) of the DRAM, counting the commands still between C4 and the pins,
* no command goes to a rank under refresh, and no REF finds a bank open,
* the update buffer never overflows,
* the pipeline never deadlocks.

It leaves out further ranks, banks and bank RAMs, RFM and same-bank refresh, the
RAA thresholds, reads and writes as separate directions (tWR, tWTR, turnaround),
the 59-deep window (one last command per bank instead), training, the payload
and tracker RAMs, same-address order (the other model) and a third entry. With
three entries the checker had explored 22 million states, with two million still
queued and no error so far, when we stopped it at 330 s, past the five-minute
budget.

Deadlock check
--------------

Both models use rumur's deadlock check, which reports a state from which every
cycle leads back to the same state. A refresh request or a reset can always
change the state, so the pipeline model offers them only while the pipeline
could move without them (a grant in C4 to C6, a refresh timer running, an empty
queue, or an entry that is legal given a bus slot). A stuck queue then shows as
a deadlock. We tried rumur's liveness property on the first version of the
pipeline model, but proving it took far longer than the safety search. The
ordering model ends each round of eight requests with a restart, so a finished
round is never taken for a deadlock.


Decisions for the specification
===============================

These points had to be settled to write the models. They belong in SERPA-SCH
plan (sections Same-address order, Row state and bank timing, Bank table,
Refresh and training, Clocks and resets), and where noted in SERPA-SCH
interface.

S1
    Every access waits for the youngest older access to its address, reads
    included. The C1 compare of a read covers both queues, as for a write, so
    two reads to one address issue in acceptance order. With a single wait per
    entry the plan's rule fails (O1). The interface may still say that two reads
    to one address go in either order, since their data is the same. This costs
    nothing measurable, because such reads share bank, row and direction. The
    oldest-first pick keeps them in order already, since they are legal in the
    same cycles, but the wait must not rely on the pick.

S2
    A write compares against its own queue as well as the other one (O3).

S3
    The C1 compare matches entries that are written and not yet granted, and the
    request in C2. A granted entry is never matched, because its command is
    already ahead of any later one at the DFI. Entry numbers are given at
    acceptance in C0, so a younger request can name the request in C2.

S4
    A grant clears, in the same cycle, every wait that names the granted entry.
    That includes the wait carried by the request in C2, which is written into
    its entry in that cycle, and the wait being found by the compare in C1 (O4,
    O5). A stale wait otherwise survives until the entry number is reused and
    then closes a cycle.

S5
    An entry may be freed and reused from the cycle after its grant. The order
    does not depend on when.

S6
    The update word of a grant in cycle g is pushed into the buffer in C4 (g+1),
    with the broadcast, and the C2 search sees it from g+2.

S7
    A write-back reads the RAM word in one free port cycle and writes the merged
    word in a later one, not necessarily the next. The word read is held in a
    register, which can't go stale because only the write-back writes the RAM.
    An update leaves the buffer at the end of the cycle that writes it, so the
    C2 search of that cycle still sees it.

S8
    A precharge-all or refresh takes one buffer word that covers every bank of
    its rank, with a pointer to the next bank to write back. The word leaves
    after its last bank (eight words per RAM, 16 port cycles in the design). The
    C2 search applies it to every bank of the rank.

S9
    The pick holds every command that adds an update word (ACT, PRE, precharge-
    all, REF, RFM, column with auto-precharge) while the target buffer has no
    free word, counting the word of the grant now in C4. A precharge-all or
    refresh needs a free word in all four buffers. Without this stall the buffer
    overflows with almost no intake (P5), because a refresh's words take longer
    to write back than new ACTs take to arrive. The ready drop stays as planned,
    but the model passes without it (R5), so it serves throughput only.

S10
    The C4 broadcast carries the class as well as the countdown, and it reaches
    the entry written in that cycle (P1). With that broadcast and the bank
    shadow of the next cycle, the correction of C2 by grants in C0 to C2 is
    redundant. The model passes with any or all of those terms removed (R1 to
    R4) and fails without the buffer search (P2). The specification should say
    whether the RTL keeps the grant terms, which sit on the entry-write path.

S11
    A column command with auto-precharge is a PRE in the update buffer, the C2
    search and the broadcast. The broadcast sets the other entries of the bank
    to CLOSED with a countdown of tRTP (tWR for a write) plus tRP (P3).

S12
    A refresh is ahead of every request. From the cycle a rank's refresh is due
    until its tRFC has passed, the pick grants no request command to that rank.
    The refresh is granted first as a precharge-all, once every bank's PRE
    spacing allows, and then as the REF after tRP. Both go through the update
    buffer and the broadcast.

S13
    The countdown written in C2 is the largest remaining spacing over every
    command to that bank in the window. The model keeps only the last command,
    which is exact only while tRAS is at most tRCD plus tRTP. At the reset
    values tRAS is 26 cycles against 19, so the RTL must keep the ACT in view
    after a column command.

S14
    After a core reset the scheduler clears every bank RAM word to closed with
    RAA 0, then waits the longest DRAM timing (tRFC), then issues the precharge-
    all through the normal pick, buffer and broadcast path, and only then raises
    ready. The model restarts the activate counts from zero, so a core reset
    forgets them as well as the bank states. The RTL has since moved on: the
    clear writes counts that start from RAA_MMT, and RFMabs bring them below
    RAA_IMT before any ACT (DR-20), which the model does not cover. The model
    fails without the wait (P7), without the precharge-all (P6) and without the
    clear (P8). The open flags alone would be repaired by the precharge-all's
    update word, but the RAA and the power-up contents need the clear.

Results
=======

``make model`` compiles each model with ``rumur --threads 4``, builds the
checker with ``cc -O2 -mcx16`` and runs it. It fails on any error, and on a log
without rumur's summary line.

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 20 12 20

   * - Model
     - State size
     - States
     - Rules fired
     - Time
     - Peak memory
   * - ordering
     - 112 bits
     - 3,784,915
     - 23,113,986
     - 68 to 75 s
     - 170 MB
   * - pipeline
     - 217 bits
     - 2,570,716
     - 10,604,193
     - 36 to 40 s
     - 130 MB

Times are wall-clock on four threads over three runs. Both models report no
error.


Counterexamples
===============

Each row below is a copy of a model with one rule changed or removed, run
through the same checker. O1, O3 and P5 follow the plan's wording where it was
open or too narrow (reads that don't wait for reads, a compare against the other
queue only, no stall for a full buffer), and they were found while the models
were written. The others show that each rule added for a review finding is
needed. The checker is multi-threaded, so another run may print a different but
equivalent trace. The cycle numbers in the scenarios count from the first
acceptance (C0 = cycle 0).

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Change
     - Check that fails
     - Scenario
   * - O1
     - reads don't wait for reads
     - read overtaken by a younger write
     - R1 to X in 0, R2 to X in 1, W3 to X in 2. W3 waits for R2 only. R2 is
       granted in 4, W3 in 5 ahead of R1, so R1 would return W3's data.
   * - O2
     - C1 doesn't compare against the request in C2 (DR-2)
     - write overtaken by a younger access
     - W1 to X in 0, R2 to X in 1. R2 compares in 2 while W1 is in C2, gets no
       wait and is granted in 4 ahead of W1.
   * - O3
     - a write compares only against the read queue
     - write overtaken by a younger access
     - W1 to Y in 0, W2 to Y in 1. W2 gets no wait and is granted in 4 ahead of
       W1.
   * - O4
     - the grant doesn't clear the wait of the request in C2
     - wait names an older pending access, then deadlock
     - R1 to X in 0, R2 to X in 1, W3 to X in 2. R1 is granted in 3 while R2 is
       in C2, and R2's entry keeps a wait on R1's entry. R1 frees its entry in
       4, W4 to X comes in 3 and R5 to X takes R1's old entry in 5. R2 now waits
       for R5, R5 for W4, W4 for W3 and W3 for R2.
   * - O5
     - the grant doesn't clear the wait found in C1
     - C2 wait names an older pending access, then deadlock
     - R1 to X in 0, R2 to Y in 1, W3 to Y in 3. R2 is granted in 4 while W3
       compares in C1, and W3 keeps a wait on R2's entry. W4 to Y comes in 4,
       R5 to Y in 5 and R6 to Y in 6, and R6 takes R2's old entry. W3 now waits
       for R6, R6 for R5, R5 for W4 and W4 for W3.
   * - P1
     - no broadcast to the entry being written (DR-3)
     - bank spacing violated
     - R1 to bank 1 row 0 in 0 (bank closed), its ACT granted in 3. R2 to the
       same row in 2 is written in 4 while the ACT is in C4. It is a HIT with
       countdown 0, and its column is granted in 5, two cycles after the ACT.
   * - P2
     - C2 doesn't search the update buffer (DR-1)
     - entry classified against a stale bank state
     - After a refresh, whose words still fill the buffer, R1 to bank 0 row 0
       gets its ACT in g. R2 to the same row is accepted in g+1 and reads the RAM
       in g+2, before the ACT is written back. It is classified CLOSED and sends
       a second ACT to the open bank.
   * - P3
     - the broadcast treats a column with auto-precharge as a plain column
       (DR-3)
     - bank spacing violated
     - R1 to bank 1 row 0 with auto-precharge is granted its column in g. R2 to
       bank 1 row 0, accepted in g-1, is written in g+1 as CLOSED but with the
       window's countdown of 0, and its ACT is granted in g+2, inside tRTP
       plus tRP.
   * - P4
     - no rank shadow after a REF or precharge-all (DR-4)
     - command to a rank under refresh
     - Refresh due with two CLOSED entries queued. Precharge-all, then the REF
       in g. The busy timer is visible from g+2 only, and an ACT is granted in
       g+1.
   * - P5
     - no buffer stall in the pick (tRFC 4 cycles)
     - update buffer overflow
     - With almost no intake, a refresh (two rank-wide words), then ACTs to
       both banks and a column with auto-precharge fill the buffer. The next
       refresh's precharge-all pushes a fifth word. With tRFC at 8
       cycles the one-rank model can't fill the buffer, while the design can,
       since other ranks keep issuing during a tRFC.
   * - P6
     - no precharge-all after a core reset (DR-6)
     - bank RAM and update buffer hold the bank table
     - ACT to bank 1 reaches the pins, a later ACT to bank 0 is cut by the
       reset. After the clear the table says closed while bank 1 is open, so a
       request to it would send an ACT to an open bank.
   * - P7
     - no wait after the reset clear (DR-6)
     - command to a rank under refresh
     - A REF reaches the pins, and a core reset cuts the pipeline at the end of
       that cycle. The precharge-all after the reset reaches the pins seven
       cycles after the REF, inside tRFC.
   * - P8
     - no clear after reset (DR-6)
     - bank RAM and update buffer hold the bank table
     - Power-up with RAA 1 in bank 0's word. The table keeps it while the
       count restarts at 0.
   * - P9
     - no write-back
     - deadlock
     - The buffer fills and the pick holds every ACT and PRE for good. This row
       only shows that the deadlock check works.

The rows below pass, and they back decisions S9 and S10.

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - ID
     - Change
     - Result
   * - R1
     - no correction by the grant of C0
     - no error, 2,570,716 states
   * - R2
     - no correction by the grant of C1
     - no error, 2,570,716 states
   * - R3
     - no correction by the grant of C2
     - no error, 2,507,372 states
   * - R4
     - no correction by any grant of C0 to C2
     - no error, 2,507,372 states
   * - R5
     - ready ignores the update buffer
     - no error, 4,157,824 states

A failing run of ``make model`` prints the failed check and the rules of the
trace, and leaves the whole trace in ``build/model/NAME.log``. For P1 it ends
like this:

.. code-block:: text

   model pipeline: running
           Assertion failed: model/pipeline.m:366.3-84: bank spacing violated
   Startstate 1, open0: false, row0: 0, raa0: 0, open1: false, row1: 0, raa1: 0 fired.
   Rule "cycle", arrival: 0, slot_ready: true, refresh_request: false fired.
   ...
   model pipeline: FAILED, see build/model/pipeline.log
   make: *** [mk/model.mk:18: model] Error 1


Directed tests
==============

Every counterexample becomes a directed test. The tests run on one sub-channel
with the reset timing values, and the protocol checker runs in each of them.
Cycle 0 is the acceptance of the first request. X and Y are addresses in
different banks of rank 0, and "row open" means that an earlier read has opened
the row and completed.

Same-address order (``test=same_address``)
------------------------------------------

SA-1, from O2 (DR-2). W to X in cycle 0, R to X in cycle 1, with X's row open
and the read slot ready before the write slot (a read burst to another rank just
ended). R's column must follow W's, and R must return W's data. Then the mirror
case, R in 0 and W in 1 with the write slot ready first. W must follow R, and R
must return the old data.

SA-2, from O3. W1 to X in 0 and W2 to X in 1 with different data, then R to X
once both have issued. W1's column must precede W2's, and R must return W2's
data.

SA-3, from O1. R1 to X in 0, R2 to X in 1 and W3 to X in 2, with the write slot
ready before the read slot. R1 and R2 must both return the old data, and W3's
column must follow both reads.

SA-4, from O4. X's row open and the sub-channel otherwise idle, so that R1 is
granted in cycle 3 while R2 is in C2. R1 to X in 0, R2 to X in 1, W3 to X in 2,
W4 to X in 3. Then keep the read queue full with reads to other addresses, so
that the entry freed by R1 is the only free one, and send R5 to X into it. Every
request must complete within 500 cycles, in the order R1, R2, W3, W4, R5, and R5
must return W4's data.

SA-5, from O5. X's and Y's rows open. R1 to X in 0, R2 to Y in 1, W3 to Y in 3,
so that W3 is in C1 in cycle 4 when R2 is granted. Then W4 to Y in 4 and reads to
Y that reuse R2's entry. W3 must follow R2, W4 must follow W3, the reads must
return W4's data, and nothing may hang.

Row state and bank timing (``test=miss_then_hit``)
---------------------------------------------------

MH-1, from P1 (DR-3). Bank B closed and the sub-channel idle. R1 to B row A in
cycle 0, so that its ACT is granted in 3. R2 to B row A in 2, so that its entry is
written in 4 while the ACT is in C4. There must be exactly one ACT, and both
columns must come at least tRCD (13 cycles) after it.

MH-2, from P3. Bank B open on row A. R1 to B row A with auto-precharge, granted
its column in cycle g. R2 to B row A accepted in g-1, so that its entry is written
while R1's column is in C4. R2 must get an ACT, no earlier than tRTP plus tRP
after R1's column (tWR plus tRP when R1 is a write), and no column may reach B in
between.

Bank RAM contention (``test=bank_contention``)
----------------------------------------------

BC-1, from P2 (DR-1). A stream to bank k of each bank group in turn, so that
bank RAM k is read in C1 every cycle, right after a refresh whose update words
are still waiting. Within it, R1 to group 0 bank k row A (closed) gets its ACT in
g, and R2 to the same row is accepted in g+1. There must be one ACT, and R2 must
be a row hit.

Refresh (``test=refresh`` and ``test=backpressure``)
----------------------------------------------------

RF-1, from P4 (DR-4). Two requests to closed banks of rank r wait while rank r's
refresh is due. After the precharge-all and the REF, no command may reach rank r
until tRFC (236 cycles) after the REF, and the first ACT may follow it directly.

RF-2, from P5. The refresh interval set short, and a stream of row misses to bank
k of every bank group over all ranks, with the queues full. The protocol checker
must see no ACT to an open bank and no column to a closed bank or a wrong row
over at least 20 refreshes, and ready must drop while the buffer is nearly full.

Core reset (``test=core_reset``)
--------------------------------

CR-1, from P6 and P7 (DR-6). ACTs to two banks, the second still in the
pipeline, and a REF that reaches the pins one cycle before a core reset. After the
reset the first command at the DFI must be a precharge-all to every rank, no
earlier than tRFC after the REF. A request to the bank opened before the reset,
on another row, must then get an ACT (not a column) after tRP.

CR-2, from P8 (DR-6). Power-up with every bank RAM word all ones (gate-level or
four-state run). No RFM may come before a bank has had the RFM threshold of ACTs
after reset, and no request may be a row hit before its row's ACT.
