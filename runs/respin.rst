Respin runs
===========

Every run here builds respin variants on a base's ``6_final.odb`` with ``make
respin-one``, ``make respin-two`` or ``make respin-both``, at 8 threads where the
record gives no other figure. The change scripts, the repeater plan and the routing
of the changed nets are described in Ouray-MER respin, section Layout ECO, and the
bases in runs/closure.rst.

R42E: first build of variant one
--------------------------------

The first script drove each o21a straight from the part's own small gates. Its edits,
written to a scratch database before routing, passed sign-off's ``equiv`` against the
netlist synthesized from each variant's patched RTL, and ``make respin-bench`` passed
16 of 16 items on the patched copy. The detailed routing of each build left no
violation. Variant one had no antenna violation, and change two had four on its
changed nets, which a jumper put in after detailed routing did not change.

Sign-off on variant one ran with ``--only`` equivalence, structure, crossings,
frozen, size, the layout checks (placement, grid, routing, antenna) and the timing
checks, at two threads in 34 minutes. Equivalence, structure, crossings, size,
placement, grid, routing, antennas, parasitics, corners, constraints and the SDC
passed, and the goals of no added, removed, moved or resized cell held. ``frozen``
failed on li1 alone (18 nets with a new mcon). ``slack``, ``clocks`` and
``electrical`` failed with the base's own misses (setup -0.055 ns on the same four
slicer endpoints, the reset synchronizers' clock slew). ``electrical`` also had five
new slew pins and two new capacitance pins on part 3 of change one, with 2.48 ns of
slew at ss on part 3's guard, an o21ai_0.

