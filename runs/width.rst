First synthesis and the choice of DATA_WIDTH
============================================

The whole block was synthesized by the project's flow (``make synth``: hierarchical
Yosys synthesis with the slow-corner library, fine clock gates from register
enables, the nine SRAMs as macros) at each accepted width, on the RTL of commit
275e342 with the top's parameter set by the flow's ``VERILOG_TOP_PARAMS``. Scan
flops replace flops one for one later in the flow, so the counts hold with scan in.

.. list-table::
   :header-rows: 1

   * - DATA_WIDTH
     - cells (with the 9 macros)
     - standard-cell area (um2)
     - floor of the model (dB)
   * - 16
     - 39,833
     - 415,900
     - 72.5
   * - 15
     - 37,834
     - 395,300
     - 67.1
   * - 14
     - 35,590
     - 374,900
     - 61.5

Yosys's ``stat`` on the design hierarchy gave the counts; the areas are its chip
area less the macros' 2,279,368 um2. The floor is that of
``model/gen_cases.py --floor`` on the clean case.

DATA_WIDTH = 15 comes nearest 38,000 (166 cells under) and keeps the floor 17 dB
above the specification's 50 dB, so the top's default and the test cases were
moved to 15. All eleven bench runs pass at 15 (``signoff run ... --only bench``:
15 of 15 items, symbol_cycles 10,624).

At 16 bits the separator alone is 16,500 cells against the plan's 12,000, most of
it pipeline state of the divider and the delay line of e and the tag; the butterfly
is under its plan because both orders share the four multipliers.

Review with the settings that close timing
------------------------------------------

Run P3 changed the synthesis to Booth multipliers without the kit's full-adder cells,
which raised the count at 15 bits from 37,834 to 54,915, so the three widths were
counted again with those settings, on the RTL of commit 76bc71c (the timing fixes of
runs P4 to P6, whose multipliers leave their products in carry-save form). Each width
is an ORFS synthesis (``make synth`` with ``VERILOG_TOP_PARAMS="DATA_WIDTH n"`` and
its own work folder) followed by the flow's floorplan step, which replaces every flop
by its scan twin one for one, removes the logic that nothing reads
(``eliminate_dead_logic``) and removes the tie cells of the clock gates whose test
enable moves to ``scan_en``. The 15-bit figures are those of run P6.

.. list-table::
   :header-rows: 1

   * - DATA_WIDTH
     - cells at synthesis, with the 9 macros (``synth_stat.txt``)
     - standard cells after scan replacement (``2_1_floorplan.odb``)
     - flops
     - standard-cell area after scan replacement (um2)
     - floor of the model (dB)
   * - 16
     - 52,295
     - 51,998
     - 7,267
     - 485,806
     - 72.5
   * - 15
     - 48,654
     - 48,346
     - 7,001
     - 459,269
     - 67.1
   * - 14
     - 45,261
     - 44,944
     - 6,735
     - 431,870
     - 61.5

The floors are those of ``model/gen_cases.py --floor`` and did not change, since the
fixes keep the numerics bit for bit. The flops that the floorplan step removes are
mostly read-capture registers of SRAM ports that are only written (``p0_rdata`` of the
bank, chan, recip, decision, spec and twiddle wrappers), the top bit of each 16-bit
half of the rx and bank read words at 15 and 14 bits, and the butterfly's four
remainder-is-zero flops (see the record of the RTL timing fixes). On the RTL of
0678da7, before the carry-save multipliers, the same counts at synthesis were 56,940,
53,970 and 49,700.

Every width is above 38,000 cells. By the specification's rule (nearest 38,000 cells
with a floor of at least 50 dB) the choice would be 14 bits, 7,261 cells over with a
floor of 61.5 dB, against 10,654 over at 15 bits. ``DATA_WIDTH`` is therefore 14
from commit 6f6798f on, with the test vectors generated at 14 bits. All twelve bench
runs pass there; the counters case then needs 33 symbols in one interval to stop a
spectrum word at 2^32-1, since a clipped 14-bit tone adds only about 2^27 a symbol.
