r22: routed repair with estimated nets, then with a tighter slew limit
======================================================================

Run r22 continued r21's build (the RTL of commit 6017f96, synthesis to
detailed routing as in r21) from the routed repair on, twice, with the flow
of commit b9b71cf and then of commit 3f2e6bc. Neither attempt met setup
on the final database, and the second revision and the sign-off were not
run.

Reading r21's final database
----------------------------

r21's four failing endpoints (-33.7 ps, extracted, SS) all lay behind one
structure on the grant into ``u_subch_a.issue_column``::

    u_subch_a._77429_/Y (NAND5xp2_ASAP7_75t_SL)  7.6 fF  256.0 ps slew  115.5 ps
    u_subch_a._77430_/Y (NOR5xp2_ASAP7_75t_SL)   1.9 fF  165.5 ps slew   98.0 ps

and the launching register sat 40 ps later on the tree than the capturing
one. The routed repair's log gave two more facts. Its rebuffering move
failed on every try (77 RSZ-0075 warnings, and no buffer came from it),
since with parasitics read from SPEF the resizer has no estimate for a net
that it changes. And its repair stopped at -12.2 ps, which the reroute made
-84.9 ps.

Attempt 1: estimated nets and a 40 ps margin
--------------------------------------------

Two repairs of r21's routed database ran side by side outside make, seven
threads each, both aiming 40 ps above zero (``-setup_margin 40``):

.. list-table::
   :header-rows: 1

   * - Repair
     - Setup after repair (ps)
     - Changes
     - RSZ-0075
     - Time (s)
   * - SPEF only (nets that the repair changes have no parasitics)
     - +3.4 (7 endpoints below the margin)
     - 1,328 resized (462 up, 865 VT), 9 load-splitting buffers, 7 clones
     - 428
     - 2,223
   * - changed nets take the incremental global route's estimate
       (``est::set_parasitics_src detailed_routing`` after the design repair)
     - +24.4 (5 endpoints below the margin)
     - 868 resized (274 up, 594 VT), 42 buffers, 1 clone
     - 0
     - 1,719

The second became the routed repair of commit b9b71cf (its output was put in
the build with the stage's hash updated, so make did not run it again), and
the reroute, now allowed 30 iterations, and the later stages ran through
make on fourteen threads::

    reroute: 85595, 28303, 27450, 3086, 1026, 439, 173, 136, 86, 41, 27,
             20, 13, 10, 10, 10, 0    (5,283 s, 45.5 GB peak)
    rerouted, before threshold swaps, ss: setup WNS -106.2 ps, TNS -1.6 ns, worst hold 18.4 ps
    after threshold swaps, ss: setup WNS -49.0 ps, TNS -0.1 ns, worst hold 18.4 ps
    after threshold swaps, ff: setup WNS 447.9 ps, TNS 0.0 ns, worst hold 2.8 ps
    threshold swaps: 150 (to SL 150)

The reroute left no violation, at its sixteenth iteration. Setup fell by
130 ps from the repair's estimate, against r21's 73 ps, so the global
route's estimate on the changed nets was the more optimistic one. Six
endpoints failed on the final database, all in sub-channel A's issue
registers (``issue_column`` -49.0 ps, ``issue_write`` -35.8, ``issue_fields[28]``
-32.1, ``[25]`` -16.4, ``[1]`` -3.9, ``[24]`` -1.5), and the worst path ran
through the same two gates as r21's::

    u_subch_a._77429_/Y (NAND5xp2_ASAP7_75t_SL)  7.6 fF  258.4 ps slew  114.3 ps
    u_subch_a._77430_/Y (NOR5xp2_ASAP7_75t_SL)   1.9 fF  163.9 ps slew  100.6 ps

The final stage, GDS and hand-off
views were built; the second revision's first stage was started and stopped,
since the base could not be signed off.

.. image:: r22-final.png

Attempt 2: a 160 ps slew limit in the routed repair
---------------------------------------------------

NAND5 and NOR5 come in no drive above xp2, so only a buffer shortens that
stage, and r20's worst path had run through a NOR5xp2 at 265 ps too. Commit
3f2e6bc runs the design repair of the routed stage a second time with the
slew limit brought from the kit's 320 ps to 160 ps (``set_max_transition``
in that stage only), and returns to SPEF-only parasitics with the 40 ps
margin::

    second design repair: 7038 slew violations, 6685 buffers in 5819 nets, 4660 resized, area +4.2%
    setup after it: -231.8 ps (420 endpoints below the margin)
    after setup repair: -13.4 ps (10 endpoints below the margin), 1645 resized, 9 buffers, 10 clones

The hold repairs and detailed placement followed, and then the stage's
incremental global route of the changed nets ran on one thread in its
maze-routing passes for at least
31 minutes (seen in a stack trace at 01:53 and still there at 02:10). The
stage was stopped at 02:25, about 87 minutes after it began, since the
reroute after it (88 minutes in attempt 1) could no longer finish in the
time left for the run; it wrote no checkpoint. So attempt 2 has no routed figure, and its -13.4 ps is an
estimate in which each new buffer's output net has no wire at all and the
net ahead of it keeps the whole of the old wire.

What is left
------------

Neither attempt met setup on the final database, so neither revision of the
current RTL is signed off. The reroute now finishes clean (attempt 1: no
violation at its sixteenth iteration, 5,283 s).

The next layout needs the routed repair of commit 3f2e6bc to run to its end
and be rerouted; its incremental global route after 6,685 buffers is the
open cost, and a limit that buffers fewer nets (only those on paths within
the margin) would cut it. The NAND5xp2 and NOR5xp2 stage on the grant path
can also be buffered earlier, at the global-route repair, where the reroute
does not follow. Then the second revision and both sign-offs, record runs
first.

Not run on this RTL in r22: the second revision past its first stage, the
own checks on a routed database, and the sign-off of either revision.
`make tbcheck` ran to its end on commit 4aa60d4's bench: the good trace
passes and each of the 25 spoiled traces fails with its expected error.
