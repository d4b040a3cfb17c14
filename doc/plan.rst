==============
SERPA-SCH plan
==============

SERPA-SCH schedules DRAM commands for one DDR5-6400 channel of a server
processor, and the die carries twelve copies of it, one for each channel. A
channel has two 40-bit sub-channels, A and B, each with up to eight ranks on two
LRDIMMs. The scheduler runs at 800 MHz, a quarter of the DRAM's 3,200 MHz clock,
so one core cycle carries four DFI command phases.

Each sub-channel accepts one 56-bit request a cycle and holds up to 24 reads and
24 writes (``QUEUE_DEPTH`` = 24, chosen from the first synthesis). Every cycle it grants the oldest queued command that is legal. A
command is legal when its bank, its rank and both data-bus hops of the LRDIMM are
free for it. The first hop is the host bus from the host to the data buffer, and
the second is the buffer's MDQ bus to the DRAMs. A stream of row hits gets a
column command every second cycle, which keeps the data bus full of BL16 bursts.

The block is one hardened level, ``serpa_sch``, placed and routed flat in the
ASAP7 PDK. Setup is closed at SS (0.63 V, 100 C) and hold at FF. What the pins
and registers show, including the DFI encoding, is specified in SERPA-SCH
interface and is not repeated here.


Units
=====

The two sub-channels are instances ``u_subch_a`` and ``u_subch_b`` of one
module, ``serpa_subch``. Synthesis keeps both instance names, so that the
placement reports and the floorplan check can find each sub-channel's cells. The
training control unit, the ring node and the register file serve both
sub-channels.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Unit
     - Module
     - Job
   * - Intake
     - ``serpa_intake``
     - Input register, read and write queues (entries in flops, payload in
       RAM), bank and bank-group countdowns of each entry, same-address
       dependency check, slot allocation
   * - Bank table
     - ``serpa_bank_table``
     - Open flags of the 256 banks, four bank-state RAMs and their update
       buffers, row-hit classification, rolling activate counts (RAA) for
       refresh management
   * - Refresh
     - ``serpa_refresh``
     - Refresh interval per rank, REF and RFM requests from the RAA
       thresholds, refresh busy timers (tRFC and tRFM per rank, tRFCsb per rank
       and bank index)
   * - Timing tables
     - ``serpa_timing_table``
     - Host and MDQ latency, buffer delay, preamble and postamble for each
       rank and direction, bus occupancy, rank timers (tRRD_S, tFAW, tWTR_S,
       tRTW), registered ``slot_ready`` bits
   * - Pick
     - ``serpa_pick``
     - Legality of each entry, triangular 48-entry age matrix, turnaround and
       bank wait holds, one grant a cycle
   * - Formatter
     - ``serpa_format``
     - Payload read, encoding onto four DFI phases, read-return tracker,
       write-pull schedule
   * - Training control
     - ``serpa_train``
     - Sequences the data buffers' training modes on either sub-channel
       through its formatter
   * - Ring node
     - ``serpa_ring``
     - Byte-wide register ring in the ``ring_clk`` domain. Takes the frames
       addressed to this block and forwards the rest
   * - Registers
     - ``serpa_regs``
     - Configuration and status in the ``clk`` domain, reached from the ring
       node by a handshake crossing

SRAMs, clock gates and synchronizers are reached only through the wrappers
``serpa_payload_ram``, ``serpa_bank_ram``, ``serpa_track_ram``,
``serpa_clock_gate``, ``serpa_sync`` and ``serpa_reset_sync``.


Pipeline
========

Cycles are counted from the request's acceptance at the port.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - C0
     - The request is accepted into the input register.
   * - C1
     - The bank table is read and the payload is written. The address is
       compared against the other queue and against the request in C2.
   * - C2
     - The row compare gives HIT, CLOSED or CONFLICT. The result is corrected
       by the update buffer and by every ACT, PRE, precharge-all,
       auto-precharge column command and refresh granted in C0 to C2. The entry
       is written with its bank countdown, taken from a window of the last 59
       commands.
   * - C3
     - The pick grants the oldest legal entry.
   * - C4
     - The payload is read. The granted command's effect is broadcast to the
       entries of the same bank (of the whole rank for a precharge-all or
       refresh), including the entry written in this cycle. The bus-slot, rank
       and refresh timers are recomputed.
   * - C5
     - The command is encoded. The grant is now visible to the pick.
   * - C6
     - The DFI output registers drive the pins.

As an example, take a read to an open row that arrives at an idle sub-channel.
It is accepted in C0, reads its bank's state in C1, is classified HIT in C2 and
wins the pick in C3, since nothing else is queued. Its payload is read in C4, the
command is encoded in C5, and it reaches the pins in C6, six cycles after its
acceptance edge and inside the ten that the requirements allow. A row hit writes
nothing back to the bank table, so a stream of hits is limited only by the column
spacing, and the pick grants a column command every second cycle.

Grant shadows
-------------

A grant made in C3 reaches the tables in C4 and is seen by the pick in C5, two
cycles later. In the cycle after a grant the pick therefore masks:

* the granted entry,
* every command to the granted bank,
* every column command, after a column command,
* an ACT to the rank of an ACT,
* every command to a rank that was just given a REF, RFM or precharge-all (for
  a same-bank refresh, to bank k of every bank group).

Every DDR5-6400 spacing that these masks stand for is at least two core cycles
(tCCD_S and tRRD_S are 8 nCK), so a mask never holds back a command that would
have been legal. A column command with auto-precharge counts as a PRE in the
masks, in the C2 correction and in the C4 broadcast.

Row state and bank timing
-------------------------

The row compare in C2 sees the bank RAM as it was read in C1. Commands granted
in C0 to C2 are not in that word yet, and neither are updates still held in the
update buffer, so C2 corrects its result with both. C4 then broadcasts each
granted command's effect to the waiting entries. The broadcast must include the
entry being written in that same cycle. Without it, a second read to a row that
was activated one cycle earlier is written with a countdown of zero and issues
its CAS two cycles after the ACT, well inside tRCD (13 cycles).

