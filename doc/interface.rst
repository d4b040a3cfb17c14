SERPA-SCH interface
===================

SERPA-SCH schedules DRAM commands for one DDR5-6400 channel. It takes read and
write requests on two independent sub-channels, A and B, and drives each
sub-channel's DFI command bus at quarter rate: one core cycle of ``clk``
(800 MHz) carries four DFI phases, one per DRAM clock. Each sub-channel serves
up to eight ranks on two LRDIMMs. For every read the block later names the
tag whose data is on the host bus, and for every write it asks the host for
the data ahead of the write burst. A byte-wide register ring on its own clock
reaches the configuration and status registers.

This document is what the block shows at its ports and registers. It is the
reference for the testbench. The structure inside is described in the
SERPA-SCH plan.

Conventions
-----------

Cycles are ``clk`` cycles unless stated. A value "in cycle t" is the value
that the block's output flip-flops hold after rising edge t. A request is
accepted at edge t when ``req_X_valid`` and ``req_X_ready`` are both high just
before edge t. A command "at t" is a command driven on the DFI phases in cycle
t, and every spacing in this document is a difference of such cycle numbers.
X stands for ``a`` or ``b``. Register names are in capitals and their values
are in core cycles unless stated.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``req_X_valid``
     - in
     - 1
     - ``clk``
     - request offered
   * - ``req_X_data``
     - in
     - 56
     - ``clk``
     - request word
   * - ``req_X_ready``
     - out
     - 1
     - ``clk``
     - request can be accepted
   * - ``dfi_X_address_pN``
     - out
     - 14
     - ``clk``
     - CA0 to CA13 of phase N (N = 0 to 3)
   * - ``dfi_X_cs_pN``
     - out
     - 8
     - ``clk``
     - chip select of phase N, one bit per rank, active low
   * - ``rret_X_valid``
     - out
     - 1
     - ``clk``
     - read data of ``rret_X_tag`` starts on the host bus
   * - ``rret_X_tag``
     - out
     - 16
     - ``clk``
     - tag of the read, zero while valid is low
   * - ``wpull_X_valid``
     - out
     - 1
     - ``clk``
     - host must supply the write data of ``wpull_X_tag``
   * - ``wpull_X_tag``
     - out
     - 16
     - ``clk``
     - tag of the write, zero while valid is low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - a ring byte is offered
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - a ring byte is driven
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte, zero while valid is low
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 8
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - both
     - scan chain outputs

Every functional input goes straight to a flip-flop and every functional
output comes from a flip-flop. Pin positions and budgets are in the SERPA-SCH
integration notes.

Requests
--------

A request is one 56-bit word. The payload (bits 45 to 0) is kept in the queue
RAMs and the header decides where the request goes.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 55
     - write (1) or read (0)
   * - 54:52
     - rank
   * - 51:49
     - bank group
   * - 48:47
     - bank
   * - 46
     - burst chop (BC8)
   * - 45:30
     - tag
   * - 29:12
     - row (R0 in bit 12)
   * - 11:1
     - column C10 to C0 (C0 in bit 1)
   * - 0
     - auto-precharge

Each sub-channel holds up to 24 reads and 24 writes (``QUEUE_DEPTH``) that have been accepted
and whose column command has not been issued yet. ``req_X_ready`` is
registered and is high only when the request offered next can be taken
whatever its direction, so a request offered while ready is high is always
accepted. Ready is also low while either queue has fewer than three free
entries, since two requests can be on their way into the queues. A queue
that is filled slowly therefore holds at most QUEUE_DEPTH - 2 requests. Ready
also drops while the bank table has buffered updates to write back (see
"Bank table"), so a host must never assume a fixed number of free
entries. A request offered while ready is low is not taken and has no effect.

A request is finished when its column command is issued. A read with
auto-precharge is issued as RDA, a write with it as WRA. Burst chop sets the
BC8 bit of the column command and nothing else: a BC8 burst keeps the bus slot
of a full BL16 burst.

Commands on the DFI bus
-----------------------

The block issues at most one command per sub-channel per cycle. A command
takes phase 0 and, if it has two halves, phase 1 as well. The chip select of
its rank is low in phase 0 only. Phases 2 and 3 never carry a command. In
every phase without a command or its second half, the address is 0 and every
chip select is high, and the second half of a one-half command is an address
of 0 with chip selects high. The chip ID bits (CA11 to CA13 of the first half)
are always 0, except in MRW, whose register address fills CA5 to CA12.

