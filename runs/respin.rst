Respin runs on R46
==================

Every run here starts from R46's ``6_final.odb`` and is built by ``make respin-one``,
``make respin-two`` or ``make respin-both`` at 8 threads. The change scripts and the routing session are
described in doc/respin.rst, sections Layout ECO, Routing on R46 and Repeaters and
antennas on R46, which also give the full sign-off tables.

V1a: nearest spare as repeater (57ff4b5)
----------------------------------------

Variant one routed clean and passed its ECO check, and its whole sign-off run failed
``electrical``::

    spare_9_9_10_xor2_1/X          slew 2.004 ns (limit 1.486)   cap 63.59 fF (limit 45.79)
    u_fft_butterfly/_06145_/Y      cap 28.66 fF (limit 26.56)

The script took the spare nearest the guard's driver that could pass a bit on, an XOR2
86 um away but on the far side from the o21a, so it drove 310 um of wire. Part 3's
lowest bit comes from an o21ai_0, and its buffer was 93 um away.

Fix: ``repeat_to`` plans each long net from the drivers' max_capacitance in the slow
Liberty and 0.22 fF/um of wire (the extraction of V1a's long nets gave 0.20 to 0.24),
with 80% of the limit per segment. A driver's own loads move behind the first repeater
when they are what keeps it over.

V1b: repeaters from drive limits (1f34eaa)
------------------------------------------

The plan keeps three repeaters, all on part 3 (``spare_9_8_20_buf_1`` and
``spare_9_8_6_buf_1`` on its lowest bit, ``spare_9_8_13_buf_2`` on its guard), and
drives every other o21a input straight. The first routing session left part 1's guard,
now 223 um straight from a nand2_1, over the antenna ratio::

    u_fft_butterfly/output_part\[1\].guard met3 575.45  Required ratio: 400.00 (Side area) (VIOLATED)

Jumpers with a 60% margin did not reach it (the global router put in none on variant
one). The second session, which also routed the neighbour that the router's report
named (``u_fft_butterfly/_00038_``), was clean. Sign-off then passed ``electrical``:

.. list-table::
   :header-rows: 1

   * - figure
     - V1a
     - V1b
   * - pins over the slew limit at ss
     - 5
     - 0
   * - pins over the capacitance limit at ss
     - 2
     - 0 (worst ``_07462_/Y`` 24.66 fF against 26.56)
   * - stage 7's worst setup slack at ss
     - 3.938 ns
     - 3.937 ns (base 3.955)
   * - checks passed in the whole run
     - 24
     - 25, and 26 in the ``--record`` run

V1c: the variant one of record (e7a5a45)
----------------------------------------

With the fixes that variant two needed (below), variant one was built once more. Its
plan is V1b's, and its routing sessions differ in the global route's capacity and in
stopping at the 24th iteration. The second session was clean again, and the whole
sign-off run with ``--record`` ends::

    SIGNOFF OPEN ouray_mer_respin (not signed off): 26 passed; open: mutants, frozen, goals

with setup +0.356 ns, hold +0.047 ns, stage 7 at 3.939 ns, IR drop 0.81%, and ``frozen``
li1 counting 23 new li1-to-met1 vias.

V2: the overload net of variant two
-----------------------------------

Cut into pieces of up to 687 um, the overload net broke the antenna ratio on its
repeaters' inputs (met3 435 and 1,000, met4 4,729 against 2,778), and at up to 268 um
still on two (met3 514 onto a MUX2's A0, 631 onto a buf_1). Segments into a repeater
are now held to 55 um per fF of its input, and a MUX2 takes the net on A0 and A1,
which gives a chain of twelve repeaters.

The routing session then ran all 64 iterations at up to 6 minutes each around 32 to 38
violations, many between nets of ``u_power_acc``. Those nets, and the clock net
``clk_power_acc_east_north_tree1_4_out``, had lost their wires in the change session's
incremental global route. That route is gone, and the script now stops if a routed net
loses its wire. With the wires kept, the session's own global route overflows in one
gcell on the tie net ``spare_11_7_low``::

    violation type: Vertical congestion
        srcs: net:spare_11_7_low
        comment: capacity:0 usage:1 overflow:1
        bbox = (1738.8000, 1152.3000) - (1745.7000, 1159.2000) on Layer -

Giving the global route every layer's whole capacity and taking up the 87 held signal
nets over that gcell and its neighbours did not give it a track, nor did a probe that
also took up the two clock nets there, and the detailed router refuses overflowing
guides (``DRT-0352``). The gcell holds a met4 VGND strap and its via stack. Variant two is not built, and variant
both, which starts from it, was not run.

V2b: room for the via (3d03981)
-------------------------------

The tie net test now looks for a place for the new net's via inside the lost pin's
li1, clear of the met1 that the tie net keeps, and an XOR2 repeater takes B where A
has none. Tie nets routed again whole went from 13 to 4, and the routing session's
global route passed. The four sessions then left 32 violations::

    violation type: Metal Spacing
        srcs: net:spare_7_7_low
        bbox = (1137.0500, 1154.3550) - (1137.0800, 1154.5850) on Layer met1

A net of the base that joined the routed nets after a session (``spare_7_7_low`` here)
kept its old wire in the next session, and the router built a new one beside it.
Sessions 2 to 4 started from 3,377 to 3,543 violations for that reason. Two of the four
sessions also went on the reset net's branch (driver, then nearest load).

Fix: the routing session takes up the old wire of every net that joins the routed
nets, and the change session may run six sessions.

V2c: old wires taken up (b5e0c67)
---------------------------------

The third session routed clean (255, 111, 125, 31, 15, 15, 0 violations by
iteration), the first clean detailed route of variant two. Three antenna rounds left
two nets::

    Net: respin_overload_5   spare_6_7_4_mux2_1/A0   met3   Partial area ratio: 493.33   Required ratio: 400.00 (Side area) (VIOLATED)
    Net: net14390            u_res_out/_1882__split4/SCE   met2   Partial area ratio: 413.22   Required ratio: 400.00 (Side area) (VIOLATED)

``respin_overload_5`` ran 280 um (met2 121, met3 119, met4 32) around held wires
between cells 145 um apart. ``net14390`` (a buf_16 into 53 clock-gate SCE pins) is a
net of the base, taken up in the first session for a violation beside a changed net.
The ECO check refused the database on those two nets.

V2d to V2h: trials toward V2i (b49503c to 3e9b94b)
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - V2d
     - each antenna round's global route perturbed by a seed
     - the same two nets over the ratio after four rounds; withdrawn
   * - V2e
     - MUX2 repeaters take S, with S's load in the plan; nets of more than 16 pins
       never taken up
     - sixteen repeaters, one a buffer in the 11,7 cluster, whose tie net overflowed
       the global route again (``FLW-0991``); S's load left out of the plan from then on
   * - V2f
     - S's load out of the plan (twelve repeaters as in V2c)
     - the MUX2 clusters' tie nets, over 16 pins, stayed held beside the new vias, 9
       violations after three sessions; the pin limit withdrawn
   * - V2g
     - a base net over the antenna ratio after being taken up goes back to its own wire
     - ``net14390`` and ``u_res_out/net13764`` went back, then the fourth session's
       global route overflowed one gcell on ``bfly_x0_re[3]`` and ``spare_10_7_low``
   * - V2h
     - those two go back to their own wires too
     - 10 violations after five sessions, then ``FLW-0980`` on a branch net named in
       the router's report, a fault of the script fixed in a1480ae

V2i: variant two at a1480ae
---------------------------

All six routing sessions ran (26, 7, 4, overflow, 10 and 1 violations at the end of
each). The ECO check refuses the database::

    ECO check: 4 routing violations, 1 antenna nets, 0 unrouted nets, 131165 fillers, 0 cells without supply
    violation type: Metal Spacing
        srcs: net:respin_overload_9 net:spare_10_7_low
        bbox = (1609.2950, 1151.8800) - (1609.4700, 1151.9750) on Layer met1
    Net: respin_overload_6   spare_7_7_4_mux2_1/A0   met3   Partial area ratio: 457.06   Required ratio: 400.00 (Side area) (VIOLATED)

The spacing lies at ``spare_10_7_4_mux2_1``, whose tie net went back to its cut wire
after V2g's overflow and keeps met1 where the router puts the via of
``respin_overload_9``. ``respin_overload_6`` runs 167 um between its cells and breaks
met3's ratio with S joined. The segment limit of 55 um per fF assumes about 5.8 of
ratio per um per fF of the gate, and these detoured segments reach 11 or more.
Variant two has no GDS, and variant both was not built.

V1d: variant one at a1480ae
---------------------------

``make respin-one`` with the scripts of V2i: the same plan as V1c, two routing sessions,
ECO check clean. The whole sign-off run with ``--record`` ends::

    SIGNOFF OPEN ouray_mer_respin (not signed off): 26 passed; open: mutants, frozen, goals

with setup +0.356 ns (``m_res_tready`` into ``m_res_tdata[28]``, as in the base), hold
+0.046 ns at ff, stage 7 at 3.938 ns against the base's 3.955 ns, ``frozen`` li1
counting 23 new li1-to-met1 vias, and the layer comparison passing with mcon different
by 1.789 um2 (runs/layer_compare.rst).

V2j: segment limit of 28 um per fF (269be5f, not kept)
------------------------------------------------------

From V2i's figures, segments into repeaters were held to 28 um per fF of their data
inputs (400 over 11, with the margin that 55 had over 5.8), and a tie net was never
to go back to its cut wire. The plan of the overload net ran out before any routing::

    [WARNING FLW-0987] respin_overload_1: repeater spare_5_4_3_xor2_1 199 um away, 1.61 of its limits
    ...
    [ERROR FLW-0988] respin_overload_20: no chain of 20 repeaters reaches its load

Ten of its twenty hops went over the limits, by 1.06 to 1.61, since the spare clusters
stand about 150 um apart and an XOR2's input allows 123 um at that limit. Variant one's
plan changed as well (XOR2s in place of part 3's first buf_1 and its buf_2). The
change was not kept. A tighter segment limit needs spare repeaters closer together
than the base places them, which a metal-only change cannot add, so the antenna ratio
has to be met in the routing of the segments that the plan has now.

V2k: antenna rounds below met4 (6e1923d)
----------------------------------------

After V2j, the plan of V2i was kept, and two changes answered V2i's misses. An antenna
round routes the nets over the ratio again with met4's capacity taken away in the
global route, every other changed net held for the round (a layer range of met1 to
met3 stops on the SRAM pins, ``GRT-0029``), and a tie net no longer goes back to its
cut wire. One round on V2i's last routed session, with ``respin_overload_6`` named,
routed it with 0 violations and no net over the ratio. The whole run::

    sessions:  26, 7, 4, overflow, 10, 3 violations at the end of each route
    session 6: Antenna round 1: 2 nets over the ratio, then 9 violations
    ECO check: 9 routing violations, 0 antenna nets, 0 unrouted nets, 131165 fillers, 0 cells without supply
    violation type: Metal Spacing
        srcs: net:bfly_x0_re\[3\] net:spare_10_7_low
        bbox = (1590.8800, 1162.7000) - (1591.0200, 1162.8200) on Layer met1
    violation type: Short
        srcs: net:u_fft_agu/_0142_ net:u_fft_agu/_0201_
        bbox = (1559.1000, 1110.2000) - (1559.2400, 1110.3400) on Layer met1

The antenna misses are gone. The three places left are between nets of the base that
the sessions took up (``spare_10_7_low`` in the first, ``u_fft_agu/_0201_`` and
``bfly_x1_im[2]`` in the fifth) or gave back (``bfly_x0_re[3]``, after the overflow of
the fourth). Variant one built with the same scripts gives V1d's layer comparison to
the last um2, since it never enters an antenna round.

V2l: neighbours taken up only beside nets of the change (98ba062, not kept)
--------------------------------------------------------------------------

To stop the spread seen in V2k, a violation took its nets up only if one of them was
a net of the change or a branch. The sessions ended with 26, 7, 9 and 10 violations,
and from the third session on the violations lay between nets of the base taken up
in the first and their held neighbours, which were no longer taken up::

    srcs: net:spare_10_7_low net:u_power_acc/_02236_
    srcs: net:twiddle_rd_data\[18\] net:u_fft_butterfly/net13368
    srcs: net:net12443 net:u_fft_butterfly/tag_3\[0\]

The run was stopped in its fifth session and the change was not kept. In V2k the
same sessions had come down to 4 by taking those neighbours up.

V2m: repair with every net in place (64ec659)
---------------------------------------------

V2k's last violations came from the routing session's report, in which every other
net is held as a special copy of its wire. Two probes on R46's clean base with the
detailed router showed what those copies do::

    nothing held, tree root rules kept     9 violations (met1, met2 spacing at three CTS_NDR_* root nets)
    nothing held, tree root rules cleared  0
    clock nets held as special copies      2,848 (2,036 met1, 754 met3 spacing), mostly between other nets

So ``eco/repair_routes.tcl`` now ends the change session whenever the last routing
session leaves violations. It reads the whole database, takes the fillers out, clears
the root rules and runs the detailed router with no net held. The six sessions ran as
in V2k (26, 7, 4, an overflow, 10 and 9 violations), and the repair's first iteration
found none in the whole database::

    Violations left by the sessions 9, nets rerouted in the repair 26
    ECO check: 0 routing violations, 0 antenna nets, 0 unrouted nets, 131165 fillers, 0 cells without supply
    ECO cells: 0 added, 0 resized, 0 removed, 0 unchanged cells moved, 79772 in place

The 26 nets are those whose DEF entry differs after the router wrote them out (the
six root nets by their rule, the rest by the encoding of the same shapes). The router
moved no wire. The same commit files the router's patches under the database's net
names, which bus bits had missed.

The whole ``signoff run -D variant=two`` then failed on timing and drive::

    fail setup/func/ss_100C_1v60: -5.6314 ns, u_eq_slicer/overload_3$_DFF_PN0_/Q to spare_trailer_1_sdfrtp_1/D
    fail slew/func/ss_100C_1v60: 4 pins over; worst spare_5_7_3_xor2_1/X 2.11 ns (at most 1.486)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst spare_5_7_3_xor2_1/X 67.06 fF (at most 45.79)

overload_3 leaves the slicer at 5.37 ns and reaches the flag at 21.78 ns, through 12
spare repeaters of 0.89 to 1.90 ns each over the 1.9 mm to the trailer. The XOR2 at
5,7 drives the MUX2 at 6,7, whose A0, A1 and S add 6 fF, over a route that is longer
than the 145 um between the cells, so its segment reached 67 fF against the 80% of
45.8 fF that the plan allows.

V2n: a register halfway to the trailer (3668bf3 on branch respin8, not kept)
-----------------------------------------------------------------------------

To cut V2m's path, the patched RTL took a register between overload_3 and the flag.
With a reset, like the flag, the nearest free spare to the midpoint was
``spare_slicer_1_sdfrtp_1``, beside the slicer, since the only resettable spare flops
on the ``busy`` branch are the four of the slicer and trailer groups. The run was
stopped in its first session. Then the flag moved beside the slicer, and the flag and
the report's last beat crossed the die through registers without a reset
(``overload_to_trailer`` and ``trailer_sent``). The bench passed on that RTL (16 of
16 items on variant two), but the script found no such spare halfway::

    [ERROR FLW-0960] no free spare of type sdfxtp_*

The squares' 385 free spare flops hang on 259 clock gates of the logic around them
(the tree of probe CT9), none on the ``busy`` branch, and ``trailer_sent`` must see the
last beat's single cycle. So R46 has no spare register that can cut the path, which is a finding
for the base and not one for the script.

V1e: variant one at 64ec659
---------------------------

Variant one never leaves violations to the repair session, so only the patches filed
under the database's names changed for it. Its ECO check and its whole sign-off run
give V1d's figures (SIGNOFF OPEN, 27 passed, setup +0.356 ns, hold +0.046 ns, IR drop
0.81%), open on the mutants, the die-area goal and ``frozen`` li1 (23 vias, the
``tool:`` row).

VB1: variant both at 64ec659
----------------------------

Variant both is change one's script run on V2m's database. It routed clean in two
sessions, passed its ECO check, the layer comparison (mcon 7.213 um2) and ``make
handoff-check-respin`` (21 of 21), and its whole sign-off run ended like V2m's::

    SIGNOFF FAIL ouray_mer_respin (not signed off): 24 passed; failed: slack, electrical, record; open: mutants, frozen, goals
    fail setup/func/ss_100C_1v60: -5.6308 ns (at least 0), u_eq_slicer/overload_3$_DFF_PN0_/Q to spare_trailer_1_sdfrtp_1/D

Hold is +0.045 ns at ff, ``frozen`` li1 counts 69 vias, and stage 7 keeps 3.939 ns of
setup slack at ss. Its only misses of its own would be change one's, and there are
none.

V2o: variant two on R47, nine buf_8 repeaters (f17b423 with 0af6cbd's scripts)
-------------------------------------------------------------------------------

R47 is the base with a buf_8 in every spare cluster (runs/closure.rst, R47 and R47E),
and ``repeat_to`` takes such a buffer first. The overload net went from the slicer to
the trailer through nine of them, 136 to 296 um apart (doc/respin.rst, Strong
repeaters in the base). The first routing session crashed on a patch that the DEF
writes with the word TAPER, which 0af6cbd reads. Then four routing sessions left 8, 2,
3 and 0 violations, no repair session was needed, and the variant passed its ECO
check in 14 minutes at 8 threads::

    ECO check: 0 routing violations, 0 antenna nets, 0 unrouted nets, 130834 fillers, 0 cells without supply
    ECO cells: 0 added, 0 resized, 0 removed, 0 unchanged cells moved, 80013 in place

On sign-off's slow extraction, ``scripts/path_timing.tcl`` from overload_3's clock
pin to the flag's D gives +6.639 ns (-5.631 ns in V2m): overload_3's Q switches at
5.494 ns, the nine buf_8 take 0.26 to 0.34 ns each (0.56 ns for the first, behind the
flop's slow edge), and the flag's D settles at 9.614 ns.
``signoff run --only slack,electrical`` passed slack (42 of 42, worst setup
+0.221 ns, hold +0.050 ns) and failed electrical only on R47's own 19 slicer pins,
which the base's timing ECO of R47E removes.

V1f, V2p and VB2: the three variants on R47E (0af6cbd's scripts)
----------------------------------------------------------------

R47E is R47 with the timing ECO that splits loads off long nets (d2b475c); its cells
where the respin works are R47's. ``make respin-two``, ``respin-both`` and
``respin-one`` built the variants on it, 15, 8 and 8 minutes at 8 threads. Variant
two took the same nine buf_8 and routed in the same four sessions as V2o; variant both
routed change one in two more. Each passed its ECO check with no cell changed. The
whole sign-off runs::

    V2p  SIGNOFF OPEN ouray_mer_respin (not signed off): 27 passed; open: mutants, frozen, goals
    VB2  SIGNOFF OPEN ouray_mer_respin (not signed off): 26 passed; open: mutants, frozen, goals (with --record)
    V1f  SIGNOFF OPEN ouray_mer_respin (not signed off): 27 passed; open: mutants, frozen, goals

Setup is +0.219 ns (V2p) and +0.221 ns (VB2) at ss, on ``m_res_tready`` into the
trailer bit's MUX2, and the flag's set path has +6.628 ns on both
(``scripts/path_timing.tcl``). Hold is +0.050 ns at ff, and no pin is over its slew
or capacitance limit. ``frozen`` li1 counts 23, 34 and 57 new li1-to-met1 vias (the
``tool:`` row), and the layer comparison passes on all three pairs
(runs/layer_compare.rst).
