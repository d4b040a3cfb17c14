===========================
SERPA-SCH integration notes
===========================

SERPA-SCH is delivered as a hard block, ``serpa_sch``, one instance for each
DDR5-6400 channel and twelve on the die. The die is 251.856 by 139.860 um and
the core 244.080 by 135.540 um, which the LEF gives as the outline. Signals, clocks included, use M1 to
M7, and the supply straps on M8 and M9 are the block's supply pins. Requests,
read returns and write pulls are on the north edge, both DFI command buses on the
south edge, and the register ring and scan ports on the west edge. The east edge
is empty in the base revision and takes sub-channel B's DFI bus in the second
revision.

What each port means, the registers and the DFI encoding are specified in
SERPA-SCH interface. The design behind the numbers below is in SERPA-SCH plan.


Pins
====

Sub-channel A's north and south pins lie in the west half of their edge and B's
in the east half. X stands for ``a`` or ``b``. North and south pins are on M5,
west and east pins on M4. The LEF gives every pin's position.

.. list-table::
   :header-rows: 1
   :widths: 12 62 10 16

   * - Edge
     - Pins
     - Count
     - Order
   * - North
     - ``clk``, ``rst_n``
     - 2
     - at the centre
   * - North
     - ``req_X_valid``, ``req_X_data[55:0]``, ``req_X_ready``,
       ``rret_X_valid``, ``rret_X_tag[15:0]``, ``wpull_X_valid``,
       ``wpull_X_tag[15:0]``
     - 2 x 92
     - read return, write pull, request, from the centre outward
   * - South
     - ``dfi_X_address_p0[13:0]`` to ``dfi_X_address_p3[13:0]``,
       ``dfi_X_cs_p0[7:0]`` to ``dfi_X_cs_p3[7:0]``
     - 2 x 88
     - PHY lane order, west to east
   * - West
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[7:0]``,
       ``ring_out_valid``, ``ring_out_data[7:0]``
     - 20
     -
   * - West
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 17
     -
   * - East
     - none in the base revision (see `Second revision`_)
     - 0
     -

That is 399 signal pins in the base revision.

DFI lane order
--------------

Each DFI bus is laid out in the PHY's lane order. One PHY lane serializes the
four phases of one bit, so the four phases of a lane sit side by side, p0 to p3.
The lanes run CA0 to CA13 and then CS0 to CS7, from west to east, which gives 88
pins per sub-channel. Bit k of ``dfi_X_address_pN`` is CAk and bit k of
``dfi_X_cs_pN`` is CSk. Positions count from the west end of the sub-channel's
span.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Positions
     - Lane
     - Pins, west to east
   * - 1 to 4
     - CA0
     - ``dfi_X_address_p0[0]``, ``dfi_X_address_p1[0]``,
       ``dfi_X_address_p2[0]``, ``dfi_X_address_p3[0]``
   * - 5 to 8
     - CA1
     - ``dfi_X_address_p0[1]`` to ``dfi_X_address_p3[1]``
   * - 4k + 1 to 4k + 4
     - CAk
     - ``dfi_X_address_p0[k]`` to ``dfi_X_address_p3[k]``
   * - 53 to 56
     - CA13
     - ``dfi_X_address_p0[13]`` to ``dfi_X_address_p3[13]``
   * - 57 to 60
     - CS0
     - ``dfi_X_cs_p0[0]`` to ``dfi_X_cs_p3[0]``
   * - 57 + 4k to 60 + 4k
     - CSk
     - ``dfi_X_cs_p0[k]`` to ``dfi_X_cs_p3[k]``
   * - 85 to 88
     - CS7
     - ``dfi_X_cs_p0[7]`` to ``dfi_X_cs_p3[7]``


Budgets
=======

Every functional port is registered at the block edge, so the budgets below are
the outside share of one clock period. They count from the mean clock arrival at
the block's port registers. Every input is taken as driven by a
``BUFx2_ASAP7_75t_R``, and every output as loaded with 10 fF. The minimum
budgets (hold) are 0 ps on every port.

.. list-table::
   :header-rows: 1
   :widths: 20 36 12 16 16

   * - Interface
     - Ports
     - Clock
     - Base, max
     - Second revision, max
   * - Requests in
     - ``req_X_valid``, ``req_X_data``
     - ``clk``
     - input 560 ps
     - input 625 ps
   * - Request ready
     - ``req_X_ready``
     - ``clk``
     - output 560 ps
     - output 560 ps
   * - Read return
     - ``rret_X_valid``, ``rret_X_tag``
     - ``clk``
     - output 560 ps
     - output 560 ps
   * - Write pull
     - ``wpull_X_valid``, ``wpull_X_tag``
     - ``clk``
     - output 560 ps
     - output 560 ps
   * - DFI commands
     - ``dfi_X_address_pN``, ``dfi_X_cs_pN``
     - ``clk``
     - output 500 ps
     - output 625 ps
   * - Register ring
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``
     - ``ring_clk``
     - input and output 4 ns
     - input and output 4 ns