Each entry's bank countdown comes from a window of the last 59 commands. The
longest bank spacing at the slowest DDR5-6400 bin is a write with
auto-precharge followed by the next ACT to the same bank, 214 nCK or 53.5 core
cycles, and the supported settings keep every bank spacing within 56 cycles.
The group spacings after a write are longer, because T_WTR_L and T_CCD_L_WR
may be set to 63. A command limits a new request only while its age at the
lookup is at most its spacing less 4 (the pipeline covers the rest), so the
window needs 59 entries. Refresh times are far longer (tRFC1 is 236
cycles for a 16 Gb die), so they are not kept in the window. ``serpa_refresh``
keeps busy timers for them, which the pick reads as registered bits per rank,
and per rank and bank index for same-bank refresh.

Bank-group spacing
------------------

DDR5 spaces commands to one bank group of a rank further apart than commands
to different groups. At DDR5-6400 a column command after a column command of the
same group waits tCCD_L (16 nCK, 4 cycles), a write after a write waits
tCCD_L_WR (64 nCK, 16 cycles), a read after a write waits tWTR_L after the
write burst (23 cycles from command to command), and an ACT after an ACT waits
tRRD_L (16 nCK, 4 cycles). Across groups the column spacing is the two cycles of
a burst.

These spacings are kept in each entry, as two more countdowns beside the bank
countdown: one for its next ACT and one for its next column command. The C4
broadcast reloads them in every entry of the granted command's rank and bank
group, and C2 starts them from the same window as the bank countdown. The
entry's registered ready bit covers them, so the pick path is unchanged. Putting
the long value in a rank timer instead would hold hits spread over the groups to
one every four cycles.

For example, with read hits waiting in banks 0 and 1 of group 0 and in bank 0 of
group 1, the read to group 0 bank 0 is granted in cycle 0, the read to group 1
in cycle 2 and the read to group 0 bank 1 in cycle 4. Two writes to one group are
16 cycles apart, while writes spread over the groups keep the two-cycle rate.

Bus slots
---------

The two-hop compare is kept off the pick's path. After every column grant,
``serpa_timing_table`` works out, for each of the 16 rank and direction pairs,
the first cycle at which a burst of that pair would find both the host bus and
the rank's MDQ bus free. It keeps one countdown per pair and registers a
``slot_ready`` bit from it. Bursts of one rank and direction follow each other
with no gap, and preambles, postambles and turnaround gaps are charged only
where the rank or the direction changes.

For example, after a read to rank 2 another read to rank 2 can follow two cycles
later. A read to rank 5 has to wait for rank 2's postamble and rank 5's preamble
on the shared host bus, but rank 5's own MDQ bus is idle and adds nothing. A
write to rank 2 waits until the read data has left both buses and the write
preamble fits.

Everything that depends only on the timing registers, such as the spacing from
each granted pair to each target pair, is computed when those registers are
written. The C4 recompute then holds at most a select, one add, two maximums and
a zero test (see `C4 recompute`_).

Turnaround hold
---------------

Age order alone would starve a direction that waits for a turnaround, because
each younger burst of the other direction pushes its slot back again. When the
oldest column command has waited for its slot for TURNAROUND_LIMIT cycles (a
register, 32 after reset), column commands of every other rank and direction
pair are held until it issues. The hold is released while that command's rank is
busy with refresh or training, so other ranks are not idled for a whole tRFC.
The oldest waiting column command is found by a two-stage tournament over the
age matrix, so a starved command is seen two cycles after it starts to wait,
which the turnaround bound in the interface allows for.

Bank wait hold
--------------

Age order alone would also starve a row conflict. Take read X, the oldest
request, to row 2 of a bank whose row 1 is open, and younger writes to row 1
arriving every 30 cycles. Each write pushes the bank's earliest PRE back by
T_WRP (39 cycles), so X is never legal while every younger write is. The
reverse happens too, since a younger conflict can precharge the row under an
older hit that waits for its bus slot.

A second tournament, in the same two registered halves, finds the oldest
pending request. When it has been the oldest for BANK_WAIT_LIMIT cycles (a
register, 64 after reset), every other entry of its bank is held until its
column command issues. The bank then drains, X gets its PRE, ACT and column
command, and the hold ends. The hold reaches the pick as a registered bit per
entry, like the ready bits, so the bank compare stays off the pick path. An entry
written while a hold is on is held for its first cycle, before its own compare is
done. Commands to every other bank carry on, and the turnaround hold still
covers X's column command once its row is open.

Same-address order
------------------

A read to the address of an older pending write waits for that write, and a
write to the address of an older pending read or write waits likewise. The RTL
orders reads to one address too, because the ordering model showed that with
one wait per entry a write behind two reads could otherwise pass the older read
(SERPA-SCH Murphi models, decision S1). The wait names the youngest older
match and clears at its grant, so a reused entry number cannot form a cycle.
The older entry keeps a link to its waiter, so a grant clears that one wait by
entry number. The older request may still be in C2 while the younger one
is in C1, so the C1 compare covers the request in C2 as well as both queues. The
address compared is rank, bank group, bank, row and column without the
burst-order bits. Every other pair of requests may be reordered. What this means
at the ports is specified in SERPA-SCH interface, section Order between
requests.


Memories
========

Each sub-channel has seven macros, 14 in all.

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 28 26

   * - Macro
     - Count
     - Size (um)
     - Word
     - Use
   * - ``fakeregfile_32x46``, two ports
     - 4
     - 6.08 x 16.80
     - request bits 45:1 (tag, row, column) and the burst-chop bit in bit 0;
       the entry keeps auto-precharge in a flop
     - read and write queue payload, written in C1, read in C4
   * - ``fakeram7_64x28``, one port
     - 8
     - 14.63 x 6.00
     - open flag, open row (18), RAA (9)
     - bank state
   * - ``fakeram7_64x21``, one port
     - 2
     - 5.51 x 11.20
     - tag (16), rank (3), burst chop, parity
     - read-return tracker, a FIFO in issue order