The encoding follows the DDR5 command truth table. In the table, H is 1 and L
is 0, BA is the bank, BG the bank group, R the row, C the column, AP the
auto-precharge bit of the request and BC8 its burst-chop bit. Bits not named
are 0.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Command
     - Phase 0 (CS low)
     - Phase 1
   * - ACT
     - CA0 L, CA1 L, CA5:2 R3:R0, CA7:6 BA, CA10:8 BG
     - CA12:0 R16:R4, CA13 R17
   * - RD, RDA
     - CA0 H, CA1 L, CA2 H, CA3 H, CA4 H, CA5 not BC8, CA7:6 BA, CA10:8 BG
     - CA8:0 C10:C2, CA9 H, CA10 not AP
   * - WR, WRA
     - CA0 H, CA1 L, CA2 H, CA3 H, CA4 L, CA5 not BC8, CA7:6 BA, CA10:8 BG
     - CA8:1 C10:C3, CA9 H, CA10 not AP, CA11 H
   * - PRE (one bank)
     - CA0 H, CA1 H, CA2 L, CA3 H, CA4 H, CA7:6 BA, CA10:8 BG
     - none
   * - PREsb
     - CA0 H, CA1 H, CA2 L, CA3 H, CA4 L, CA7:6 BA, CA10 H
     - none
   * - PREab
     - CA0 H, CA1 H, CA2 L, CA3 H, CA4 L, CA10 L
     - none
   * - REFab
     - CA0 H, CA1 H, CA2 L, CA3 L, CA4 H, CA10 L
     - none
   * - REFsb
     - CA0 H, CA1 H, CA2 L, CA3 L, CA4 H, CA7:6 BA, CA10 H
     - none
   * - RFMab
     - CA0 H, CA1 H, CA2 L, CA3 L, CA4 L, CA10 L
     - none
   * - MRW
     - CA0 H, CA1 L, CA2 H, CA3 L, CA4 H, CA12:5 MRA7:MRA0
     - CA7:0 OP7:OP0, CA10 H (control word)

For example, a read of rank 2, bank group 5, bank 1, column 0x1a8, without
burst chop or auto-precharge, is ``dfi_X_cs_p0`` = 0xfb, ``dfi_X_address_p0``
= 0x057d and ``dfi_X_address_p1`` = 0x066a.

PREsb and REFsb name bank BA of every bank group of the rank. PREab, REFab and
RFMab name every bank of the rank. MRW is used only by training.

DRAM timing rules
-----------------

The block issues a command only when the DRAM can take it. "Same bank" means
the same rank, bank group and bank. A PRE, a PREsb naming the bank and a PREab
of its rank all close a bank; "PRE" below means any of them. A column command
with auto-precharge also closes its bank: for these rules it counts as a PRE
issued at the column command plus T_RTP (RDA) or T_WRP (WRA), or at the
bank's ACT plus T_RAS if that is later.

Bank state:

* ACT goes only to a closed bank and opens it with the request's row.
* RD and WR go only to an open bank whose open row is the request's row.
* REFab and RFMab go only to a rank whose banks are all closed, and REFsb only
  where bank BA is closed in every bank group of the rank.
* PRE of one bank goes only to an open bank. PREab and PREsb may find banks
  already closed.

Spacings, each a minimum of t2 - t1 for a command at t1 followed by one at t2:

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - First
     - Second
     - Scope
     - Minimum
   * - ACT
     - RD, WR
     - same bank
     - T_RCD
   * - ACT
     - PRE
     - same bank
     - T_RAS
   * - RD
     - PRE
     - same bank
     - T_RTP
   * - WR
     - PRE
     - same bank
     - T_WRP
   * - PRE
     - ACT
     - same bank
     - T_RP
   * - ACT
     - ACT
     - same rank and bank group, other bank
     - T_RRD_L
   * - ACT
     - ACT
     - same rank, other bank group
     - T_RRD_S
   * - ACT
     - fourth ACT after it
     - same rank
     - T_FAW
   * - RD or WR
     - RD or WR
     - same rank and bank group
     - T_CCD_L
   * - RD or WR
     - RD or WR
     - same rank, other bank group
     - 2
   * - WR
     - WR
     - same rank and bank group
     - T_CCD_L_WR
   * - WR
     - RD
     - same rank and bank group
     - T_WTR_L
   * - WR
     - RD
     - same rank, other bank group
     - T_WTR_S
   * - RD
     - WR
     - same rank
     - T_RTW
   * - PRE
     - REFab, REFsb, RFMab
     - same rank, and for REFsb bank BA of any bank group
     - T_RP
   * - REFab
     - any command
     - same rank
     - T_RFC
   * - RFMab
     - any command
     - same rank
     - T_RFM
   * - REFsb
     - any command to bank BA of any bank group
     - same rank
     - T_RFCSB

RD, WR, PRE and the other rows include their auto-precharge forms. A PREab or
PREsb counts as a PRE of every bank that it names, closed or not. The T_RTP
and T_WRP rows also bind a PREab or PREsb that closes the bank. Where two rows
match a pair of commands, both minimums hold. T_CCD_L_WR is the DRAM's tCCD_L_WR,
the spacing of a write that needs an internal read-modify-write. The block
can't tell which writes need one, so it keeps this spacing between every two
writes to one bank group.