The scan ports are timed in shift mode only, by the shift-mode constraints that
are delivered with the block.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Clock
     - Functional
     - Shift
     - Notes
   * - ``clk``
     - 800 MHz
     - 100 MHz
     - Core clock, pin at the north centre
   * - ``ring_clk``
     - 100 MHz
     - 100 MHz
     - Register ring, asynchronous to ``clk``, pin on the west edge

Both clocks have 38 ps of setup and 8 ps of hold uncertainty. The block's tree
has at most 350 ps of insertion delay and 80 ps of skew, about 300 ps of
insertion is planned, and the Liberty views give the built value. The top
level's tree must allow for the latency that the views give.

The two clocks are unrelated in functional mode. In shift mode they must come
from one 100 MHz test clock, in phase, because a chain passes from ``ring_clk``
flops to ``clk`` flops through a lockup latch, which covers only the skew
between the two trees.


Resets
======

Both resets are active low. Each is asserted asynchronously and synchronized
inside the block, in its own clock domain, before it is used. Edges below are
rising edges of the pin's own clock, counted from the first one after the pin
changes.

.. list-table::
   :header-rows: 1
   :widths: 14 12 26 30 18

   * - Pin
     - Clock
     - Outputs in their reset state
     - Ports work again
     - Minimum low time
   * - ``rst_n``
     - ``clk``
     - ``req_X_ready`` from edge 3, the other outputs from edge 4 after the
       pin falls
     - when ``req_X_ready`` rises, after CONFIG_VALID is set over the ring and
       at least 582 cycles after the pin rises (see SERPA-SCH interface, Resets)
     - 4 cycles, clock running
   * - ``ring_rst_n``
     - ``ring_clk``
     - from edge 3 after the pin falls
     - from edge 2 after the pin rises
     - 4 cycles, clock running

Either reset may be asserted alone, and the other domain keeps working. After a
core reset the block initializes its bank state and precharges every rank
before it raises ``req_X_ready`` (SERPA-SCH plan, section Clocks and resets).
What the ports show during and after each reset is specified in SERPA-SCH
interface, section Resets.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Mode
     - ``scan_en``
     - Clocks
   * - Functional
     - 0
     - ``clk`` at 800 MHz, ``ring_clk`` at 100 MHz
   * - Shift
     - 1
     - both at 100 MHz

There are 8 chains, from ``scan_in[k]`` to ``scan_out[k]``, of about equal
length, some 2,300 flops each by the plan's estimate. The netlist gives the exact
chains. A chain passes from ``ring_clk`` flops to ``clk`` flops through a lockup
latch. Note that ASAP7's scan flops have only an inverted output, so the data is
inverted at every flop of a chain. Every clock gate takes ``scan_en`` as its
test enable and passes the clock while it is high. In functional mode the top
level must hold ``scan_en`` low.


Supply
======

The block has one supply, ``VDD``, and one ground, ``VSS``. Their pins are the
block's M8 and M9 straps, 1.6 um wide. The M9 straps run north to south on the
tracks of the die's M9 grid, at its pitch, so the top level's M9 straps continue
across the block and feed it there. The M8 straps run east to west and tie the
M9 straps together inside the block. The LEF gives their positions.

The static drop limit is 3% of the supply on each rail. The block's drop, from
its M9 pins down, and the top level's drop, from the bumps to those pins, add.
The block keeps 1% (7 mV at 0.7 V) and leaves 2% (14 mV) to the top level, which
must deliver the supply to every M9 strap of the block within that share. The
block's own analysis feeds it over all its M9 pins at the workload's power,
about 54 mW in the plan's estimate, which includes the 1.2 mW charged to each of
its 14 SRAMs.


Second revision
===============

The second revision follows the top level's revised PHY placement. It changes
only what the table shows. Everything else, the outline, the other pins and the
supply pins included, stays as in the base revision.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base revision
     - Second revision
   * - B's DFI bus (88 pins)
     - south edge, east half, lane order west to east
     - lower third of the east edge (y from 0 to 37 um), on M4, the same lane
       order from south to north
   * - DFI output budget, both sub-channels
     - 500 ps
     - 625 ps
   * - Request input budget, both sub-channels
     - 560 ps
     - 625 ps
   * - Clock tree
     -
     - frozen, with the same insertion delay and skew

