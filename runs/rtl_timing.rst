RTL timing fixes
================

Run P3 missed ``clk_core`` by 1.28 ns at detailed placement, in the separator's
radix-4 divider stages and in the butterfly, whose inverse-order flag went through
three buffer levels to the factor and twiddle selects in front of the multipliers.
Runs P4 to P6 answer that in the RTL. Timing is taken as for P1 to P3, from the
flow's reports and from an OpenSTA session on ``3_4_place_resized.odb`` and
``3_place.odb`` with ``constraints/func.sdc``, the slow Liberty and placement
parasitics, listing the failing endpoints by unit. The flow is that of commit 9be35af
throughout.

P4: operand registers and a radix-2 divider
-------------------------------------------

The butterfly's operand register moved in from the address generator, and the cycle
before each multiply now loads the multiplier's own operand register in either order
(b and w at cycle 2 for DIT, the clipped difference and conj(w) at cycle 3 for DIF),
so the multiply starts from flops (72eed50). The separator's divider resolves one
quotient bit per stage (0678da7), which lengthens its drain from 16 to 23 cycles and
the symbol from 10,662 to 10,669 cycles.

Before detailed placement only the butterfly failed (13 endpoints, -0.27 ns). After
it, the flow reported::

    global place report_wns      wns max -0.26
    resizer report_wns           wns max -0.27
    detailed place report_wns    wns max -14.47
    max displacement          309.5 u

The -14.47 ns is not RTL depth. Global placement had left a clump of separator cells
in the south strip under ``spec_hi`` (x about 1,420 to 1,445 um, y about 24 to 45 um),
and legalization moved 2,059 separator cells by more than 50 um and up to 305 um into
the vertical channel. The worst path, theta times s at age 21, then drove those wires
from ``o21ai_0`` and ``nor2_1`` cells with slews up to 3.95 ns.

The butterfly's worst path (-0.70 ns) was not deep either. It was the 16-bit DIF
subtract into ``factor_re``, mapped as a ripple of ``maj3_1`` cells at about 0.94 ns
each. Yosys's abc maps each kept module to about the delay of its deepest logic and
relaxes every shorter path toward it, and in the butterfly the deepest logic was the
multiply cycle (Booth rows, their tree and a carry-propagate add). With the multipliers
taken out of the butterfly as a trial, abc's own estimate of the module's deepest path
fell from 13.3 to 7.8 ns (small wire load), and the adds that had been ripples became
fast. The flow's ``ABC_CLOCK_PERIOD_IN_PS`` has no effect on this, since a synthesis
with 11,000 instead of 13,333 gave an identical database.

P5: products in carry-save form
-------------------------------

Each of the butterfly's four products now leaves its eight Booth rows and their sign
bits in carry-save form, the twiddle is registered as Booth digits, and cycle 4 adds
the sum and carry (addda5d). The power accumulator's squares follow the same scheme
(998d756), since its deepest cycle was the Booth squares and its failing paths (9 in
P4, worst -0.25 ns) were shallow ones mapped to that depth. On each unit alone, abc's
estimate of the deepest path fell from 13.3 to 9.1 ns (butterfly) and from 13.4 to
10.0 ns (accumulator), with less area.

The butterfly had no failing endpoint left. The separator held 120 of the 122 at
detailed placement (worst -1.63 ns, the 16-bit subtract e - e_pn as a ripple of
``maj3_1`` cells) and 29 already after resizing (-0.25 ns).

P6: the separator's products in carry-save form
-----------------------------------------------

The separator's products of p, q and theta s take the same form (76bc71c). Before
detailed placement every path met timing::

    global place report_wns      wns max -0.11
    resizer report_wns           wns max 0.00
    resizer report_tns           tns max 0.00
    detailed place report_wns    wns max -1.76
    max displacement          241.6 u

The loss at detailed placement is again legalization. Global placement left a clump
of accumulator cells at the top edge of the ``spec_hi`` halo (y about 495 um), and
legalization moved 2,233 cells by more than 50 um (1,188 of them in the accumulator,
475 in the separator) and up to 237 um. The worst path, from the butterfly's output
register into the accumulator's squares, runs through ``o21ai_0`` cells driving
those wires (slew 1.28 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - P3
     - P4
     - P5
     - P6
   * - worst slack at synthesis, butterfly / separator / accumulator (ns, no wires)
     - 0.25 / 1.83 / 2.70
     - 1.10 / 2.03 / 2.70
     - 2.90 / 1.88 / 5.30
     - 2.90 / 2.48 / 4.85
   * - WNS / TNS after global placement (ns)
     - 
     - -0.26 / -1.61
     - -0.31 / -1.41
     - -0.11 / -0.20
   * - WNS / TNS after resizing (ns)
     - -0.74 / not recorded
     - -0.27 / -1.10
     - -0.25 / -4.87
     - 0.00 / 0.00
   * - WNS / TNS after detailed placement (ns)
     - -1.28 / -42.2
     - -14.47 / -160.8
     - -1.63 / -69.9
     - -1.76 / -40.4
   * - failing endpoints after detailed placement, by unit
     - separator 73, butterfly 56, accumulator 1
     - separator 48, butterfly 23, accumulator 9
     - separator 120, accumulator 1, slicer 1
     - accumulator 35, separator 27
   * - largest legalization move (um)
     - 235
     - 310
     - 232
     - 242
   * - cells at synthesis
     - 54,915
     - 53,970
     - 50,937
     - 48,654
   * - standard-cell area after detailed placement (um2)
     - 666,100
     - 660,500
     - 636,400
     - 624,400
   * - symbol_cycles (bench)
     - 10,662
     - 10,669
     - 10,669
     - 10,669

The bench (11 runs) passed at every commit, bit for bit against the model's vectors.
In P6 the butterfly's stage 7 (round and clip into the result registers) keeps 3.84 ns
of setup slack after detailed placement, against the 1.5 ns that the plan reserves for
the respin's rounding.
The remainder-is-zero register of the butterfly's stage 7 is in ``1_2_yosys.v`` as four
flops, but the flow's floorplan step (``eliminate_dead_logic``) removes them, with the
other logic that nothing reads. A ``set_dont_touch`` on them before that step keeps
them, which was tried on the P4 synthesis database but is not in the flow.

What failed and what follows
----------------------------

The placement target, WNS no worse than -0.67 ns at detailed placement, is not met,
since P6 is at -1.76 ns. Every path meets timing before detailed placement, and the loss comes
from legalization moving over 2,000 cells by up to 240 um out of clumps that global
placement leaves beside macro halos, which is a matter for the placement flow, not
the RTL. Hold was checked at the fast corner with ideal clocks only (worst +0.12,
+0.13 and +0.14 ns in P4, P5 and P6). Routing, the clock tree and region density were
not reached.