The header bits of a request (direction, rank, bank group, bank, burst chop)
stay in the entry flops, because the pick and the dependency check need them
every cycle.

Bank table
----------

Bank RAM k of a sub-channel holds bank k of every bank group, at address {rank,
bank group}. The interleave lets a refresh of one rank touch eight words in each
of the four RAMs in parallel, and it spreads a stream over bank groups across
the RAMs.

The bank RAMs have one port and no write mask, and the intake reads one of them
almost every cycle. An ACT granted in cycle g must be visible to a request that
reads in g+2, and bumping its RAA needs a read as well as a write. The open flags
of all 256 banks are therefore kept in flops, which every ACT, PRE, precharge-all
and auto-precharge updates at once. Only the row and RAA of an ACT, and the
refresh decrements of RAA, go through an update buffer of four words per RAM,
which the C2 correction searches. A buffered update is written back, as a read
and a write, in cycles when no C1 read needs that RAM. PREs and precharge-alls
write nothing to the RAMs.

A word is never dropped. The pick holds every ACT while a buffer could be full by
the time its word arrives, counting the word of the ACT in C4 and the ACT that
may be granted in the same cycle, so the hold rises with one free word left. A
REF or RFM does not write its eight words per RAM at once. It marks its rank for
a sweep that takes one word at a time, only while at least three words are free,
and the requests to the banks that it covers wait until the sweep has passed. Pending
sweeps, RFM requests and write-backs are each taken in turn from the one after
the last served, so no rank waits behind the others for good. While a sweep runs,
ACTs are held as long as one of their words is in its buffer, and once 32 cycles
pass without a rank's sweep finishing, until one does. ``req_X_ready`` is
registered, so it is decided a cycle ahead. It drops while a buffer is nearly
full, while a buffer has waited four cycles for a free port, and while a buffer
with sweep words has lost one cycle to a lookup. With these rules a sweep ends
within about 90 cycles of its REF or RFMab when no other sweep is queued in its
RAMs, and about 32 cycles later for each one that is.

The RAA thresholds are compared when a count changes, and also on every count
when RFM_ENABLE, RAA_IMT or RAA_MMT changes. Such a change starts a scan that
reads all 64 addresses of the four RAMs through the same compare, and each rank's
ACTs wait until the scan has read its words. So a count raised while RFM was off,
or left above a threshold that was just lowered, still gets its RFMab, and no ACT
goes to a bank at RAA_MMT or more. The ACT stop of a rank at RAA_MMT lifts only
once a REF or RFMab issued after it has been swept with no count at RAA_MMT left.

For example, a stream that reads bank 0 of every bank group each cycle keeps RAM
0 busy. The ACTs of that stream collect in RAM 0's buffer until it has one free
word. The ACT hold and the ready drop then stop new words for a few cycles, which
gives the RAM the free cycles it needs to drain. Row hits write nothing, so they
keep the column rate.

Read-return tracker
-------------------

The tracker RAM has one port too, and pushes and returns each come at most every
second cycle, often in the same cycle. Its head is prefetched into a register,
and a return pops that register. A push that meets a prefetch read waits one
cycle in a one-word buffer, and a push into an empty tracker loads the head
register directly. Reads issued every second cycle with a return latency of 16
cycles are the usual case in which a push and a head read collide.

SRAM clocks
-----------

There are 18 SRAM clock pins, since each two-port RAM has ``rclk`` and ``wclk``.
Each pin is gated by its access enable inside the wrapper. The fakeram views
charge 1.345 pJ on each clock edge, so 18 free-running pins would draw about
39 mW (18 x 2 x 1.345 pJ at 800 MHz). At the workload's access rates the gated
pins draw about 12 mW.

Queue depth
-----------

``QUEUE_DEPTH`` sets the entries per queue. It is 32 in the plan, and the
requirements accept 24 to 48 with unchanged throughput. Above 32 the payload
RAMs become ``fakeregfile_64x64`` (8.36 x 28.00 um), and the locked limits must
then name that macro's 1.2 mW. `Size and outline`_ explains how the first
synthesis sets the depth.


Refresh and training
====================

``serpa_refresh`` raises a REF for each rank at its refresh interval, all-bank
or same-bank as a register selects, and an RFM when a bank's RAA crosses its
threshold. REF decrements the RAA of the refreshed banks through the update
buffer. The busy timers then keep the pick away from the rank, or from bank k of
every bank group, until tRFC, tRFM or tRFCsb has passed.

Each rank counts the cycles since its own last refresh, and the refresh falls
due 72 cycles before the interval P (tREFI, or tREFI / 4 for same-bank refresh)
runs out, which leaves room for the PREab, tRP and the count's step of eight
cycles. Below 288 cycles the lead is P / 4 instead. A fixed lead would make a
same-bank rank with P near 64 due again right after its refresh, and its REFsbs
would come several times an interval, faster than the bank table sweeps their
decrements. An RFMab that the rank owes goes ahead of a due refresh and pushes it
back by tRFM, so a rank takes an RFMab ahead of its refresh only until its stop
point, P + 96 - tRFM cycles after its last refresh. An RFMab still owed then
makes the refresh due at once, and the refresh goes first. ACTs do not stop
there, so at the edge of the supported range a rank still takes its ACTs in
the few cycles between tRFC and the stop. A refresh does not wait for the bank
table to write back the rank's updates or to sweep the decrement of an earlier
RFMab either, and an RFMab waits only for the sweep of the rank's last RFMab.
The bank table keeps the new decrement until no buffered word of the rank
could meet it, and holds the requests to the banks it covers meanwhile. An
RFMab that a refresh went ahead of goes next, before the next refresh, even
past the stop point, so that a large tRP cannot push it out for good. Counting from each rank's own
refresh, rather than from one timer for all ranks, keeps a late refresh from
eating into the next interval, which matters at the edge of the supported
range where only a few cycles after tRFC are left for ACTs. When refresh
starts or its kind or period changes, the ranks' counts are set an eighth of
the due point apart, in the order 0, 2, 4, 6, 1, 3, 5, 7, so that
neighbouring ranks are refreshed half an interval apart. A new tRFM or
RFM_ENABLE moves only the stop point, which is compared with the running
count, so the intervals go on.