Data buses
----------

Each sub-channel has one host bus, between the host and the data buffers, and
each rank has its MDQ bus, between its data buffer and its DRAMs. A column
command at t to rank r in direction d (read or write) holds the host bus for
cycles t + HL to t + HL + 1 and rank r's MDQ bus for cycles t + ML to
t + ML + 1, where HL is HOST_RL or HOST_WL of rank r and ML is MDQ_RL or
MDQ_WL of rank r.

For two column commands of one sub-channel at t1 and t2, with no column
command between them, with (r1, d1) and (r2, d2) their rank and direction:

* host bus: t2 + HL2 >= t1 + HL1 + 2 + G, where G is 0 if r1 = r2 and
  d1 = d2, and otherwise the postamble of (r1, d1) plus the preamble of
  (r2, d2) plus BUF_DELAY of r2.

For two column commands to the same rank r at t1 and t2, with no column
command to r between them:

* MDQ bus: t2 + ML2 >= t1 + ML1 + 2 + G, where G is 0 if d1 = d2 and
  otherwise the postamble of (r, d1) plus the preamble of (r, d2).

Preambles and postambles are the fields of RD_PREPOST and WR_PREPOST. Bursts
of one rank and direction follow each other with no gap, so back-to-back row
hits to one rank can issue every second cycle.

Read return and write pull
--------------------------

For every RD or RDA at t to rank r, ``rret_X_valid`` is high in cycle
t + HOST_RL(r) for exactly one cycle, with ``rret_X_tag`` the request's tag.
For every WR or WRA at t to rank r, ``wpull_X_valid`` is high in cycle
t + HOST_WL(r) - PULL_LEAD for exactly one cycle, with ``wpull_X_tag`` the
request's tag. In every other cycle the valid is low and the tag is zero. By
the host-bus rule, returns come in the order of their reads and at least two
cycles apart, and pulls likewise in the order of their writes.

The host must present the write data so that it is on the host bus from cycle
t + HOST_WL(r). What it does with returns and pulls is outside the block.

Order between requests
----------------------

Two requests are to the same address when their rank, bank group, bank, row
and column bits C10 to C4 are equal. Column bits C3 to C0 select the burst
order and are not compared. For two requests of one sub-channel to the same
address, the one accepted first is the older:

* a read is issued after every older write to its address,
* a write is issued after every older read and every older write to its
  address.

Two reads to the same address may go in either order. Every other pair of
requests may be reordered. The block issues the oldest command that is legal
in each cycle, where a command is legal when the rules above allow it, with
refresh and training commands ahead of requests. This policy is not part of
the interface except through the bounds below, so a testbench must not expect
an exact order.

Where requests meet on one resource, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - same address, read after write, write after read or write
     - issued in acceptance order (see above)
   * - same address, two reads
     - free order
   * - same bank, other row
     - free order; each gets the PRE and ACT it needs
   * - same bank and row
     - free order; the second finds the row open
   * - same rank, other bank
     - free order within the rank and bus rules
   * - same tag
     - tags are not compared; each read or write is returned or pulled
       with its own tag, in issue order
   * - a request and a refresh or RFMab of its rank
     - the refresh or RFMab goes first once due, and the request waits for
       T_RFC or T_RFM. Column commands to the rank can still go ahead of the
       PREab of a REFab or RFMab until T_RCD + 4 cycles after the rank's last
       ACT. Requests to the rank's other banks wait for a same-bank refresh
       only in the cycles in which its PREsb or REFsb is offered
   * - a refresh and an RFMab of one rank
     - the RFMab goes first once the block has counted the ACT that makes it
       owed, a few cycles after it, except that an RFMab still owed at the
       rank's stop point follows the refresh (see "Bank table and refresh")
   * - a request and training of its rank
     - the request waits until the training hold ends
   * - sub-channel A and sub-channel B
     - independent, except that one training runs at a time

Bounds that the policy guarantees:

* Row hits: when both sub-channels are kept full of reads that hit open rows
  spread over all bank groups, each issues a column command every second
  cycle (the workload measures this as ``column_interval``).
* Idle row hit: a request that hits an open row, accepted when its
  sub-channel has no pending request and no command within the last 64
  cycles, is issued as a column command at most 10 cycles after its
  acceptance edge (6 by design), unless its rank is refreshed, given an RFMab
  or held for training meanwhile.