The worst setup slack of stage 7 at ss was 2.972 ns against 3.008 ns in the base
(sign-off's setup figures for the result registers), so change one took 36 ps of the
1.5 ns that the plan reserves. The worst path of stage 7 still started at
``scale_7``, not at the carry-in.

Fix: long nets go through spare repeaters (``repeat_to``), at first the nearest spare
that could pass a bit on (V1a).

R45B: vias inside the pins
--------------------------

The base is routed with every li1-to-met1 via inside its pin's li1 from R45 on, and
the respin's detailed route asks for the same, so a via that the respin takes up,
moves or adds leaves the li1 mask as it is. On R44, without that, the layer
comparison of variant one failed on li1 (0.137 um2, runs/layer_compare.rst).

Variant one on R45B's final database routed with no routing violation and no cell
added, moved, resized or removed. Its layer comparison with the base passes (li1
identical, mcon 9.957 um2 different), and sign-off's ``frozen`` passes every item but
li1, which counts each new li1-to-met1 via as a li1 change (the ``tool:`` row in
``signoff/pending``). Five nets stayed over the antenna ratio after three rounds of
jumpers: three stage-7 result nets of change one (``u_fft_butterfly/rounded[45]``,
``[50]`` and ``[53]``, 423 to 426 against 400 on met2) and two base nets that the
router moved (``rx_rd_data1[11]`` and ``u_spec_lo/net13762``). The ECO check refused
that database, so its GDS was written by hand for the comparison.

Variant two stopped in its detailed route with ``DRT-0206`` on
``u_res_out/net12126``, after the router found no access point on the select pins of
``spare_6_4_4_mux2_1`` and ``spare_14_7_18_mux2_1`` and the script routed those
clusters' tie nets again. Variant both starts from it and was not built.

R46: the first routing sessions (to 57ff4b5)
--------------------------------------------

On R46 both variants first stopped in the routing session with ``DRT-0206``, as on
R45B. Probes on the session's DEF found three causes.

- A tie net that loses a spare's input keeps its met1 over that pin when the wire runs
  on across the pin or turns on it to reach the next spare (``spare_9_8_low`` over
  ``spare_9_8_20_buf_1/A``, ``spare_stage7_low`` with a via on
  ``spare_stage7_14_inv_2/A``). Cutting the via leaves that metal, held, over the only
  place for the new net's via inside the pin's li1, and the router shorts to it or does
  not reach the pin. Such a tie net was then routed again whole (refined in V2b).
- The branch ports drawn over a held wire were not reached, nor the spare pins behind
  them (``spare_stage7_13_inv_2/A``, ``spare_stage7_14_inv_2/A`` and
  ``spare_stage7_15_buf_2/A``), with the tie nets held or routed. Routed whole with
  every other net held, the same nets reached those pins. A net that gains pins was
  then routed again whole, and only where the router left one of its pins unconnected
  did the net keep its wire, with its new pins routed as a branch from its driver.
- The detailed router takes up the wires of special nets when it writes its result
  (all 51,621 held nets), and the incremental global route took up every held net's
  wire. The antenna rounds of the routing session therefore ran without any held net.
  The session was changed to hold the nets once and never release them, and its
  global routing is no longer incremental.

The nets that the router's report names were routed in the next session, at most four
sessions in all. Stopped at the twelfth iteration, variant one kept two violations
after four sessions, so the router first ran its 64 iterations (24 from 01e66cb, see
V2).

At 57ff4b5 variant one passed the ECO check (no routing violation, no net over the
antenna ratio, no cell added, moved, resized or removed) after two routing sessions
and 10 minutes at three threads. Sixteen nets of the base had other wires than in the
base: the twelve nets that the change rewires, the three tie nets routed again whole
and one neighbour (``u_fft_butterfly/_00038_``). The first run on the merge before
57ff4b5 (7458b4f) had also found 8 met3 areas under the minimum on
``respin_lowest_*``, because the wire's path iterator, which takes the routing
session's wires back, leaves out the router's patches. They are read from a DEF of
that session since 57ff4b5.

Variant two did not route at 57ff4b5. Routed whole, the reset net that change two
joins (``u_res_out/net12126``) leaves its driver ``u_res_out/place12127`` apart from
the rest, and the branch from that driver to the flag's reset pin is not reached
either (``DRT-0206``).

V1a: nearest spare as repeater (57ff4b5)
----------------------------------------

Variant one routed clean and passed its ECO check, and its whole sign-off run failed
``electrical``::

    spare_9_9_10_xor2_1/X          slew 2.004 ns (limit 1.486)   cap 63.59 fF (limit 45.79)
    u_fft_butterfly/_06145_/Y      cap 28.66 fF (limit 26.56)

The XOR2 repeated part 1's guard, whose o21a is ``spare_stage7_7_o21a_2``, 219 um
from the guard's loads. The script took the spare nearest the guard's driver that
could pass a bit on, an XOR2 with B tied low (``spare_9_9_10_xor2_1``) 86 um away but
on the far side from the o21a, so it drove 310 um of wire. Part 3's lowest bit comes from an
o21ai_0 (``u_fft_butterfly/_06145_``), and its buffer was 93 um away.

Its design file then held nine bench runs, which let ``u_power_acc.sat_count[1]``
stuck at 1 and ``u_cfg_regs.sched_inv[2]`` stuck at 1 through (23 of 30 mutants
caught, section Sign-off of the variants on R46).

Fix: ``repeat_to`` plans each long net from the drivers' max_capacitance in the slow
Liberty and 0.22 fF/um of wire (the extraction of V1a's long nets gave 0.20 to 0.24),
with 80% of the limit per segment. A driver's own loads move behind the first repeater
when they are what keeps it over.

V1b: repeaters from drive limits (1f34eaa)
------------------------------------------

The plan keeps three repeaters, all on part 3 (``spare_9_8_20_buf_1``
and ``spare_9_8_6_buf_1`` on its lowest bit, ``spare_9_8_13_buf_2`` on its guard), and
drives every other o21a input straight. Part 3's lowest bit is driven by an o21ai_0
(26.6 fF limit), 190 um from its o21a, and the nearest spare of any kind is 85 um
away. Its loads therefore move behind a buf_1 93 um away, and a second buf_1 carries
the bit on to the o21a.

Part 1's guard and lowest bit now ran straight, 223 um, from a nand2_1 and a mux2_1,
which made part 1's guard the first antenna violation of the respin. The first routing
session left it with 85 um of met3 on the o21a's B1 before a met4 run::

    u_fft_butterfly/output_part\[1\].guard met3 575.45  Required ratio: 400.00 (Side area) (VIOLATED)

The global router's own check had found nothing there, so no jumper went in. Three
remedies were tried.

- Jumpers found with a margin of 60% (``repair_antennas -jumper_only -ratio_margin
  60``). The global router then finds 3 nets on variant one and 8 on variant two and
  puts in jumpers on 2 of variant two's. It is kept, though it cured none of these
  nets.
- The changed nets on met1 to met3 alone, so that each is whole at met3 under its
  driver's diffusion. The global router stops on the SRAM pins below met4
  (``GRT-0029``), and with no room left on met4 it overflows (``GRT-0116``), so this
  was withdrawn.
- The next routing session, which also routed the neighbour that the router's report
  named (``u_fft_butterfly/_00038_``). It was clean, a result of the router's choices
  and not of a rule.

Sign-off then passed ``electrical``:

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

``make respin-one`` and ``make respin-two`` at 1f34eaa chose these spares on R46.

.. list-table::
   :header-rows: 1

   * - change
     - role
     - spares on R46
   * - one
     - carry-in, parts 0 to 3
     - ``spare_stage7_4_o21a_1``, ``spare_stage7_7_o21a_2``,
       ``spare_stage7_5_o21a_2``, ``spare_stage7_1_o21a_1``
   * - one
     - remainder inverters, parts 0 to 3
     - ``spare_stage7_13_inv_2``, ``spare_stage7_9_nand2_1``,
       ``spare_stage7_10_nand2_1``, ``spare_stage7_14_inv_2``
   * - one
     - repeaters of part 3's lowest bit and guard
     - ``spare_9_8_20_buf_1`` and ``spare_9_8_6_buf_1``, ``spare_9_8_13_buf_2``
   * - two
     - flag flop (reset from ``u_res_out/net12126``)
     - ``spare_trailer_1_sdfrtp_1``
   * - two
     - flag's next state (NOR2, NOR2 as inverter, MUX2)
     - ``spare_trailer_8_nor2_1``, ``spare_trailer_7_nor2_1``,
       ``spare_trailer_3_mux2_1``
   * - two
     - trailer bit (NAND2, NOR2, MUX2)
     - ``spare_trailer_6_nand2_1``, ``spare_14_7_16_nor2_1``,
       ``spare_trailer_4_mux2_1``
   * - two
     - twelve repeaters on ``overload_3``, from the slicer
     - ``spare_5_4_3_xor2_1``, ``spare_5_4_6_buf_1``, ``spare_5_5_17_xor2_1``,
       ``spare_5_6_4_mux2_1``, ``spare_5_7_3_xor2_1``, ``spare_6_7_4_mux2_1``,
       ``spare_7_7_4_mux2_1``, ``spare_8_7_4_mux2_1``, ``spare_9_7_3_xor2_1``,
       ``spare_10_7_4_mux2_1``, ``spare_11_7_10_xor2_1``, ``spare_12_7_4_mux2_1``

Change one uses 11 spare gates and change two 18 gates and one flop, of which 12 are
repeaters on the 1.9 mm from the slicer to the trailer (``overload_3`` stands about
1,940 um from the flag). In change one two NAND2 with joined inputs stand in for
inverters, since they lie nearer. The o21a gates stand only in the stage-7 group, 60
to 220 um from the parts.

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

Cut into pieces of up to 687 um, the overload net broke the antenna ratio on three of
its repeaters' inputs (met3 435 and 1,000, met4 4,729 against 2,778), and at up to
268 um still on two (met3 514 onto a MUX2's A0, 631 onto a buf_1). Segments into a
repeater are now held to 55 um per fF of its input, and a MUX2 takes the net on A0 and
A1, which gives a chain of twelve repeaters.

The routing session then ran all 64 iterations at up to 6 minutes each. From its
twentieth iteration to its 64th, which took 45 minutes, it kept 32 to 38 violations,
and each antenna round is another such route. Pairs of ``u_power_acc`` nets stood in
about a dozen of them, with the patches held too. Those nets, and the clock net
``clk_power_acc_east_north_tree1_4_out``, had lost their wires in the change session's
incremental global route, so the routing session routed them anew among held wires.
That route is gone, and the script now stops if a routed net loses its wire. The
router also stops at its 24th iteration, the nets in its report are routed in the next
session, and the antenna rounds run only on a clean route or in the last session.

Three more faults of the routing session were fixed on the way. The held copies of the
base nets left out the router's patches, which the router then counted as min-area
violations of held nets and answered by taking their neighbours up, so the patches are
read from the session's DEF for the held nets too. A branch whose driver end is not
reached starts from the base net's nearest load instead. And a clock net that the
router's report names is never taken up, since the clock tree's wires stay as built
(``clk_power_acc_east_north_tree1_4_out`` was, on variant two at 2c38181).

With the wires kept, the session's own global route overflows in one gcell on the tie
net ``spare_11_7_low``, which is routed again whole because its met1 runs on over the
input of ``spare_11_7_10_xor2_1``, the overload net's eleventh repeater::

    violation type: Vertical congestion
        srcs: net:spare_11_7_low
        comment: capacity:0 usage:1 overflow:1
        bbox = (1738.8000, 1152.3000) - (1745.7000, 1159.2000) on Layer -

Giving the global route every layer's whole capacity and taking up the 87 held signal
nets over that gcell and its neighbours did not give it a track, nor did a probe that
also took up the two clock nets there, and the detailed router refuses overflowing
guides (``DRT-0352``). The gcell holds a met4 VGND strap and its via stack, so what
fills it is the power grid. Variant two is not built (``FLW-0991``, e7a5a45), and
variant both, which starts from it, was not run.

V2b: room for the via (3d03981)
-------------------------------

The tie net test now looks for a place for the new net's via inside the lost pin's
li1, on a 5 nm grid and with the pad of the via that the pin had, turned either way,
clear of the met1 that the tie net keeps. Where there is one, the tie net keeps its
wire, and an XOR2 repeater takes B where A has none (``spare_11_7_10_xor2_1`` took the
overload net on B). Tie nets routed again whole went from 13 to 4, and the routing
session's global route passed. The four sessions then left 32 violations::

    violation type: Metal Spacing
        srcs: net:spare_7_7_low
        bbox = (1137.0500, 1154.3550) - (1137.0800, 1154.5850) on Layer met1

A net of the base that joined the routed nets after a session (``spare_7_7_low`` here,
16 violations after four sessions) kept its old wire in the next session, and the
router built a new one beside it. Sessions 2 to 4 started from 3,377 to 3,543
violations for that reason. Two of the four sessions also went on the reset net's
branch (driver, then nearest load).

Fix: the routing session takes up the old wire of every net that joins the routed
nets, and the change session may run six sessions.

V2c: old wires taken up (b5e0c67)
---------------------------------

The third session routed clean (255, 111, 125, 31, 15, 15, 0 violations by
iteration), the first clean detailed route of variant two. Three antenna rounds left
two nets::

    Net: respin_overload_5   spare_6_7_4_mux2_1/A0   met3   Partial area ratio: 493.33   Required ratio: 400.00 (Side area) (VIOLATED)
    Net: net14390            u_res_out/_1882__split4/SCE   met2   Partial area ratio: 413.22   Required ratio: 400.00 (Side area) (VIOLATED)

``respin_overload_5``, the segment into the sixth repeater, ran 280 um (met2 121, met3
119, met4 32) around held wires between cells 145 um apart. ``net14390`` (a buf_16
into 53 clock-gate SCE pins) is a net of the base, taken up in the first session for a
violation beside a changed net. The ECO check refused the database on those two nets.

V2d to V2h: trials toward V2i (b49503c to 3e9b94b)
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - V2d
     - each antenna round's global route perturbed by a seed
     - the same route for both nets three times, the same two nets over the ratio
       after four rounds; withdrawn
   * - V2e
     - MUX2 repeaters take S, with S's load in the plan; nets of more than 16 pins
       never taken up
     - sixteen repeaters, one a buffer in the 11,7 cluster, whose tie net overflowed
       the global route again (``FLW-0991``); S's load left out of the plan from then on
   * - V2f
     - S's load (3.3 fF at ss) out of the plan, within the 20% that each segment
       leaves of its driver's limit (twelve repeaters as in V2c)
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

Two of the changes were kept, the MUX2 repeaters' S (fdce86d) and the pinned nets
(c8a140c, 3e9b94b and a1480ae). A pinned net stays held from then on, since no diode
can be added, and a net that gains pins and meets a pinned net keeps its own wire,
with its new pins as a branch (``u_res_out/finish`` beside ``net14390``).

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
after V2g's overflow beside ``bfly_x0_re[3]`` and keeps met1 where the router puts the
via of ``respin_overload_9``. ``respin_overload_6`` runs 167 um between its cells and
breaks met3's ratio onto the seventh repeater with S joined. The segment limit of
55 um per fF assumes about 5.8 of ratio per um per fF of the gate, and these detoured
segments reach 11 or more. Variant two has no GDS, and variant both was not built.

V1d: variant one at a1480ae
---------------------------

``make respin-one`` with the scripts of V2i: the same plan as V1c, two routing sessions,
ECO check clean. The whole sign-off run with ``--record`` ends::

    SIGNOFF OPEN ouray_mer_respin (not signed off): 26 passed; open: mutants, frozen, goals

with setup +0.356 ns (``m_res_tready`` into ``m_res_tdata[28]``, as in the base), hold
+0.046 ns at ff, stage 7 at 3.938 ns against the base's 3.955 ns, ``frozen`` li1
counting 23 new li1-to-met1 vias, and the layer comparison passing with mcon different
by 1.789 um2 (runs/layer_compare.rst). Its row was the respin's in
``runs/signoff.csv`` until VB2 renewed those rows.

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
global route, every other changed net held for the round with its wire and patches (a
layer range of met1 to met3 stops on the SRAM pins, ``GRT-0029``), and a tie net no
longer goes back to its cut wire after an overflow. One round on V2i's last routed
session, with ``respin_overload_6`` named, routed it with 0 violations and no net over
the ratio (it kept 36 um of met4 from a jumper). The whole run::

    sessions:  26, 7, 4, overflow, 10, 3 violations at the end of each route
    session 6: Antenna round 1: 2 nets over the ratio, then 9 violations
    ECO check: 9 routing violations, 0 antenna nets, 0 unrouted nets, 131165 fillers, 0 cells without supply
    ECO cells: 0 added, 0 resized, 0 removed, 0 unchanged cells moved, 79772 in place
    violation type: Metal Spacing
        srcs: net:bfly_x0_re\[3\] net:spare_10_7_low
        bbox = (1590.8800, 1162.7000) - (1591.0200, 1162.8200) on Layer met1
    violation type: Short
        srcs: net:u_fft_agu/_0142_ net:u_fft_agu/_0201_
        bbox = (1559.1000, 1110.2000) - (1559.2400, 1110.3400) on Layer met1

The antenna misses are gone. The three places left are between nets of the base that
the sessions took up (``spare_10_7_low`` in the first, ``u_fft_agu/_0201_`` and
``bfly_x1_im[2]`` in the fifth) or gave back (``bfly_x0_re[3]``, after the overflow of
the fourth in the gcell at (1587.0, 1159.2) um). Each session takes up the neighbours
that the router names, and from the fourth session on that chain spreads to nets that
the change never touched. Variant two therefore has no GDS, and variant both, which
starts from it, was not built. Variant one built with the same scripts gives V1d's
layer comparison to the last um2, since it never enters an antenna round.

V2l: neighbours taken up only beside nets of the change (98ba062, not kept)
---------------------------------------------------------------------------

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
the root rules and runs the detailed router with no net held. Under the root rule the
repair had rerouted three clock nets and two signal nets on the clean base. The six
sessions ran as in V2k (26, 7, 4, an overflow, 10 and 9 violations), and the repair's
first iteration found none in the whole database. The build took 38 minutes at 8
threads::

    Violations left by the sessions 9, nets rerouted in the repair 26
    ECO check: 0 routing violations, 0 antenna nets, 0 unrouted nets, 131165 fillers, 0 cells without supply
    ECO cells: 0 added, 0 resized, 0 removed, 0 unchanged cells moved, 79772 in place

The 26 nets are those whose DEF entry differs after the router wrote them out (the
six root nets by their rule, the rest by the encoding of the same shapes). The router
moved no wire. The same commit files the router's patches under the database's net
names. Filed under the DEF's escaped names, the patches of bus bits (1,725 of the
4,482 nets with patches on variant two) had been missing from the held copies and from
the wires sent back.

The whole ``signoff run -D variant=two`` passed routing, DRC, LVS, antennas,
equivalence with the patched RTL and the bench, and failed on timing and drive::

    fail setup/func/ss_100C_1v60: -5.6314 ns, u_eq_slicer/overload_3$_DFF_PN0_/Q to spare_trailer_1_sdfrtp_1/D
    fail slew/func/ss_100C_1v60: 4 pins over; worst spare_5_7_3_xor2_1/X 2.11 ns (at most 1.486)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst spare_5_7_3_xor2_1/X 67.06 fF (at most 45.79)

overload_3 leaves the slicer at 5.37 ns and reaches the flag at 21.78 ns, through 12
spare repeaters of 0.89 to 1.90 ns each over the 1.9 mm to the trailer, 16.4 ns in
all. The XOR2 at 5,7 drives the MUX2 at 6,7, whose A0, A1 and S add 6 fF, over a route
that is longer than the 145 um between the cells, so its segment reached 67 fF against
the 80% of 45.8 fF that the plan allows.

V2n: a register halfway to the trailer (3668bf3 on branch respin8, not kept)
----------------------------------------------------------------------------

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
sessions (10 minutes), passed its ECO check, the layer comparison (mcon 7.213 um2) and
``make handoff-check-respin`` (21 of 21), and its whole sign-off run ended like V2m's::

    SIGNOFF FAIL ouray_mer_respin (not signed off): 24 passed; failed: slack, electrical, record; open: mutants, frozen, goals
    fail setup/func/ss_100C_1v60: -5.6308 ns (at least 0), u_eq_slicer/overload_3$_DFF_PN0_/Q to spare_trailer_1_sdfrtp_1/D

Hold is +0.045 ns at ff, ``frozen`` li1 counts 69 vias, and stage 7 keeps 3.939 ns of
setup slack at ss. Its only misses of its own would be change one's, and there are
none.

Sign-off of the variants on R46 (57ff4b5 to 64ec659)
----------------------------------------------------

``make respin-one`` on R46 built variant one four times, at 57ff4b5, 1f34eaa,
e7a5a45 and a1480ae, each in two routing sessions and each passing its ECO check, and
once more at 64ec659 (V1e). A whole ``signoff run`` of the respin's configuration with
``-D variant=one`` followed each of the first four (19 to 24 minutes at 7 to 13
threads), with ``--record`` on the last three. Variants two and both were built and
signed off at 64ec659 (V2m and VB1).

.. list-table::
   :header-rows: 1

   * - checks
     - variant one, 57ff4b5 (V1a)
     - variant one, 1f34eaa, e7a5a45, a1480ae and 64ec659 (V1b to V1e)
     - variant two, 64ec659 (V2m)
     - variant both, 64ec659 (VB1)
   * - design, size, structure, crossings, equivalence, rtl, placement, macros, grid,
       routing, antenna, DRC, LVS, power, IR drop, parasitics, corners, constraints,
       SDC, exceptions, clocks, coverage
     - pass
     - pass
     - pass
     - pass
   * - slack
     - 42 of 42, setup +0.355 ns (the base's ``m_res_tready`` path), hold +0.046 ns
     - 42 of 42, setup +0.356 ns, hold +0.046 to +0.047 ns
     - 41 of 42, setup -5.631 ns at ss (``overload_3`` to the flag), +3.195 ns at tt;
       hold +0.048 ns
     - 41 of 42, setup -5.631 ns at ss on the same path; hold +0.045 ns
   * - bench on RTL, gate-level simulation of the netlist
     - 13 of 13, 18 of 18 (9 runs)
     - 16 of 16, 24 of 24 (12 runs)
     - 16 of 16, 24 of 24 (12 runs)
     - 16 of 16, 24 of 24 (12 runs)
   * - electrical
     - 5 slew pins and 2 capacitance pins over at ss
     - every pin within its limits; on 1f34eaa the worst capacitance was 24.66 fF
       against 26.56 fF on part 3's guard driver (``u_fft_butterfly/_07462_``), on
       e7a5a45 no respin pin is among the worst (22.85 fF on a base cell, as in R46)
     - 4 slew pins (2.11 ns against 1.486 ns) and 1 capacitance pin (67.06 fF against
       45.79 fF) at ss, on ``spare_5_7_3_xor2_1`` and its load
     - the same as variant two
   * - frozen
     - 7 of 8, li1 counts 28 new li1-to-met1 vias (``tool:`` row)
     - 7 of 8, li1 counts 23 on each (``tool:`` row)
     - 7 of 8, li1 counts 46 (``tool:`` row)
     - 7 of 8, li1 counts 69 (``tool:`` row)
   * - mutants
     - 23 of 30 against 26
     - 25 of 30 against 26, the base's five survivors
     - 25 of 30 against 26
     - 25 of 30 against 26
   * - goals
     - the base's die area
     - the base's die area
     - the base's die area
     - the base's die area
   * - verdict
     - SIGNOFF FAIL, 24 passed
     - 1f34eaa: SIGNOFF FAIL, 25 passed (``electrical`` failed only because its
       pending row had nothing left to hold, and the row is gone), then 26 with
       ``--record``; e7a5a45 and a1480ae: SIGNOFF OPEN, 26 passed, open on
       mutants, frozen and goals; 64ec659: SIGNOFF OPEN, 27 passed
     - SIGNOFF FAIL, 24 passed, failed on slack, electrical and ``record`` (setup
       against the recorded figure)
     - SIGNOFF FAIL, 24 passed, failed on slack, electrical and ``record``

Stage 7's worst setup slack at ss is 3.938 ns against 3.955 ns in the base on
a1480ae and on 64ec659 (3.939 ns on e7a5a45, 3.937 ns on 1f34eaa, 3.938 ns on
57ff4b5; sign-off's figures for the ``result_x*`` registers, worst path from
``scale_7``), so change one takes 17 ps of the 1.5 ns that the plan reserves. On
variant both at 64ec659 it is 3.939 ns, and on variant two, which leaves the butterfly
as it is, 3.955 ns.

The layer comparison passes on the 1f34eaa, e7a5a45 and a1480ae pairs (``make
layer-compare``): every layer below mcon is identical, mcon differs by 1.675, 1.549
and 1.789 um2, and met1 to met4 by 56 to 495 um2 (runs/layer_compare.rst).

With the database and netlist of variant one read from the build of R46, ``signoff
run --only power`` took ``test=workload,cases=respin`` and gave 69.61 mW, as the whole
run on R46 did. Variants two and both had no layout then. Their whole runs at 64ec659
(V2m and VB1) passed the power check.

V2o: variant two on R47, nine buf_8 repeaters (f17b423 with 0af6cbd's scripts)
------------------------------------------------------------------------------

V2m's finding went to the base (f17b423). R47 is the base with a buf_8 on top of the
sets of every square spare cluster (runs/closure.rst, R47 and R47E), and ``repeat_to``
takes a strong buffer (buf_4 and up) within its limits before any other repeater. At
ss a buf_8 passes a net on in about 0.4 ns at 60 fF, where the sets' MUX2_1, XOR2_1
and buf_1 took 0.9 to 1.9 ns a hop on R46, and its 6.9 fF input lets a segment into it
reach 300 um under the antenna rule. A buf_2, the strongest buffer of the sets, keeps
a segment into it to about 90 um by that rule. The overload net went from the slicer
to the trailer through nine buf_8, 136 to 296 um apart::

    spare_5_4_22_buf_8    244 um from overload_3
    spare_5_5_22_buf_8    179 um
    spare_5_6_22_buf_8    153 um
    spare_5_7_22_buf_8    200 um
    spare_7_7_22_buf_8    282 um
    spare_8_7_22_buf_8    136 um
    spare_9_7_22_buf_8    212 um
    spare_11_7_22_buf_8   296 um
    spare_12_7_22_buf_8   151 um, then the flag's next-state gates beside the trailer

The first routing session crashed. The DEF writes a router patch of a net with a
non-default rule as ``met1 TAPER ( x y ) RECT ...``, ``def_patches`` took the word
TAPER for the layer, and the held copy got a box on no layer. The tree's root nets
carry such a rule, and R46 had no patch on them. Since 0af6cbd the layer is the word
before TAPER, and a patch on a layer that the technology lacks stops the session with
``FLW-0959``. Then four routing sessions left 8, 2, 3 and 0 violations, no repair
session was needed, and the variant passed its ECO check in 14 minutes at 8 threads::

    ECO check: 0 routing violations, 0 antenna nets, 0 unrouted nets, 130834 fillers, 0 cells without supply
    ECO cells: 0 added, 0 resized, 0 removed, 0 unchanged cells moved, 80013 in place

On sign-off's slow extraction, ``scripts/path_timing.tcl`` from overload_3's clock
pin to the flag's D gives +6.639 ns (-5.631 ns in V2m): overload_3's Q switches at
5.494 ns, the nine buf_8 take 0.26 to 0.34 ns each (0.56 ns for the first, behind the
flop's slow edge), and the flag's D settles at 9.614 ns.
``signoff run --only slack,electrical`` passed slack (42 of 42, worst setup
+0.221 ns, hold +0.050 ns) and failed electrical only on R47's own 19 slicer pins,
which the base's timing ECO of R47E removes. The other way that was considered, a flag
beside the slicer read over a multicycle path, was not needed and not tried.

V1f, V2p and VB2: the three variants on R47E (0af6cbd's scripts)
----------------------------------------------------------------

R47E is R47 with the timing ECO that splits loads off long nets (d2b475c); its cells
where the respin works are R47's. ``make respin-two``, ``respin-both`` and
``respin-one`` built the variants on it at 0af6cbd's scripts (the commit of the
records names them), 15, 8 and 8 minutes at 8 threads. Change two took the same spares
as on R47, the nine buf_8 among them, and change one R46's (``spare_stage7_*``,
``spare_9_8_20_buf_1`` and ``spare_9_8_13_buf_2``). Variant two routed in the same
four sessions as V2o, and variant both routed change one in two more. Each passed its
ECO check (0 routing violations, 0 antenna nets, no cell added, moved, resized or
removed). The whole sign-off runs::

    V2p  SIGNOFF OPEN ouray_mer_respin (not signed off): 27 passed; open: mutants, frozen, goals
    VB2  SIGNOFF OPEN ouray_mer_respin (not signed off): 26 passed; open: mutants, frozen, goals (with --record)
    V1f  SIGNOFF OPEN ouray_mer_respin (not signed off): 27 passed; open: mutants, frozen, goals

The ``--record`` run of VB2 renewed the respin's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - checks on R47E
     - variant one (run V1f)
     - variant two (run V2p)
     - variant both (run VB2)
   * - design, size, structure, crossings, equivalence, rtl, placement, macros, grid,
       routing, antenna, DRC, LVS, power, IR drop, parasitics, corners, constraints,
       SDC, exceptions, clocks, coverage, bench, gate-level simulation
     - pass
     - pass
     - pass
   * - slack
     - 42 of 42, setup +0.300 ns (the base's worst path), hold +0.050 ns
     - 42 of 42, setup +0.219 ns (``m_res_tready`` to the trailer bit), hold +0.050 ns;
       overload_3 to the flag +6.628 ns
     - 42 of 42, setup +0.221 ns on the same path, hold +0.050 ns; overload_3 to the
       flag +6.628 ns
   * - electrical
     - every pin within its limits
     - every pin within its limits
     - every pin within its limits
   * - frozen
     - 7 of 8, li1 counts 23 (``tool:`` row)
     - 7 of 8, li1 counts 34 (``tool:`` row)
     - 7 of 8, li1 counts 57 (``tool:`` row)
   * - mutants
     - 25 of 30 against 26, the base's five survivors
     - 25 of 30 against 26
     - 25 of 30 against 26
   * - goals
     - the base's die area
     - the base's die area
     - the base's die area
   * - verdict
     - SIGNOFF OPEN, 27 passed
     - SIGNOFF OPEN, 27 passed
     - SIGNOFF OPEN, 26 passed (``record`` not applicable in a run that writes it)

The trailer bit's path from ``m_res_tready`` (+0.300 ns worst setup in the base, where
another path binds) became the worst path of variants two and both, now behind the
spare MUX2 into the trailer bit. The overload flag's set path figures are from
``scripts/path_timing.tcl`` on each variant's database with sign-off's slow SPEF and
the functional SDC. Stage 7 keeps 3.954 ns of setup slack at ss on variants one and
both, against 3.982 ns in the base, so change one takes 28 ps of the plan's reserve of
1.5 ns. The layer comparison passes on all three pairs, with mcon different by 2.295,
3.109 and 5.404 um2 (runs/layer_compare.rst), and ``make handoff-check-respin`` passes
21 of 21 on variant both's views.

These figures come from builds on a folder whose base stages were copied from R46's
(equal hashes) and then run at 8 threads. No ``make signoff`` from an empty build
folder has reproduced them.

V1g, V2q and VB3: the three variants on R48C (89da833)
------------------------------------------------------

The RTL of 7d05fda mends four faults of release 1.0 (README, section Status), and the
patches are rebased on it (offsets only). Its base is run R48C (runs/closure.rst,
section R48). ``make signoff`` at 89da833 built the three variants on it with the
same scripts as on R47E and signed each off, and a whole ``signoff run --record`` of
variant both followed in a folder of its own.

Each variant passed its ECO check (0 routing violations, 0 antenna nets, no cell
added, moved, resized or removed). Variant two left violations after three routing
sessions, which its repair session cleared on 18 nets. Each then failed sign-off.

.. list-table::
   :header-rows: 1

   * - checks on R48C
     - variant one (V1g)
     - variant two (V2q)
     - variant both (VB3)
   * - slack
     - 42 of 42, setup +0.016 ns (the base's worst path)
     - 41 of 42: setup -0.263 ns at ss, ``m_res_tready`` to
       ``u_res_out/m_res_tdata[0]`` through ``spare_trailer_4_mux2_1``
     - 41 of 42: setup -0.261 ns on the same path; hold +0.052 ns at ff
   * - electrical
     - 15 of 19: at ss, ``spare_10_11_17_xor2_1/X`` drives 48.45 fF against
       45.79 fF, and 1.547 ns of slew reach ``spare_9_11_4_mux2_1/S``
     - 15 of 19: at ss, ``u_res_out/_1966_/Y`` (``m_res_tlast``'s next state)
       drives 45.55 fF against 27.48 fF, 2.315 ns of slew at
       ``spare_14_6_1_nand2_1/B``
     - 15 of 19: both faults; ``spare_10_11_3_xor2_1/X`` at 48.39 fF as well
   * - frozen
     - 7 of 8, li1 counts 52 (``tool:`` row)
     - 7 of 8, li1 counts 30 (``tool:`` row)
     - 7 of 8, li1 counts 80 (``tool:`` row)
   * - every other check
     - pass, but the mutants (25 of 30), the die-area goal and ``record``, which
       compared it with the figures of variant both's failing ``--record`` run,
       written just before
     - pass, but the mutants (25 of 30) and the die-area goal
     - pass, but the mutants (25 of 30, control 17 of 20) and the die-area goal

The variants' logs and databases show the causes.

- Variant one: ``repeat_to`` chose each hop on its own, a strong buffer within the
  limits first, else the free repeater within them nearest the load. It took
  ``spare_10_11_17_xor2_1`` as a repeater and carried its net
  ``respin_remainder_zero_3_1`` 146 um west to ``spare_9_11_4_mux2_1``, a MUX2 used
  as a repeater with A0, A1 and S on the net. The plan allows each segment
  80% of its driver's limit on its wire estimate, and the routed net takes 48.45 fF,
  106% of the XOR2_1's 45.79 fF.
- Variant two: the trailer's NAND2, NOR2 and MUX2 are spares taken nearest
  ``m_res_tdata[0]``'s register, and none was free nearer than 76 to 88 um. The NAND2
  so taken, ``spare_14_6_1_nand2_1`` at (2191.9, 998.2), reads ``m_res_tlast``'s next
  state from ``u_res_out/_1966_``, a NOR3B_1 at (2141.3, 1169.6), about 220 um away
  with no repeater, and that net takes 45.55 fF against the NOR3B_1's 27.48 fF.
- The trailer bit's path from ``m_res_tready``, +0.221 ns through the spare MUX2 on
  R47E, misses by 0.26 ns on R48C. Its arrival at ``u_res_out/place8925`` (a buf_2,
  126 um west of the MUX2) is 15.78 ns at ss, and the wire and
  ``spare_trailer_4_mux2_1`` (a MUX2_1) add 0.87 ns before the register.

The ``--record`` run of variant both wrote the respin's figures of a failing run, so
they were not kept in ``runs/signoff.csv``, whose respin rows stay VB2's (R47E's). The
layer comparison passes on all three pairs of R48C, with mcon different by 4.786,
3.137 and 7.464 um2, and ``make handoff-check-respin`` passes 21 of 21 on variant
both's views.

Fix: in the present scripts ``repeat_to`` finds the quickest chain by Dijkstra's
algorithm over the free repeaters around the driver and the load, counts the wire at
0.30 fF/um (the three variants' extraction gave 0.18 to 0.37 fF/um, 0.24 on average,
over 70 nets longer than 40 um) and a MUX2 repeater's S with A0 and A1. The trailer
bit's OR is a NOR2 and an inverter on the way from the D's driver to the register, and
the NAND2 stands beside ``m_res_tlast``'s next-state driver, with that net and
``report_start`` through ``repeat_to``. The routing session also no longer routes
again after ``DRT-1231`` in the session that stopped, a retry that the timing ECO on
R48 showed cannot clear its violations, and none of these variants had stopped there.

V1h, V2r and VB4: the three variants on R48C with chains by Dijkstra (30e1464)
------------------------------------------------------------------------------

With the scripts of 30e1464 (the fix above), ``make respin-one`` and ``make
respin-both`` built the variants on R48C's final database side by side, 25, 41 and
32 minutes at 8 threads beside other runs. Variant one routed in three sessions,
variant two in five and variant both (change one on variant two's database) in three,
none needed a repair session, and each passed its ECO check::

    ECO check: 0 routing violations, 0 antenna nets, 0 unrouted nets, 131222 fillers, 0 cells without supply
    ECO cells: 0 added, 0 resized, 0 removed, 0 unchanged cells moved, 79477 in place

Change one now takes the same chains in variants one and both. Parts 0 and 1 run
through four and five buf_8 hops behind one MUX2, and parts 2 and 3 through five
repeaters each, among them two and three MUX2_1 on segments of 160 to 290 um, which
keep within 98% of their plan. Only the first segment from two base gates of part 3
stays over its plan (``FLW-0987``), as on every base so far::

    Repeater spare_9_9_6_buf_1 (sky130_fd_sc_hd__buf_1, A) on hop 1, 97.3 um from u_fft_butterfly/_06140_ (1.47 of its limits), 1 loads moved
    Repeater spare_9_8_20_buf_1 (sky130_fd_sc_hd__buf_1, A) on hop 1, 106.5 um from u_fft_butterfly/_07522_ (1.60 of its limits), 0 loads moved

Change two takes the NOR2 and inverter of the trailer bit from the trailer group,
``spare_trailer_7_nor2_1`` and ``spare_trailer_9_inv_1``, and the NAND2 of the flag and
``m_res_tlast``'s next state from the cluster beside that gate
(``spare_14_7_1_nand2_1``, 22 um away). ``report_start`` reaches its NOR2 through one
buf_8, and overload_3 reaches the flag through nine.

The whole sign-off runs, variant one and variant both with ``--record`` (so their
``record`` check is not applicable), variant two after them::

    V1h  SIGNOFF OPEN ouray_mer_respin (not signed off): 27 passed; open: mutants, frozen, goals; not applicable: rebuilt, levels, faults, record
    VB4  SIGNOFF OPEN ouray_mer_respin (not signed off): 27 passed; open: mutants, frozen, goals; not applicable: rebuilt, levels, faults, record
    V2r  SIGNOFF OPEN ouray_mer_respin (not signed off): 28 passed; open: mutants, frozen, goals; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - on R48C
     - V1g, V2q, VB3 (89da833)
     - V1h, V2r, VB4 (30e1464)
   * - verdict
     - SIGNOFF FAIL on all three
     - SIGNOFF OPEN on all three
   * - worst setup at ss
     - +0.016, -0.263, -0.261 ns
     - +0.016 ns on each (the base's path); trailer bit +0.154 ns on V2r
   * - electrical at ss
     - 4, 4 and 12 pins over
     - 0 pins over on each; worst capacitance the base's
       ``u_fft_butterfly/_07664_/Y``, 45.3 fF against 47.62 fF
   * - hold at ff
     - +0.052 ns
     - +0.052 ns
   * - ``frozen`` li1 (``tool:`` row)
     - 52, 30 and 80 vias
     - 54, 46 and 101 vias
   * - layer comparison, mcon
     - 4.786, 3.137 and 7.464 um2
     - 4.714, 6.326 and 11.199 um2, every layer below mcon the same

On sign-off's slow extraction, the setup slack of change one's carry-in paths on
V1h is 7.355, 5.871, 4.066 and 1.898 ns for parts 0 to 3 (2.29 ns at worst on V1g), so
stage 7 keeps more than the 1.5 ns that the plan reserves. On V2r the trailer bit
has +0.154 ns from ``m_res_tready`` and the flag's set path +2.553 ns (OpenSTA on each
run's database and SPEF, timing through ``respin_carry_in_*``, ``respin_trailer_bit0``
and ``respin_overload_next``). The mutant check gives 25 of 30 with the
base's five survivors on each variant, and the control draw 17 of 20. ``make
handoff-check-respin`` passes 21 of 21 on VB4's views. The respin's rows of
``runs/signoff.csv`` are VB4's, and V2r's ``record`` check passed against them.

Not run on these variants: the project's own checks (scan shift, four-state start,
density, idle power and the others), which run on the base alone. No routing session
of these builds stopped at ``DRT-1231``, so the path that ends a session with
``FLW-0967`` and routes the net in the next one has not run yet.