A due rank's entries are held until its REF or RFMab, or row hits could delay
it without bound. An RFMab can fall due right after the ACT that raised the
count, and with RAA_IMT at 1 every ACT does that. So for tRCD + 4 cycles after
a rank's last ACT its column commands still go ahead of a PREab for a REFab or
RFMab, which lets the request that opened the row finish before the PREab
closes it. ACTs to the rank stop while the PREab is wanted, so the grace is
not renewed. The PREab, REF and RFMab offers of the eight ranks are taken in
turn, ranks owing an RFMab first. The pick refuses an offer in the cycle after
it has granted a command to the offer's rank. A same-bank refresh holds only
bank BA, so while its PREsb or REFsb is offered every entry of the rank is
held, or traffic to the rank's other banks could keep the offer out for good.

``serpa_train`` sequences the data buffers' training modes. While a rank is
being trained, the pick holds its queued commands, and the training unit passes
its mode-register writes and precharge-alls to that sub-channel's formatter.


Clocks and resets
=================

The core clock ``clk`` runs at 800 MHz (1,250 ps). The register ring runs on
``ring_clk`` at 100 MHz, asynchronous to ``clk``, and only the ring node is in
that domain. The crossings are:

* the register handshake between ``serpa_ring`` and ``serpa_regs``,
* the two reset synchronizers,
* each domain's internal reset, synchronized into the other domain.

The handshake is four-phase, with levels rather than toggles, and the data is
held stable while the request is up. Each side resets its own level to 0, and the
core starts an access only on a request that it has seen low since its reset
ended. Levels are used because a toggle scheme repeats or invents an access when
one side alone is reset. For example, a core reset after one ring write clears
the core's toggle, the ring reads that as a response, and the core then performs
the old write a second time.

Each reset pin is asserted asynchronously from outside, synchronized in its own
domain by ``serpa_reset_sync`` and used as a synchronous reset, because ASAP7
scan flops have no asynchronous reset. The internal reset therefore takes hold
two cycles of its clock after the pin falls. In the core it is used at two
levels. The request ports' ready registers take it directly, and the logic
behind them takes it a cycle later through one more register. A request that
the handshake takes at the last edge with ready high is thus written into the
intake and dropped with the other pending requests, rather than taken by a
port whose logic is already in reset. The registered outputs show the core
reset from the fourth edge after the pin falls.

While the core is in reset, ``req_X_ready`` is low, the DFI chip selects are high
and every valid output is low. The ring node answers any access with an error
response and drops it. While the ring is in reset, the core ignores the request
level and keeps its configuration. What the ports show during and after each
reset, cycle by cycle, is specified in SERPA-SCH interface, section Resets.

The bank RAMs keep their contents through a reset and start with random contents
at power-up, and a reset can cut a command stream while a DRAM is inside tRFC or
tWR. A core reset also returns every register to its reset value, so the
system's own latencies and spacings are lost until the ring loads them again,
which takes about a microsecond for the two rank tables. After every core reset
the scheduler therefore waits until the ring sets CONFIG_VALID, then clears all
four bank RAMs of each sub-channel (64 cycles, all RAMs in parallel), waits long
enough for any DRAM operation cut by the reset to end, issues a precharge-all to
every rank, and only then raises ``req_X_ready``. The DRAM wait is counted from
the reset, so a configuration loaded within the first 500 cycles delays nothing,
and the whole sequence takes at least 590 cycles. A core reset thus forgets the
DRAM bank state. Every clock-gate enable includes the reset, so gated registers
are cleared too.

The DRAM keeps its rolling activate counts through a core reset, and the
precharge-alls don't lower them. Every count therefore restarts at the
configured RAA_MMT, the most that the block lets a count reach, and not at 0.
Starting at 0 would allow up to RAA_MMT more ACTs on top of the DRAM's own
count, nearly twice its limit. With refresh management on, each rank then gets
RFMs, before any ACT, until its counts are below RAA_IMT. At the reset values
that is three RFMs, and a rank takes ACTs again about 720 cycles after its
precharge-all. The DRAM's counts then stay at or below the block's for good.

All the counts of a rank are equal while these RFMs run, so ``serpa_refresh``
follows them as one level per rank, and they are not swept into the bank RAMs.
The clear instead writes the value that they leave, RAA_MMT mod RAA_IMT (0 when
RAA_IMT is larger), which ``serpa_regs`` works out by restoring division while a
sub-channel initializes. The RFMs then follow each other T_RFM apart. Swept one
by one, eight ranks' words took longer than T_RFM to pass the update buffers.
Outside this sequence, a refresh sweep that leaves a count at RAA_IMT or more
asks for one more RFM.


Test
====

Every flop is on one of 8 full-scan chains, shifted with ``scan_en`` high while
both clocks run at 100 MHz from one test clock. Yosys maps to ``DFFHQNx*``
flops, and OpenROAD's scan_replace fails on ASAP7, so the project's own script
swaps them to ``SDFHx*`` scan flops after floorplanning. Chains are stitched by
location after global placement and have about equal lengths, some 2,300 flops
each at the estimate below. A chain goes from ``ring_clk`` flops to ``clk``
flops only through a lockup latch (``DLLx1``), and no chain ends on the first
stage of a synchronizer.

Every register group with an enable is gated by ``serpa_clock_gate``, an ICG
cell whose test enable is tied to ``scan_en``. The gated groups are each queue
entry, the timing tables and their precomputed spacings, the tracker and pull
registers, the SRAM clocks and the register file. The age matrix is not gated,
because every allocation writes one bit in every row.

In shift mode ``scan_en`` holds every gate's test enable at 1, and OpenSTA then
passes no clock through the gate, so every gated register would go untimed.
The flow therefore repairs shift-mode hold with ``scan_en`` released, which
times the scan paths of the gated registers and their functional paths alike.
Sign-off times the gates as clocked in both modes.