* Turnaround: a column command is issued at most B cycles after it became
  the oldest pending column command whose bank is open at its row, unless
  its rank is refreshed, given an RFMab or held for training meanwhile. B is
  max(TURNAROUND_LIMIT, T_RCD) + S + 9, and S is the longest spacing that
  one column command can impose on the next. S is the largest of 2, T_WTR_L,
  T_WTR_S, T_RTW, T_CCD_L, T_CCD_L_WR, the host-bus spacing
  HL1 + 2 + G - HL2 over every two rank and direction pairs of the
  sub-channel (see "Data buses"), and the MDQ-bus spacing ML1 + 2 + G - ML2
  over the two direction changes of every rank. B is 64 at the reset values.
  The bound does not apply while the bank wait hold of an older request holds
  the command's bank.
* Bank wait: a request becomes the oldest pending request of its sub-channel
  at its acceptance edge, or in the cycle of the column command of the last
  older request, whichever is later. From BANK_WAIT_LIMIT + 12 cycles after
  that until its own column command, no command for another request goes to
  its bank (same rank, bank group and bank). Its column command is issued at
  most BANK_WAIT_LIMIT + B + 208 cycles after it became the oldest pending
  request, with B the turnaround bound above (336 cycles at the reset
  values), unless its rank is refreshed, given an RFMab or held for training
  meanwhile.

For these exceptions, a refresh or RFMab counts when it issues, or its T_RFC,
T_RFCSB or T_RFM runs, at any time from the start of the wait to the command.

The turnaround hold starts TURNAROUND_LIMIT cycles after the command became
the oldest, or later by a few cycles of pipeline, and from then on no column
command of another rank or direction is issued before it. The last one issued
before the hold can still keep the bus or the bank group from the held
command for S cycles. A command whose ACT came last waits T_RCD instead, and
younger commands of its own rank and direction can take its bank group
meanwhile. The 9 cycles cover the pipeline from acceptance to the hold and
the grant. With T_WTR_L at 30 and the other spacings at their reset values,
B is 71, and the longest wait we have seen is 65 cycles. With every
turnaround spacing, preamble, postamble and BUF_DELAY at its largest
supported value, B is 104, and the longest wait in our runs was 95 cycles.

For example, take a read X to row 2 of a bank whose row 1 is open, accepted
into an otherwise empty sub-channel, followed by writes to row 1 of that bank
every 30 cycles. Each write would push back the PRE that X needs, but from 76
cycles after X's acceptance no write to the bank reaches the DFI pins until X
has been issued. In our simulation of this case X's column command came 132
cycles after its acceptance.

Bank table and refresh
----------------------

Banks are tracked from the commands the block issues. After a core reset the
block forgets the DRAM's bank state (see "Resets") and closes every bank. It
can't know the DRAM's activate counts either, so it starts every count at
RAA_MMT, which is never below the DRAM's own count.

Each bank has a rolling activate count (RAA). An ACT adds 1. An RFMab lowers
the count of every bank of its rank by RAA_IMT, a REFab lowers it by
RAA_REF_DEC, and a REFsb lowers the count of bank BA of every bank group of
its rank by RAA_REF_DEC. A count never goes below 0. After a refresh, no
PREab or RFMab can go to its rank for R cycles, where R is T_RFC after a REFab
and T_RFCSB after a REFsb. With RFM_ENABLE set:

* an ACT that brings a bank's count to RAA_IMT or more is followed within 128
  cycles by an RFMab to its rank (preceded by a PREab) or, where a refresh of
  the rank issues before that RFMab, within R + 128 cycles of that refresh if
  that is later: a REFsb whose T_RFCSB runs at the ACT, a refresh at the stop
  point, or one issued in the few cycles before the block has counted the ACT,
* an RFMab or refresh that leaves a count of the rank at RAA_IMT or more is
  followed by another RFMab to the rank, within T_RFM + 128 cycles of an
  RFMab, or R + 128 cycles of a refresh (this happens after a core reset,
  when the counts start at RAA_MMT),
* no ACT is issued to a bank whose count is RAA_MMT or more.

An RFMab that a rank still owes at its stop point, or owes from then on (see
the refresh limits in "Registers"), makes the rank's refresh due at once, and
the refresh goes first. The RFMab then comes within R + 128 cycles of that
refresh instead. For example, with T_REFI at 600, T_RFC at 120 and T_RFM at
320, the stop point is 376 cycles after the rank's last refresh. An ACT that
reaches RAA_IMT 380 cycles after it is followed by the PREab and REFab, and
the RFMab comes within 248 cycles of the REFab.

With RFM_ENABLE clear the counts are kept and none of these rules applies,
but RFMabs already owed still go out. An RFMab goes only to a rank that owes
one under these rules, or in the sequence after a core reset (see "Resets"),
so a rank with no ACT since its last RFMab and no count at RAA_IMT or more
gets none.

