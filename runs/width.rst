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