Size and outline
================

Cell estimate
-------------

The size is estimated from the flop count of each unit at 32 entries per queue.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Group
     - Flops
     - Basis
   * - Queue entries
     - 5,760
     - 2 sub-channels x 64 entries x 45 bits
   * - Age matrices
     - 4,032
     - 2 x 64 x 63 / 2, one bit per pair of entries
   * - Timing tables and precomputed spacings
     - 1,900
     - 16 pairs per sub-channel
   * - Command windows
     - 1,000
     - 2 x 56 commands x 9 bits
   * - Update buffers, refresh timers, pipeline, port and configuration
       registers
     - 5,600
     -
   * - Total
     - 18,300
     -

With about 2.2 logic cells per flop this gives about 58,000 cells before the
clock tree. At the areas of ``DFFHQNx1`` (0.29 um2) and of an average logic cell
(about 0.12 um2), they take about 10,200 um2. The 14 macros add 1,234 um2
(4 x 102.1, 8 x 87.8 and 2 x 61.7 um2). Repair and hold buffering add about 10%
more placed cells, so 32 entries would give about 64,000 placed cells.

The requirements plan about 50,000 placed cells, so ``QUEUE_DEPTH`` is set after
the first synthesis to the value that comes nearest. By the same count, 24
entries remove 1,440 entry flops and 1,776 matrix bits and give about 53,000
placed cells. We therefore expect a depth below 32. These figures are estimates,
and the first synthesis's run record in runs/ gives the measured count and the
depth chosen.

The first synthesis (run r01) missed this estimate by a wide margin: 20,742
flops, close to the count above, but 147,737 cells in all, because the logic
behind each queue entry (its countdown, broadcast match and same-address
compare) came to about 400 cells where the estimate allowed about 60.
``QUEUE_DEPTH`` is therefore 24, the smallest value allowed, and the measured
counts at that depth are in runs/ (runs table). The planned 50,000 placed
cells is not reached at any allowed depth with this structure, so the planned
size is corrected to what the first syntheses measured at 24 entries: about
16,500 flops, 103,000 synthesized cells without buffers and ties, and 110,500
placed cells. The size limit is 110,000 synthesized cells without buffers and
ties, with the default ceiling ratio of 1.5 above it. The function is not cut
to reach a smaller figure.

Outline
-------

The core is a 1.8:1 rectangle, long side east to west, sized for 52%
utilization at the start of placement, macros included. At 32 entries:

* core area = (10,200 + 1,234) um2 / 0.52 = 22,000 um2,
* height = sqrt(22,000 / 1.8) = 111 um, width = 1.8 x 111 = 199 um.

So the core is about 200 by 111 um. The swap to scan flops adds about 0.07 um2
a flop (``SDFHx1`` is 0.36 um2), some 1,300 um2, after the core is sized. The
outline is re-derived from the first synthesis on the area after that swap, so
that the 52% holds where placement starts. The placed outline and utilization are
recorded with the first placement in runs/.

Synthesis maps to every logic cell of the library, the fractional drives
(``xp`` and ``x1p``) included, which the platform's own flow leaves out to ease
routing. On the RTL after run r20 they bring the synthesized cell area from
16,588 to 14,063 um2, and the cells without buffers and ties from 110,629 to
106,830. The hold buffers stay out of synthesis, since ABC would use them as
plain buffers. The repair stages may use the fractional drives too. Many of
their kinds (OAI221, A2O1A1I, NOR5 and a dozen more) come in no drive of x1 or
more, and together they hold over 80% of the logic area, so with them barred the
repair could neither size up nor swap to SLVT most cells of a slow path. The
routing of the smaller outline is checked in the run records.


Floorplan
=========

Sub-channel A is placed in the west half and B in the east half, as mirror
images about the vertical centre line. Requests enter at the north edge, DFI
commands leave at the south edge, and the register ring and scan ports are on the
west edge.

Macro spine
-----------

The 14 macros stand back to back in a spine along the vertical centre line,
0.864 um apart from north to south.
A's seven are just west of the line at R0, with their pins (all on the macro's
left edge, on M4) facing west. B's seven are just east of it, mirrored (MY), with
their pins facing east. From north to south each column holds the tracker, the
read-queue payload, the write-queue payload and the four bank RAMs, so the
tracker is nearest the read-return pins and the bank RAMs nearest the pick.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Dimension
     - Value
   * - Column height
     - 11.2 + 2 x 16.8 + 4 x 6.0 + 6 x 0.864 = 74.0 um
   * - Spine width (two bank RAMs back to back)
     - 2 x 14.63 = 29.3 um
   * - Spine width with the pin-side keep-outs
     - 29.3 + 2 x 8 = 45.3 um
   * - Space left for each sub-channel's logic
     - about 77 um x 111 um

The spine is centred in the core height, which leaves about 31 um above and
below it. The channel to the north holds the clock root, fed from the ``clk``
pin at the north centre, and lets the north pins' nets cross. Each macro is
lifted by less than a track so that its pins meet the M4 tracks, which adds a
little to the column height. The gap between two macros keeps the wire on a
macro's lowest pin clear of the macro below, where the router left M4 spacing
violations in run r08.

Regions and keep-outs
---------------------

The flow builds one region for each DFI bus and a keep-out beside each macro.
Every other cell, the shared units included, goes where the global placer puts
it.

* After global placement, each sub-channel's DFI output flops are moved into a
  region of their own at its corner of the south edge. The region is about
  square, sized for 60% density and centred 14 um in from the core's west edge
  (A) or east edge (B) and 12 um above its south edge. The flops are set in lane
  order and legalized there by the detailed placer. B's region is also close to
  the second revision's pins, which start from the same corner of the east edge.
* From the tap stage on, a placement blockage 8 um wide covers the pin side of
  each macro, cut around the taps under it, to keep logic out of the room that
  the hold buffers of the macro inputs need. The fakeram inputs need about 50 ps
  of hold at every corner, which is about five buffers an input. No later stage
  removes the blockages.