The rules hold for the counts as they stand. When RFM_ENABLE is set, or
RAA_IMT or RAA_MMT changes, every count is compared with the new values, so a
count raised while RFM_ENABLE was clear, or one left at or above a lowered
threshold, is brought below RAA_IMT by RFMabs (or refreshes) before its bank
takes another ACT at RAA_MMT or more.

With REFRESH_ENABLE set and REFRESH_SAME_BANK clear, every rank gets a REFab,
preceded by a PREab, at intervals of at most T_REFI + 128 cycles. With
REFRESH_SAME_BANK set, every rank gets REFsb for bank 0, 1, 2 and 3 of every
bank group in turn, each preceded by a PREsb of the same bank, at intervals
of at most T_REFI / 4 + 128 cycles. While a rank is held for training its
refresh and RFM wait, and both bounds start again when the hold ends.
After REFRESH_ENABLE is set, REFRESH_SAME_BANK changes or T_REFI changes, the
first refresh of each rank comes within twice the interval bound of that
write. A write of RFM_ENABLE or T_RFM keeps the intervals running. Clearing
REFRESH_ENABLE holds a due refresh until the bit is set again.

After a core reset, the first interval of a rank starts at the end of
initialization, which is the cycle of the last PREab of the sequence in
"Resets". With RFM_ENABLE set, each of the max(1, RAA_MMT / RAA_IMT) RFMabs
that the rank gets after initialization (see "Resets") starts the interval
again, counting only those before its first ACT or refresh, so the first
refresh counts from the last of them. These RFMabs hold the rank for T_RFM
each and can take longer than one interval. The DRAM's refresh state is
unknown after a core reset anyway, since the reset and the wait for
CONFIG_VALID can last any time. For example, with T_REFI at 392,
T_RFC at 120 and T_RFM at its reset value, the smallest T_REFI that the
supported range allows with that T_RFM, rank 0 takes its RFMabs 6, 242 and
478 cycles after the end of initialization and its first REFab at 714. Rank 7
takes its last RFMab at 499 and its first REFab at 735. Each REFab comes
T_RFM after the rank's last RFMab, well within the interval of 520 cycles
from there, but not from the end of initialization.

Each rank's first interval is staggered: the rank in place p of the order 0,
2, 4, 6, 1, 3, 5, 7 counts it as if its last refresh had come (7 - p) / 8 x
(P - L) cycles before the interval's start, which moves its first refresh and
its stop point as much earlier. Here P is T_REFI, or T_REFI / 4 with
REFRESH_SAME_BANK set, and L is 72, or P / 4 when P is below 288.

The block can have up to four buffered bank-table updates per bank RAM. While
updates wait to be written back, ``req_X_ready`` can drop for a few cycles at
a time, and while the decrement of a refresh or RFMab waits for the bank
table, the requests to the banks that it covers can be held for tens of
cycles. For a REFsb these are bank BA of every bank group of the rank. A refresh waits for no buffered update or sweep of its rank, and an
RFMab only for the sweep of the rank's last RFMab. The decrement of each
follows the updates and sweeps before it. A write of CTRL, RAA_IMT or RAA_MMT that changes
RFM_ENABLE or a threshold holds each rank's ACTs until every count of the rank
has been compared with the new values, which takes up to about 130 cycles. No update is ever lost, whatever
the mix of ACTs, PREs, precharge-alls and refreshes, so the bank state rules
above hold in every case.

Training
--------

Writing TRAIN_CTRL with START set starts a training sequence on rank RANK of
sub-channel SUBCH, unless one is running (then the write changes nothing).
STATUS.TRAIN_BUSY is set from that write until the sequence ends. A START
written before the sub-channel is initialized sets TRAIN_BUSY at once and
starts the sequence when INIT_DONE_X sets. The sequence on the DFI bus of that
sub-channel is:

1. PREab to the rank, when the DRAM timing rules allow it.
2. MRW with MRA = TRAIN_BCW, OP = TRAIN_MODE and the control-word bit set, at
   least T_RP after the PREab.
3. MRW with MRA = TRAIN_BCW, OP = 0 and the control-word bit set, at least
   16 x TRAIN_CYCLES cycles after the first MRW (the hold time, during which
   the host trains the data buffers).
4. The hold ends 4 cycles after the second MRW. STATUS.TRAIN_BUSY clears and
   STATUS.TRAIN_DONE sets. TRAIN_DONE clears when the next sequence starts.

From the PREab until the hold ends, no other command goes to that rank.
Requests to it are still accepted and wait. The other ranks and the other
sub-channel carry on. After training, every bank of the rank is closed.
TRAIN_CYCLES must be 1 or more.

Register ring
-------------

