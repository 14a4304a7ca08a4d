Runs
====

Layout runs of ``ouray_mer`` at the slow corner (ss, 1.60 V, 100 C) with 5% derates
and the specification's uncertainty. WNS and TNS are on ``clk_core`` in the
functional mode, from the flow's reports at the stage named; area is standard-cell
area (taps and buffers in, macros out). Overflow and DRC need global and detailed
routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells / area (um2)
   * - S1
     - 275e342, yosys ``stat`` per width
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 37,834 at 15 bits (width.rst)
   * - P1
     - 43dc981 with the flow's first settings
     - global placement
     - -3.85
     - -391
     - 
     - 
     - 
     - 444,300 after scan replacement
   * - P2
     - d6830c2, full-adder cells
     - detailed placement
     - -3.38
     - -71.4
     - 
     - 
     - 
     - 553,500
   * - P3
     - d6830c2, flow of 0f8fd87 (Booth, no full-adder cells)
     - detailed placement
     - -1.28
     - -42.2
     - +0.40 (fast)
     - 
     - 
     - 54,915 cells at synthesis; 666,100

The record of P1 to P3 is in placement.rst, the width choice in width.rst. The
picture ``placed.png`` is P3 after detailed placement.