In the second revision, position 1 of B's lane order (``dfi_b_address_p0[0]``)
is the southernmost pin of the east edge. The change is made by an ECO script on
the base revision's signed-off routed database and is proved equivalent to the
base netlist.


Hand-off views
==============

The views below are what the chip team receives for each revision. ``make
handoff`` writes the base revision's into build/serpa_sch/handoff/, and ``make
eco-handoff`` the second revision's into build/eco/handoff/, from the final
database of each. They are built, never committed. Run r18, the release run,
last built both sets, each from the final database that its sign-off run
passed. They equal the views of run r17 byte for byte, apart from the dates
in the GDS and SPEF headers. The GDS and netlist of each set are byte copies
of the files that sign-off judged. The LEF and Liberty views were read back
once, on r17's views, as the last section below describes. No check in the
build reads them.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - Notes
   * - GDS
     - ``serpa_sch.gds``
     - Full layout. The PDK has no layout for the SRAM macros, so they
       appear as empty cells of their own names
   * - LEF
     - ``serpa_sch.lef``
     - Abstract with pins, supply straps and obstructions
   * - Liberty
     - ``serpa_sch_ss.lib``, ``serpa_sch_tt.lib``, ``serpa_sch_ff.lib``
     - One timing view per corner, in the functional mode
   * - Netlist
     - ``serpa_sch.v``
     - Final netlist, with scan chains and clock tree
   * - SPEF
     - ``serpa_sch.spef``
     - ASAP7 has one set of extraction rules, so one file serves every corner
   * - SDC
     - ``serpa_sch_func.sdc``, ``serpa_sch_shift.sdc``
     - Constraints of the functional and shift modes; the second revision's
       functional file carries its 625 ps budgets
   * - ECO scripts
     - ``serpa_sch_eco.tcl``, ``serpa_sch_eco_route.tcl`` and
       ``serpa_sch_eco_common.tcl``, in the second revision's folder
     - The scripts that turn the base revision into the second: the first
       moves the pins and drivers and routes them globally, the second routes
       every net in detail, and both read the third. The threshold swaps and
       the final database that follow are made by the base flow's own last
       two stages, run on the second revision's build with its constraints

The block is one hardened level, laid out flat, so its timing views cover
every path inside it. Each Liberty view is written in a session that loads
only its own corner, and from constraints without driving cells. With several
corners loaded, the fast view would carry the slow clock-to-output and hide
hold misses at the top level, and a driving cell would add its delay into
every arc. The top level adds its own drivers. The SRAM macros have typical
views only, so every arc through an SRAM in the three views is an estimate.
The views leave out the shift mode, whose constraints are handed over as SDC.

Reading the views back
----------------------

The LEF abstract was read with the PDK's technology LEF. Its outline
(251.856 by 139.86 um) and its 399 signal pin shapes, by name, layer and
place, equal the final database of each revision.

The Liberty views were checked against flat timing of the same database. A
top-level netlist that holds one ``serpa_sch`` instance was timed in OpenSTA
against each view, and the final database with its SPEF was timed flat in
OpenROAD with the block's 5% OCV. Both used the same port constraints: the
specification's budgets on an ideal clock edge at the ``clk`` and
``ring_clk`` pins, propagated clocks, 10 fF loads and no driving cells. Every
port of the netlist linked to the view. The table gives how far the views'
worst slack lies from the flat figure, for the base revision (the second
revision's views differ from it by at most 3 ps).

.. list-table:: Liberty view minus flat timing, worst slack of each group (ps)
   :header-rows: 1

   * - Ports
     - Check
     - SS
     - TT
     - FF
   * - DFI, ``req_X_ready``, read return and write pull
     - setup
     - -27 to -32
     - -16 to -19
     - -10 to -12
   * - DFI, ``req_X_ready``, read return and write pull
     - hold
     - +73 to +74
     - +52 to +53
     - +40
   * - ``ring_out_*``
     - setup, hold
     - -39, +59
     - -25, +43
     - -17, +33
   * - Requests
     - setup, hold
     - +20, +18
     - +15, +13
     - +12, +11
   * - ``ring_in_*``
     - setup, hold
     - +9, +8
     - +7, +7
     - +6, +6

A positive figure means that the view is optimistic. Each view holds one
table for each arc, which serves both the early and the late analysis, and
it carries no OCV. Removing the derates from the session that writes the SS
view, or making both sides early, gave the same file. The clock-to-output
arcs lie above even the flat late arrival, so the views are pessimistic for
output setup and optimistic for output hold, by up to 74 ps at SS. The views therefore serve placement and budgeting
at the top level, but hold across the block's pins must be signed off flat,
with the handed-over netlist and SPEF, or with at least the margins above
added to the views' hold figures.