The ring carries frames of four bytes. Bytes are taken on ``ring_clk`` edges
where ``ring_in_valid`` is high, and a frame's bytes may have idle cycles
between them. The ring master keeps at most one request on the ring and waits
for its response before sending the next.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Content
   * - 0
     - bit 7 response (1) or request (0), bit 6 write (1) or read (0),
       bits 5:0 hop count
   * - 1
     - register address
   * - 2
     - write data; in a response, the read data, or the write data byte
       exactly as it was sent
   * - 3
     - 0 in a request; in a response, the status

Every byte of a frame that is not for this block appears on
``ring_out_data`` with ``ring_out_valid`` high exactly one ``ring_clk`` cycle
after it was taken. A request with a hop count other than 0 is forwarded with
the count lowered by 1, and a response is forwarded unchanged. A request with
hop count 0 is for this block: it is not forwarded, the register access is
made, and a response frame {0x80 or 0xc0, address, data, status} leaves on
four consecutive cycles within 64 ``ring_clk`` cycles after the request's
last byte. Its hop count is 0.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Status
     - Meaning
   * - 0x00
     - done
   * - 0x01
     - the core was in reset; the access was not made, and the data byte is 0
   * - 0x02
     - no register at that address; a write is ignored and a read returns 0

Registers
---------

Registers are eight bits wide and live in the ``clk`` domain. Bits beyond a
field's width read as 0 and are ignored on writes. A value wider than eight
bits is split over a low and a high register, and each write takes effect on
its own. Writes to read-only registers are ignored and answered with status
0x00. Timing registers are every register from T_RCD to PULL_LEAD,
T_CCD_L_WR, BANK_WAIT_LIMIT and the rank tables. They may be changed only
while both sub-channels are idle (no pending request and no command in the
last 64 cycles, refresh commands included) or before the first request;
otherwise the outcome is undefined. A REFab, REFsb or RFMab keeps the T_RFC,
T_RFCSB or T_RFM that held when it issued. The reset values are those of
DDR5-6400 with 16 Gb dies.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 12 48

   * - Address
     - Name
     - Bits
     - Reset
     - Use
   * - 0x00
     - ID
     - 8
     - 0x5c
     - read-only block identifier
   * - 0x01
     - CTRL
     - 3
     - 0x03
     - bit 0 REFRESH_ENABLE, bit 1 RFM_ENABLE, bit 2 REFRESH_SAME_BANK
   * - 0x02
     - STATUS
     - 4
     - 0x00
     - read-only: bit 0 INIT_DONE_A, bit 1 INIT_DONE_B, bit 2 TRAIN_BUSY,
       bit 3 TRAIN_DONE
   * - 0x03
     - T_RCD
     - 6
     - 13
     - ACT to column command, same bank
   * - 0x04
     - T_RP
     - 6
     - 13
     - PRE to ACT, same bank
   * - 0x05
     - T_RAS
     - 6
     - 26
     - ACT to PRE, same bank
   * - 0x06
     - T_RTP
     - 6
     - 6
     - RD to PRE, same bank
   * - 0x07
     - T_WRP
     - 6
     - 39
     - WR to PRE, same bank (write latency, burst and write recovery)
   * - 0x08
     - T_RRD_S
     - 4
     - 2
     - ACT to ACT, other bank group
   * - 0x09
     - T_RRD_L
     - 4
     - 4
     - ACT to ACT, same bank group
   * - 0x0a
     - T_FAW
     - 6
     - 8
     - four-activate window
   * - 0x0b
     - T_CCD_L
     - 4
     - 4
     - column to column, same bank group
   * - 0x0c
     - T_WTR_S
     - 6
     - 17
     - WR to RD, other bank group
   * - 0x0d
     - T_WTR_L
     - 6
     - 23
     - WR to RD, same bank group
   * - 0x0e
     - T_RTW
     - 6
     - 4
     - RD to WR, same rank
   * - 0x0f, 0x10
     - T_RFC_LO, T_RFC_HI
     - 10
     - 236
     - REFab to any command of the rank
   * - 0x11, 0x12
     - T_RFM_LO, T_RFM_HI
     - 10
     - 236
     - RFMab to any command of the rank
   * - 0x13
     - T_RFCSB
     - 8
     - 104
     - REFsb to a command to a refreshed bank
   * - 0x14, 0x15
     - T_REFI_LO, T_REFI_HI
     - 14
     - 3120
     - refresh interval
   * - 0x16
     - TURNAROUND_LIMIT
     - 8
     - 32
     - wait of the oldest column command before other pairs are held
   * - 0x17
     - RAA_IMT
     - 8
     - 32
     - activate count that asks for an RFMab
   * - 0x18
     - RAA_MMT
     - 8
     - 96
     - activate count that stops ACTs to the bank
   * - 0x19
     - RAA_REF_DEC
     - 8
     - 32
     - count removed by a refresh
   * - 0x1a
     - PULL_LEAD
     - 4
     - 4
     - cycles from the write pull to the write burst
   * - 0x1b
     - TRAIN_CTRL
     - 5
     - 0x00
     - bit 0 START (reads 0), bit 1 SUBCH (0 for A), bits 4:2 RANK
   * - 0x1c
     - TRAIN_MODE
     - 8
     - 0x01
     - OP of the MRW that enters the training mode
   * - 0x1d
     - TRAIN_BCW
     - 8
     - 0x00
     - MRA of the training MRWs
   * - 0x1e
     - TRAIN_CYCLES
     - 8
     - 4
     - hold time in units of 16 cycles
   * - 0x1f
     - T_CCD_L_WR
     - 6
     - 16
     - WR to WR, same bank group
   * - 0x20
     - BANK_WAIT_LIMIT
     - 8
     - 64
     - wait of the oldest request before other requests to its bank are held
   * - 0x21
     - CONFIG
     - 1
     - 0x00
     - bit 0 CONFIG_VALID, set by the host once the configuration is loaded
       (see "Resets")
   * - 0x40 to 0x7f
     - rank table of A
     - 
     - 
     - rank r at 0x40 + 8r, fields below
   * - 0x80 to 0xbf
     - rank table of B
     - 
     - 
     - rank r at 0x80 + 8r, fields below

