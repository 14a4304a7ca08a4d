Respin runs on R46
==================

Every run here starts from R46's ``6_final.odb`` and is built by ``make respin-one`` or
``make respin-two`` at 8 threads. The change scripts and the routing session are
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