The east edge carries no pins and no macros in the base revision. The pin stage
fails on a pin placed there, and the floorplan check confirms that no macro lies
in the lower third of the east quarter, where the second revision puts B's DFI
pins.

Pins
----

North and south pins are on M5 and west and east pins on M4. A's north and south
pins lie in the west half of their edge and B's in the east half. On the north
edge each half holds, from the centre outward, the read-return, write-pull and
request pins, with ``clk`` and ``rst_n`` at the centre. On the south edge each
DFI bus is laid out in the PHY's lane order, 88 pins per sub-channel. The pins
by edge, the lane order and the budgets are listed in SERPA-SCH integration
notes, sections Pins and Budgets.


Power and layers
================

Signals, clocks included, route on M1 to M7. The grid is built from the layers
below.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - along the rows
     - Cell rails
   * - M4
     - horizontal
     - Macro supply pins (inside the macros)
   * - M5
     - vertical
     - Straps over the core. Over the spine, straps that cross every M4
       supply pin of the macros
   * - M6
     - horizontal
     - Straps over the core, denser over the spine
   * - M7
     - vertical
     - Straps, 0.544 um wide at a 5.4 um pitch, that join the M6 straps to
       M8, and signals between them
   * - M8
     - horizontal
     - Straps, 1.6 um wide, which are block supply pins
   * - M9
     - vertical
     - Straps, 1.6 um wide, on the tracks of the die's M9 grid, which are
       block supply pins and where the top level feeds the block

Flops and clock buffers are LVT. SLVT is used only for repair, up to 35% of the
cells.

IR budget
---------

The static drop limit is 3% of the supply on each rail, with 1.2 mW charged to
each SRAM on top of its Liberty power. The drop is analysed at the typical
corner, where 3% of 0.7 V is 21 mV. The block's drop, from its M9 pins down to
the cell rails, adds to the top level's drop, from the bumps to those pins. The
3% is therefore shared. We hold the block to 1% (7 mV) and leave 2% (14 mV) to
the top level, whose path from the bumps is longer and carries the current of
twelve blocks.

The power that the grid must carry is estimated below, at the workload's
activity. These are hand estimates, and the power and IR run in runs/ gives the
measured figures.

.. list-table::
   :header-rows: 1
   :widths: 60 18 22

   * - Part
     - Power
     - Basis
   * - SRAMs, Liberty power with gated clocks
     - 12 mW
     - `SRAM clocks`_
   * - SRAMs, charge added at sign-off
     - 16.8 mW
     - 14 x 1.2 mW
   * - Flops, clock tree and logic
     - 25 mW
     - about 1 fJ per flop and cycle at TT, 18,300 flops with about half
       of them gated most of the time, and the tree and the logic each taken
       as equal to the flops
   * - Total
     - 54 mW
     - 77 mA per rail at 0.7 V

The SRAMs put about 29 mW, some 41 mA, into the spine's 2,000 um2, while the
remaining 25 mW is spread over about 20,000 um2. The spine thus draws about ten
times the current per unit area of the rest of the core. Its M5 and M6 straps
are sized for about 30 mW, and the core's straps for the rest. The M7 straps
feed the M6 straps from M8 directly above the spine. In run r08, without
them, the spine was fed sideways along M6 from the core's M5 straps beside
it, and its RAMs saw 5.6% of drop.


Timing budget
=============

The period is 1,250 ps. Setup uncertainty is 38 ps and hold uncertainty 8 ps,
with 5% OCV on cells and nets and 10% on the typical-only SRAM views. Logic
between flops gets what is left once the clock's errors are paid.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 1,250
   * - Setup uncertainty
     - -38
   * - Skew between launch and capture, at most
     - -80
   * - 5% OCV on the clock branches that launch and capture don't share
       (about 300 ps of the tree)
     - -30
   * - Left for clock-to-output, logic and setup, derated
     - about 1,100

The SRAM clock-to-output is 218 ps in the Liberty view, about 240 ps derated,
and an SRAM input needs 50 ps of setup. The hand estimates of the main paths
at SS, derated, are below. The first placement's run record gives their placed
timing.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Path
     - From and to
     - Estimate
   * - Pick
     - ``slot_ready`` register, 16-to-1 multiplexer per entry, shadow masks,
       legality AND, age matrix, grant register
     - 900 to 1,100 ps
   * - C4 recompute
     - grant register, select, add, two maximums, zero test, countdown
       register
     - about 960 ps
   * - Bank read
     - bank RAM clock, row compare, correction, entry write
     - about 750 ps
   * - Intake compare
     - input register, compare against 64 entries and the request in C2,
       youngest-match select
     - about 700 ps
   * - Payload read
     - payload RAM clock, queue select, formatter register
     - about 400 ps

Pick path
---------

The pick path is a registered ready bit, a multiplexer, the masks, an AND and the
age matrix, about 20 gate levels. At its upper estimate it uses the whole
budget, so it is the path we watch first. SLVT repair is the planned margin.
Placed timing at SS, with scan flops, clock gates, OCV and uncertainty, must be
within 5% of the period (62 ps) before routing starts.

C4 recompute
------------

Done directly, the recompute of the 16 pair countdowns takes a decode, a 16-to-1
select, a three-operand add and two maximums of wide operands, about 1,600 ps.
With the spacings precomputed, C4 only selects the spacing from the granted pair,
adds one offset, takes two maximums and tests for zero. The operands are then
countdowns of at most 6 bits, since no spacing reaches 64 cycles.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ps
   * - Grant register, clock to output
     - 104
   * - Select of the precomputed spacing (16 to 1, with the fan-out)
     - 190
   * - One 6-bit add
     - 160
   * - Two 6-bit maximums
     - 340
   * - Zero test and setup
     - 165
   * - Total
     - 959

