First placements
================

Three placements of the full design, each judged at placement before any routing.
Timing is that of the flow's reports (``3_detailed_place.rpt``, estimated
parasitics) and, for P2 and P3, of an OpenSTA session on the placed database with
``constraints/func.sdc`` and the slow Liberty, listing the failing endpoints by unit.

P1: operand select in the multiply cycle
----------------------------------------

At global placement ``clk_core`` missed by 3.85 ns (TNS -391 ns). The worst path::

    u_fft_agu/tag_2[0]  ->  xnor/xor parity chain  ->  mux2i_4 (operand swap, 60 loads)
      ->  buffer chain 3.66 to 6.41 ns  ->  booth partial products  ->  im_im_low[22]

The address generator chose the bank of each operand from the parity of the tag in
the same cycle as the butterfly's first multiply stage, so the plan's cycle 2
(operand select) had no register. The same held for EQS and SEP, whose bank select
fed the slicer's and separator's first multiplies (eq_slicer -3.11 ns on 117
endpoints).

Fix (7988694, d6830c2): an operand register at cycle 2 for the butterfly, with the
twiddle read issued a cycle later so that it arrives with it, and operand registers
for EQS and SEP in the top. A symbol now takes 10,662 cycles (10,624 before).

P2: full-adder cells
--------------------

With the operands registered, detailed placement still missed by 3.38 ns (TNS
-71 ns). The worst paths now lay inside the multipliers' partial-product stages of
the butterfly (74 endpoints, -3.23 ns at global placement), the separator (34,
-2.78 ns) and the slicer (30, -1.08 ns), each through four chained
``sky130_fd_sc_hd__fa_1`` sums at about 1.25 ns each, then a carry-propagate
adder.

Fix (0f8fd87): synthesis maps multipliers with Booth encoding and leaves the
kit's full-adder cells out (``SYNTH_ARGS = -noabc -booth``,
``SYNTH_FULL_ADDERS = 0``).

P3: Booth, no full-adder cells
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - P2
     - P3
   * - WNS after resizing (ns)
     - -2.08
     - -0.74
   * - WNS after detailed placement (ns)
     - -3.38
     - -1.28
   * - TNS after detailed placement (ns)
     - -71.4
     - -42.2
   * - cells at synthesis
     - 37,834
     - 54,915
   * - standard-cell area after placement (um2)
     - 553,500
     - 666,100
   * - free core area used
     - 59%
     - 70%

The failing endpoints of P3 by unit: separator 73 (worst -1.28 ns, a divider stage
that resolves two quotient bits over 34 bits), butterfly 56 (-0.82 ns, partial
products), power accumulator 1 (-0.28 ns). Hold is met at the fast corner (+0.40 ns)
before the clock tree. Detailed placement moved cells up to 235 um and lost about
0.5 ns, and three SRAM read pins (``u_rx/macro/dout1``, ``u_chan/macro/dout1``)
exceed their 0.03 pF load limit by up to 0.01 pF.

What failed and what follows
----------------------------

The issue's placement target, WNS no worse than -0.67 ns, is not met: P3 is
-1.28 ns. The cause is RTL depth in two stages, which the next run answers in the
RTL, not with flow settings: one quotient bit per divider stage in the separator
(its drain then grows from 16 to about 23 cycles, well inside the SEP budget), and
partial products of the butterfly kept in carry-save form into cycle 4. The Booth
mapping raised the synthesized count from 37,834 to 54,915 cells and the area by
12%, which takes the design well away from the planned 38,000 cells; the width
(15 bits) was chosen on the first count and is to be reviewed against the count of
the settings that close timing. Region density and overflow (review finding 9)
were not measured, since no run reached global routing.
