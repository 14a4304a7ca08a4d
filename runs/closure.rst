Timing closure after the first routed run (C1, R40)
===================================================

What R39's misses came from
---------------------------

We read R39's worst paths again on the parasitics that ``signoff run`` extracted
(OpenSTA, slow corner, functional mode) and sorted the failing endpoints by the unit
they sit in:

.. list-table::
   :header-rows: 1

   * - group
     - setup endpoints
     - worst (ns)
   * - slicer, second stage
     - 13
     - -4.18
   * - spec_hi read data to the accumulator
     - 30
     - -1.23
   * - spec_lo read data to the accumulator
     - 22
     - -0.79
   * - separator
     - 19
     - -0.29
   * - recip word to the slicer, ``m_res_tready``
     - 8
     - -0.07

The worst path is electrical, not logic. The scan flop
``u_eq_slicer/im_re_low[15]`` (sdfxtp_1) drives 436 fF to loads about 400 um away::

    u_eq_slicer/im_re_low[15]/Q (sky130_fd_sc_hd__sdfxtp_1)   slew 6.36   delay 5.09

With an ordinary slew the gates behind it fit the period, so the slicer needs no RTL
change (plan, section RTL freeze).

Every hold miss is data into an SRAM's ``din`` pins (rx, spec_lo, spec_hi), and the
accumulator's setup misses start at the same macros. Their clock came late. The east
trunk ended at (944, 1172) um, a step short of the east column, and its last net
``clk_east`` to the two tree buffers at (1804, 500) and (1777, 1248) um was routed
round the core's edge on met1 and met2, about 2 mm further than the straight way::

    net clk_east     0.947 pF    about 6.3 kOhm (segments of 1,391 and 806 Ohm)
    tree4_1          3.82 ns
    u_rx/macro/clk0  arrives 8.60 ns after the pin, data launched at about 5 ns

The register buffer of the ``clk_core`` port had also been moved by detailed
placement from beside its pin to (617, 661) um, so the port net carried 0.29 pF and
a slew of 1.23 ns.

Clock tree fixes
----------------

The tree script (``flow/scripts/cts_prepare.tcl``) was changed for each cause:

* trunk buffers are spaced evenly, at most 600 um apart, and the last one stands level
  with the centre of the sinks that it feeds;
* no tree buffer's loads spread over more than 700 um, in either direction;
* the ports' register buffers are held at their pins (LOCKED) through detailed
  placement and freed after repair (``cts_finish.tcl``);
* global routing keeps clock nets on met3 and met4 (``set_routing_layers -clock``),
  since the flow's ``MIN_CLK_ROUTING_LAYER`` is not read by the global router.

Probe C1 (R39's placement, the new tree and global routing)
-----------------------------------------------------------

C1 ran the new tree and global routing on R39's ``3_place.odb`` at 8 threads.

.. list-table::
   :header-rows: 1

   * -
     - R39
     - C1
   * - global-route overflow
     - 0 (38.81%)
     - 0 (38.84%)
   * - setup after repair at global route (ns)
     - -0.320
     - -0.199
   * - hold at ff
     - met
     - met
   * - ``clk_core`` arrivals at the sinks, placement estimate (ns)
     - 4.58 to 5.85
     - 3.87 to 5.90

C1 was not routed in detail. Its gain is in the SRAM branches, whose detour is gone,
and it decided the next full run, R40.

R40: the fixes on a clean build
-------------------------------

R40 is main at 5015b6c (RTL f3156f3) built from an empty folder: the tree fixes and
the spare top-up after detailed placement. On this machine synthesis to the tree took
15 minutes. After the tree, repair left setup at -1.245 ns on a fine clock gate's
enable in the channel ingest (``u_chn_ingest/_107_/GATE``). Global routing converged
with no overflow::

    Total          1211571        482909           39.86%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4370901 um

Repair on global-routing parasitics took 17 minutes and ended at -0.539 ns (setup,
``u_cg_res_out/gate_cell/GATE``) and -0.632 ns (hold, from -1.560 ns), and antenna
repair then stopped the stage::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net spare_topup1_7_10_low

The top-up places each missing spare type on the free site nearest the square's
logic, so one cluster's cells stand apart and share a long tie net, which needed a
diode. Its tie nets are no longer ``dont_touch`` (5a7e853); the cells still are.

The hold misses sit on the ``busy`` branch, which clocks the sequencer and every spare
flop and so spans the whole core. Its last trunk buffer drives twelve tree buffers
over 1.28 pF with a 1.9 ns slew, and the branch reaches the spare flops 6.6 to 7.2 ns
after the clock pin (placement estimates, ``4_cts.odb``). Configuration registers
launch into the sequencer more than a nanosecond earlier, and chain neighbours among
the spare flops differ by 0.5 ns.

The respin's feasibility check (Ouray-MER respin, section Feasibility on the base
netlist) read R40's floorplan netlist and led to the last RTL change, so R40 was not
routed further, and R41 builds the frozen RTL with the top-up fix.