Timing is repaired at five points: after the tree (setup at SS, hold at SS and
FF), at global route, in shift mode after global route, on the routed
database with parasitics extracted for each corner, and after the second
route by threshold swaps alone. The last two repeat once more in a closing
pass (below). The routed repair fixes what the estimated wires hid, and r09
shows why it is needed: setup at SS lost 55 ps from global route to the
extracted database, and a request input's hold at FF went from +3.9 ps to
-5.1 ps (r11 lost 77 ps of setup the same way). So the
setup repair at global route aims 30 ps above zero, and the repair on the
routed database closes the rest, leaving the clock cells as they are. When
it changes any cell, the detailed route runs again in a stage of its own,
from the global route's guides with every wire cleared, because the router
cannot hold this design with its wires in place (more than 47 GB in r12 and
r13). That costs a second detailed route of about two hours, so the repair
at global route should leave as little as possible to the routed repair.

The second route does not give back the routed repair's slack, because every
wire is laid again (r13 went from +0.2 ps after the repair to -38.4 ps). The
next stage therefore swaps cells on the failing paths from LVT to SLVT, aiming
5 ps above zero. A cell's LVT, RVT and SLVT versions have one outline and the
same pins, and differ only in their implant layers, so a swap leaves every
wire in place and the routed database needs no further route. The stage fails
if the resizer made any other change. Hold is only reported there, since a
hold buffer would need a route, and SLVT stays far under its 35% share (61
cells in r13).

The loss at the second route comes mostly from the nets that the routed
repair changed. Their parasitics are estimated from the global route, which
on r22's database ran 10 to 15% short of extraction in capacitance on nets
of 2 fF and more, and far more on the worst path, while a net left alone
comes back from a reroute nearly as it was (median ratio 1.000). So the
base then runs a second closing pass on the swapped database, in its own
folder: the routed repair again, with extracted parasitics alone and a
30 ps margin, a third detailed route, and threshold swaps once more. In r23
that pass changed 366 cells, the reroute cost 29 ps instead of r22's 130 ps,
and setup ended at +5.4 ps at SS.

Slew is repaired in both passes by the resizer's design repair, which reads
the extracted slews but plans its cures without wires, so a net whose slew
comes from its routed wire keeps it. r23's sign-off found 18 pins over the
kit's 320 ps at SS on three such nets: a BUFx24 whose 32 scan-enable loads
spread over 60 um and saw up to 372 ps through 8.8 kOhm of wire, and two nets
of about 45 um behind a BUFx2 and an SDFHx1. So the second pass, after the
design repair, reads every load pin's slew from the extraction and mends
each net with a load over 288 ps (10% under the limit): the driver takes the
smallest stronger cell of its kind and threshold that brings every load under
288 ps, read with the net's extracted wires, or else the loads over it go
behind a new BUFx6f at their centre. A tie cell's net is a constant and is
left alone, and a kept (clock) cell is never changed. The final stage
reports the slew and capacitance checks against the kit's limits with the
extracted wires, as sign-off reads them.


Clock tree
==========

The tree has about 18,300 flops, the clock gates and 18 SRAM clock pins as sinks.
Its insertion delay must be at most 350 ps and its skew at most 80 ps, to balance
with the neighbouring controller blocks at the top level. There is little room
under that cap for useful skew, and none is planned.

The root is fed from the ``clk`` pin at the north centre. With leaf buffers of
about 25 sinks, the tree has about 730 leaves, and with a fan-out of about eight
above them it has root, trunk, two levels of branches, the clock gate and the
leaf, six stages in all. At about 45 ps an LVT stage at SS, plus about 30 ps of
trunk wire to the far corners, the insertion comes to about 300 ps, which leaves
about 50 ps under the cap. Clock wires are estimated on M5.

Each clock gate drives its registers, or its SRAM clock pin, directly, and
is itself a leaf of the tree, next to the leaf buffers of the ungated
registers. Left to itself, the tree builder gives every gate a subtree of its
own and pads every other branch with delay buffers to match the deepest one,
which made 412 ps of insertion and 132 ps of skew at SS in run r08. So before
the tree is built, a gate with more than 32 sinks, or with sinks spread over
more than 24 um (width plus height of their box), is cloned with the same
enable and test enable, and its sinks are shared out among the clones by
location. Each gate is then sized for its load, from ICGx2 for up to six flops
to ICGx8DC for more than 32 flops or an SRAM pin. The SRAM clock pins thus hang
on the same tree as the flops, one gate below a leaf, rather than on a macro
tree of their own, which would clock the SRAMs well ahead of the flops that
feed them and cost many hold buffers.

The tree builder balances each gate's input, not its output, and its delay
model misses some branches by a few tens of ps, so the tree stage trims the
tree once it is built. The sinks are timed at SS on placement parasitics, and
every clock buffer or gate whose whole subtree arrives on one side of the
median, by more than 12 ps on average, is resized, one size up for a late
subtree and one size down for an early one, the highest such cell on a path
first. Gates are never made smaller, since their size was chosen for the
slew. On r10's placement this took the tree from 63.8 to 59.0 ps of skew at
SS, with routing still to add about 13 ps (runs r09 and r10).

The tree is balanced on estimated wires, so the router must not lengthen
them much. In r12 it did: its congestion passes led two trunk nets of the
north halves round crowded regions (clknet_2_1_0_clk, 61 um across its pins,
took 140 um), and the tree that had 60.9 ps of skew on placement parasitics
had 106.4 ps on the routed database. Every global route of the flow is
therefore resistance-aware, which makes the router weigh the resistance of
each clock net's route, and on r12's tree that gave 58.9 ps at global route
in a trial (run r13).

Port budgets
============

Every functional port is registered at the block edge. An input goes to a flop
with only buffers ahead of it, and an output comes from a flop through a buffer.
The tree stage puts a ``BUFx2`` at the pin of every input that reaches a cell
directly, the scan and reset inputs included, so that each port sees one known
load. Sign-off asks for a buffer at every switching port, and in run r09 the
request valids, which also enable the intake's clock gate, and the reset pins
had none. The budgets count from the mean clock arrival at the registers, and the port
registers are clocked close to that mean. What is left inside the block is the
period less the outside budget and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Interface
     - Outside, base
     - Inside, base
     - Outside, second revision
     - Inside, second revision
   * - Requests in
     - 560 ps
     - 652 ps
     - 625 ps
     - 587 ps
   * - Ready, read return and write pull out
     - 560 ps
     - 652 ps
     - 560 ps
     - 652 ps
   * - DFI commands out
     - 500 ps
     - 712 ps
     - 625 ps
     - 587 ps
   * - Register ring in and out (``ring_clk``)
     - 4,000 ps
     - 5,962 ps
     - 4,000 ps
     - 5,962 ps