Each rank's eight addresses hold:

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 12 48

   * - Offset
     - Name
     - Bits
     - Reset
     - Use
   * - 0
     - HOST_RL
     - 6
     - 15
     - read command to read data on the host bus
   * - 1
     - HOST_WL
     - 6
     - 14
     - write command to write data on the host bus
   * - 2
     - MDQ_RL
     - 6
     - 13
     - read command to read data on the MDQ bus
   * - 3
     - MDQ_WL
     - 6
     - 12
     - write command to write data on the MDQ bus
   * - 4
     - BUF_DELAY
     - 3
     - 1
     - extra host-bus gap when the bus changes to this rank or direction
   * - 5
     - RD_PREPOST
     - 4
     - 0x5
     - bits 1:0 read preamble, bits 3:2 read postamble
   * - 6
     - WR_PREPOST
     - 4
     - 0x5
     - bits 1:0 write preamble, bits 3:2 write postamble
   * - 7
     - (none)
     - 
     - 
     - status 0x02

Addresses not listed answer with status 0x02.

The block works correctly when T_RCD to T_RFCSB and T_CCD_L_WR are each 2 or
more, T_RAS >= T_RCD, T_RAS + T_RP, T_RTP + T_RP and T_WRP + T_RP are each 56
or less, T_CCD_L_WR is T_WTR_L or less, every latency is 4 or more, PULL_LEAD
is less than HOST_WL of every rank, HOST_WL minus PULL_LEAD is 16 or less for
every rank, RAA_IMT is 1 or more and RAA_MMT is RAA_IMT or more, and T_REFI is
more than T_RFC + 256. With REFRESH_SAME_BANK set, T_RFCSB is at
most T_REFI / 4 + 40. With RFM_ENABLE set, take P as T_REFI, or T_REFI / 4
with REFRESH_SAME_BANK set, and R as T_RFC, or T_RFCSB with
REFRESH_SAME_BANK set, the quotients rounded down. T_RFM is then at most
P / 2 + 40, and T_RFM + R is at most P + 40. Other settings are not
supported.

The refresh limits keep the refresh interval of "Bank table and refresh"
when an RFMab meets a refresh. An owed RFMab goes ahead of a due refresh and
holds the rank for T_RFM, so a rank takes an RFMab ahead of its refresh only
until its stop point, P + 96 - T_RFM cycles after its last refresh. An RFMab
still owed then makes the refresh due at once and follows it. A refresh
also does not wait for the bank table to sweep the decrement of an earlier
RFMab or to write back the rank's updates. ACTs are not stopped at the stop
point. An RFMab that a refresh went ahead of goes next, before the rank's
next refresh, even when it comes past the next stop point. It needs R after
the refresh for its PREab and then T_RP, so the next refresh comes at most
R + T_RP + T_RFM and a few cycles of offers after the last one, which the
range keeps within the interval bound. At the edge of the range a rank can
thus take a refresh, an RFMab and an ACT in each interval. The ACT's column command can still go ahead of
the PREab, as "Order between requests" describes. The block counts these
points in steps of eight cycles, so each comes up to 16 cycles before the
figure or up to 8 after it. For example, with REFRESH_SAME_BANK set and T_REFI at 520, T_RFM
may be 105 with T_RFCSB at 65, or 66 with T_RFCSB at its reset value. T_RFM
at 236 is outside the range, and no schedule could keep the interval there,
because T_RFCSB + T_RFM is 340 cycles against an interval of 258.

Resets
------

