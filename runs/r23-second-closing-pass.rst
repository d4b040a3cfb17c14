r23: a second closing pass on the rerouted database
===================================================

Run r23 went on from r22's base build (the RTL of commit 6017f96, r21's
route, r22 attempt 1's routed repair, reroute and threshold swaps), whose
final database failed setup at SS by 49.0 ps on six endpoints. It added a
second setup repair on that rerouted and swapped database, a second reroute
and a second round of threshold swaps (commit 0726875), and met setup.

Why the reroute lost what the repair gained
-------------------------------------------

We timed r22's final database twice on the same netlist, once with the
extracted parasitics and once with the global route's estimate. The worst
path to ``u_subch_a.issue_column`` arrived 124.6 ps later with extraction,
and the gap grew steadily along its 24 stages (28.0 ps already at the
launching register's output, through the clock tree), so no single net was
to blame. Net by net, over all 125,548 nets:

.. list-table:: Extracted against estimated, median ratio per net
   :header-rows: 1

   * - Estimated capacitance
     - Nets
     - Capacitance
     - Resistance
   * - under 2 fF
     - 101,129
     - 0.68
     - 0.67
   * - 2 to 5 fF
     - 12,643
     - 1.10
     - 0.95
   * - 5 to 10 fF
     - 7,005
     - 1.16
     - 1.00
   * - 10 to 20 fF
     - 4,098
     - 1.15
     - 1.02
   * - 20 fF and more
     - 673
     - 1.14
     - 1.02

The worst path's own nets came out 30 to 50% above the estimate in
capacitance (the NAND5xp2's output 7.18 fF against 4.85 fF). The first
routed repair gave every net that it changed this estimate, so its +24.4 ps
was optimistic by about that much. A reroute, on the other hand, gives back
the nets that nobody changed: r22's rerouted parasitics against r21's routed
ones have a median ratio of 1.000 in capacitance and resistance in every size
class above.

The second pass
---------------

So the second pass repairs r22's final database with the extracted
parasitics alone, where a resized cell keeps its nets' wires, and aims 30 ps
above zero. Two variants ran side by side outside make on seven threads:

.. list-table::
   :header-rows: 1

   * - Repair of r22's final database, 30 ps margin
     - Setup after repair (ps)
     - Changes
   * - changed nets take a placement estimate, layers' capacitance x1.4 and
       resistance x1.2
     - +1.4
     - 712 resized (177 up, 535 VT), 40 buffers; 858 cells, 2,405 nets
   * - extracted parasitics alone
     - +22.5
     - 279 resized (96 up, 183 VT), 14 design-repair and 14 hold buffers,
       1 load split, 1 clone; 366 cells, 1,125 nets (789 s)

The global route's estimate could not be used on this database: the guides
that the reroute left miss a pin on 111 nets (EST-0026), the design repair
stopped there on RSZ-0074, and the first such variant crashed (signal 11).
The second variant became the pass, through the routed repair's script with
``CLOSE_BUILD`` set; its output was put into build/serpa_sch/close with the
stage's hash updated, so make did not run it again. The reroute and the
threshold swaps then ran through make on fourteen threads::

    reroute: 1268 nets changed by the repair, wires cleared on 124310 more
    violations: 88462, 28112, 27336, 3099, 1075, 620, 284, 126, 106, 95, 84,
                47, 23, 15, 15, 15, 0    (4,828 s, 45.2 GB peak)
    rerouted, before threshold swaps, ss: setup WNS -6.7 ps, TNS -0.0 ns, worst hold 11.7 ps
    after threshold swaps, ss: setup WNS 5.4 ps, TNS 0.0 ns, worst hold 11.7 ps
    after threshold swaps, ff: setup WNS 449.0 ps, TNS 0.0 ns, worst hold 3.5 ps
    shift mode, after threshold swaps, ss: setup WNS 1026.1 ps, TNS 0.0 ns, worst hold 11.7 ps
    threshold swaps: 34 (to SL 34)

The reroute cost 29.2 ps against the repair's figure, where r22's cost 130 ps
and r21's 73 ps.

.. list-table:: Setup at SS, worst slack (ps)
   :header-rows: 1

   * - Stage
     - r22
     - r23
   * - routed repair (estimate)
     - +24.4
     - +22.5 (second pass)
   * - after the reroute
     - -106.2
     - -6.7
   * - after the threshold swaps
     - -49.0 (6 endpoints)
     - +5.4

Checks on the flow change
-------------------------

The routed repair's script went back to its form of commit b9b71cf and then
took the second pass as a branch. Run through make at eight threads in its
b9b71cf form, it wrote a database byte for byte equal to r22 attempt 1's, so
the reroute's hash did not change. The committed script's second pass, run
outside make on six threads into a scratch folder, wrote a database byte for
byte equal to the one that was put into the build, and its first pass, run
the same way on four threads, one byte for byte equal to r22 attempt 1's.

Final database
--------------

The final stage, GDS and hand-off views of the base then ran through make
(6_1_final 281 s, 6.3 GB peak)::

    detailed route: 0 violations
    after routing, ss: setup WNS 5.4 ps, TNS 0.0 ns, worst hold 11.7 ps
    after routing, ff: setup WNS 449.0 ps, TNS 0.0 ns, worst hold 3.5 ps
    after routing, scan_en free, ss: setup WNS 5.4 ps, TNS 0.0 ns, worst hold 11.7 ps

.. image:: r23-final.png

Second revision
---------------

The second revision's five stages, GDS and hand-off views then ran through
make on fourteen threads from the base's final database. Its ECO moved 35
drivers and rerouted 72 nets globally, and its full detailed route ended
clean at the thirteenth iteration (3,997 s, 46.2 GB peak)::

    eco_2_route violations: 88207, 28698, 27442, 3284, 1200, 582, 245, 167, 99, 41, 24, 12, 12, 0
    rerouted, before threshold swaps, ss: setup WNS -13.1 ps, TNS -0.0 ns, worst hold 13.0 ps
    after threshold swaps, ss: setup WNS -3.6 ps, TNS -0.0 ns, worst hold 13.0 ps
    after threshold swaps, ff: setup WNS 384.0 ps, TNS 0.0 ns, worst hold 4.4 ps
    threshold swaps: 90 (to SL 90)
    second revision, routed: dfi_b outputs setup 407.7 ps, hold 57.4 ps, slew 108.1 ps (53 of 88 without a timed path); request inputs setup 208.2 ps, hold 9.3 ps

One endpoint fails setup at SS, by 3.6 ps: ``u_subch_a.issue_column``,
through the same NAND5xp2 and NOR5xp2 as in r21 and r22, every cell of the
path already SLVT. The ECO touches nothing in sub-channel A, so the loss
comes from the full reroute alone (the base's path had 5.4 ps). The second
revision's flow has no closing pass of its own yet.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record THREADS=14`` then ran both
configurations side by side on seven threads each, from 08:40. Neither
passed. The base failed the electrical check alone (its slack check
passed, 36 of 36 items); the second revision failed the electrical and the
slack checks::

    base:   FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 18 pins over; worst u_subch_a.u_intake.g_entry[28].u_static_gate.u_icg/SE 0.3641 ns (at most 0.32)
            PASS  slack        36 of 36 items passed
    second: FAIL  electrical   7 of 13 items passed
            fail slew/shift/SS: 27 pins over; worst u_subch_a.u_intake.g_entry[24].u_static_gate.u_icg/SE 0.369 ns (at most 0.32)
            FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.003559 ns, u_subch_a.issue_fields[26]$_DFF_P_/QN to u_subch_a.issue_column$_DFF_P_/D

Of the base's 18 pins at SS, 13 are test-enable pins of the clock gates of
intake entries 3, 24, 28 and 29 of sub-channel A, all on one net of 32
sinks driven by a BUFx24 (``load_slew30421``), and the others are data pins
behind two BUFx2 drivers (``place30024``, ``place29941``) and one register
output in sub-channel B. All three drivers were already in r22's final
database, which was never signed off, so we can't yet say whether the
second pass made these slews worse or left them. The flow's stages after
the route report setup and hold only, so nothing in the flow saw them.

The closing lines of the two runs::

    SIGNOFF FAIL serpa_sch (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL serpa_sch-eco (not signed off): 27 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

Both runs wrote their figures to runs/signoff.csv, and those figures were
not committed, because neither revision was signed off. The file still
holds r17's. The own checks that follow each run had not finished when
they were stopped.