A registered port path is a flop's clock-to-output or setup, one buffer and a
short wire, about 170 ps at SS, whatever the logic behind the flop. That leaves
480 to 540 ps of margin in the base revision. In the second revision B's DFI nets
grow by up to 60 um and need a stronger buffer, about 210 ps in all. The tighter
budgets take 65 to 125 ps away, at least 370 ps is still left, and no RTL has to
change. We close the base revision's port paths to the second revision's budgets
as well, so that its ECO only moves pins and reroutes.


Second revision
===============

The second revision follows the top level's revised PHY placement. It moves B's
DFI bus (all 88 pins) to the lower third of the east edge, in the same lane
order from south to north, and tightens the DFI output and request input budgets
to 625 ps each. Both revisions are signed off and handed over.

The second revision is an ECO script run on the signed-off routed database of
the base revision. The base RTL and scripts stay as they are, so that make still
rebuilds the base database, and any RTL or test change would be a patch in eco/
that make applies to a copy. None is planned, since the change is physical. The
script:

1. reads the signed-off routed database and its parasitics,
2. moves B's 88 DFI pins to the lower third of the east edge,
3. moves B's DFI port buffers next to the new pins and resizes them where the
   longer nets need it,
4. routes the nets whose pins moved again, globally, and writes a checkpoint,
5. in a second stage, routes every net in detail from that global route,
   since the router cannot take this design with its wires in place,
6. repairs setup by threshold swaps, runs the base's closing pass, and
   writes the final database, netlist and parasitics, by the base's own
   stages run on the ECO's build with the second revision's constraints,
7. reports the moved ports, and writes the GDS and the hand-off views.

The clock tree is frozen. No clock buffer or gate is added, removed or resized,
and insertion delay and skew hold. At most 3% of the instances may be added,
resized or moved, which is 3,585 of the base's 119,500 instances in run r14
(taps included, fill left out). The plan needs a few hundred at most. B's DFI flops are already in the south-east quadrant, so none
has to move. A port flop that does move keeps its clock leaf and its place in
its scan chain.

The second revision has its own sign-off configuration, with the same limits, a
frozen table and the tightened budgets. The ECO reports its count of changed
instances and a comparison of the clock tree against the base, and its netlist
is proved equivalent to the base netlist.


Verification
============

The specification and a Python reference model come before the RTL, and the
self-checking testbench is written from the specification, apart from the RTL.
A protocol checker in the testbench holds every DDR5 spacing and the DFI rules
in every run. Each run is selected by a plusarg.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - What it drives and checks
   * - ``test=workload``
     - Both sub-channels busy with row hits spread over bank groups, then row
       hits into an idle sub-channel. Prints ``FIGURE column_interval``
       (cycles per column command, the worse sub-channel) and
       ``FIGURE idle_hit_latency`` (acceptance to the column command at the
       DFI pins, the largest seen), and gives the activity for power.
   * - ``test=bank_group``
     - Commands within one bank group, held to tCCD_L, tCCD_L_WR, tRRD_L and
       tWTR_L, also with T_WTR_L and T_CCD_L_WR at 61 and 63 for a request that
       arrives after the write issued.
   * - ``test=same_address``
     - Back-to-back write and read, read and write, and write and write to one
       address, including the pair one cycle apart.
   * - ``test=bank_contention``
     - ACTs while the intake reads the same bank RAM every cycle.
   * - ``test=miss_then_hit``
     - A miss followed by hits to the row it opens, with and without
       auto-precharge.
   * - ``test=refresh``
     - REF and RFM under full intake, with traffic to other ranks. Then REFab
       intervals and RFMab deadlines under full load on one bank index, under
       RFMs on many banks and at the smallest T_REFI with RFMs; progress of
       every request with RAA_IMT at 1 and with T_RFM + T_RFC near the top of
       the supported range; and counts at RAA_MMT or more left from RFM off and
       from lowered thresholds, with no ACT to such a bank and every request
       then served. Last, refresh meeting RFMabs: progress with T_RFM + T_RFC
       at P + 40 and RAA_IMT at 1, REFab intervals while the RFMabs of every
       rank queue their sweeps, and the intervals across a write that sets
       RFM_ENABLE.
   * - ``test=core_reset``
     - A core reset alone, in mid-traffic and mid-access, and an access in the
       first cycle after it ends.
   * - ``test=ring_reset``
     - The same for a ring reset. Then ring reads met by a core reset while
       the acknowledge crosses back, each made before the reset with the
       register's value or refused.
   * - ``test=training``
     - A training sequence on each sub-channel under traffic.
   * - ``test=tracker``
     - Back-to-back reads with even and odd return latencies.
   * - ``test=turnaround``
     - The turnaround hold, also while the held rank is in refresh.
   * - ``test=backpressure``
     - Ready low from a full queue and from a nearly full update buffer.

Two Murphi models are checked before the pick and the bank table are written,
and ``make model`` runs them. ``model/ordering.m`` checks same-address ordering
between the queues. ``model/pipeline.m`` models the pick and bank-table pipeline
cycle by cycle, with its tables and only the stalls and bypasses described
above.

The installed simulation models of the macros can't be used. The fakeram and
fakeregfile models OR each write into the old word, the ``fakeregfile_64x64``
model has one port against a two-port view, and ``fakeram7_64x28`` ships an
empty model. The testbench uses the project's own models in tb/macros, which
match the Liberty views.

Besides the sign-off command, the project's own scripts run a scan shift through
every chain, a four-state simulation in Icarus in which no control output is
unknown after reset, and a check of the placed design against the floorplan and
scan targets above.