Each reset is asserted asynchronously at its pin and acts synchronously in
its own domain. Edge 1 is the first rising edge of the domain's clock after
the pin falls or rises.

A register access is under way from the ``ring_clk`` edge that takes the
last byte of its request frame until its response has left. A reset meets
the access when its pin falls after that edge and before the response has
left. A pin that falls before that edge, even by less than a cycle, does not
meet the access, and what happens to such a frame is described below for
each reset.

Core reset (``rst_n``) alone:

* The reset takes hold in two steps. From edge 3 after ``rst_n`` falls,
  ``req_X_ready`` is low, so no request is accepted at edge 4 or later while
  the reset is held. From edge 4 the logic behind the ports is in reset:
  every valid output is low, every tag is zero, every DFI address is 0 and
  every chip select is high. A request accepted at edge 3 or earlier is
  taken into the block before the reset reaches the logic, and is dropped at
  edge 4 with the other pending requests. The same holds for a reset of a
  single cycle. ``req_X_ready`` stays low after the reset ends until
  initialization is complete, as described below.
* Every pending request is dropped, with no command, return or pull. Returns
  and pulls of commands already issued are dropped too. Registers return to
  their reset values and a running training sequence ends.
* The ring side stays up and answers every request for this block with
  status 0x01 while the core is in reset. The ring node learns of the reset
  through a synchronized level that stays low until 32 cycles after the core
  reset ends and, beyond that, until the core has seen the ring's request low.
  The 32 cycles are four ``ring_clk`` cycles, so the ring node samples the
  level low after a core reset of any length, and a request that it raised
  before it saw the reset is refused. An access that meets even a short core
  reset is thus either made once before it or refused, never made after it.
  A frame whose last byte is taken after ``rst_n`` falls is refused, or made
  once after the reset ends when the core is ready again within 16
  ``ring_clk`` cycles. This holds for a low pulse on ``rst_n`` of any length,
  which either resets the core fully or has no effect, and the access always
  ends with its response.
* After ``rst_n`` rises, ``req_X_ready`` stays low and no command is issued
  until CONFIG_VALID is set over the ring, so that the host can load the
  configuration first. The block then clears its bank table and issues PREab
  to rank 0, 1 and so on up to rank 7, one per cycle. The first PREab comes
  at least 576 cycles after ``rst_n`` rises, which lets any DRAM operation
  cut by the reset end, and at least 64 cycles after the ``ring_clk`` edge
  that takes the last byte of the write that sets CONFIG_VALID. It comes at
  most 32 cycles after the later of these two points. For example, with
  CONFIG_VALID written right after the reset, the first PREab is 582 cycles
  after the rise, and with it written 3,000 cycles after the rise, about 90
  cycles after that write's last byte.
* The block sets STATUS.INIT_DONE_X and raises ``req_X_ready`` after the
  cycle of the last PREab, within 16 cycles of it. The block forgets the
  DRAM's bank state across a core reset, and the PREab sequence puts every
  bank into a known closed state. The first accepted request is handled like
  any other.
* CONFIG_VALID keeps its value until the next core reset. Once the block is
  initialized, writing it again or clearing it has no effect.
* Every RAA count restarts at RAA_MMT, since the DRAM keeps its own counts.
  With RFM_ENABLE set, every rank gets an RFMab after its PREab and before
  any ACT, and then further RFMabs, each within T_RFM + 128 cycles of the one
  before, until every count of the rank is below RAA_IMT. That makes at least
  max(1, RAA_MMT / RAA_IMT) RFMabs per rank, the quotient rounded down. At the
  reset values there are three, and a rank takes its first ACT no earlier
  than 721 cycles (T_RP + 3 x T_RFM) after its PREab. These RFMabs also put
  back the rank's first refresh (see "Bank table and refresh").

Ring reset (``ring_rst_n``) alone:

* From edge 3 after ``ring_rst_n`` falls, ``ring_out_valid`` is low and
  ``ring_out_data`` is 0, and bytes on ``ring_in`` are ignored, until edge 2
  after it rises. A frame cut by the reset is lost, and so is its response.
* A register access that the ring reset meets is either made once or not at
  all. A frame whose last byte is taken after ``ring_rst_n`` falls is never
  made. The core never repeats an access and never starts one that the ring
  did not ask for after the ring reset ends.
* The core keeps its configuration and carries on with its traffic. After the
  ring reset ends, the first frame starts a new access normally.

At power-up both resets must be held for at least four cycles of their
clocks. The bank RAMs start with random contents, which initialization
overwrites.

Scan
----

With ``scan_en`` high, both clocks at 100 MHz, every flip-flop of the block
shifts in one of eight chains from ``scan_in[i]`` to ``scan_out[i]``. In
functional operation ``scan_en`` is low and ``scan_out`` has no defined
value. The chain order is written by the layout flow.
