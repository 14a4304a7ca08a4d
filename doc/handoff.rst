Hand-off views
==============

The chip level receives ``ouray_mer`` as a hard block: its layout, an abstract for
placement and routing, a gate netlist, parasitics and a Liberty timing model at each
corner, and one SDC for each mode. Both revisions are handed off, the base and the
metal-only respin, with the same files written by the same scripts. ``make handoff``
writes the base's views from the final database of the layout flow (``6_final.odb`` and
``6_final.gds`` of the flow variant ``base``) into ``build/handoff/base``, and the
respin's from the final database of the layout ECO (variant ``respin``) into
``build/handoff/respin``. Each folder has a manifest that names the revision, the
database and the tool that wrote each file. ``make handoff-check`` then checks the
views of each revision against each other. The views are written again only when
their database or the hand-off scripts change, like every other stage of the flow.

The figures on this page were read from the base views that ``make handoff`` wrote
from run R48C's final database in the ``make signoff`` run at commit 89da833, and from
the respin views that it wrote from variant both on R48C (run VB4, at 30e1464).
Neither database is signed off (README).

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corner or mode
     - written by
   * - ``ouray_mer.gds``
     - layout, with both SRAM macros' layouts merged in, top cell ``ouray_mer``
     - all
     - KLayout, in the flow's GDS step
   * - ``ouray_mer.lef``
     - abstract, 2,237.44 x 1,757.12 um
     - all
     - OpenROAD ``write_abstract_lef``
   * - ``ouray_mer.v``
     - flat gate netlist without supply pins
     - all
     - OpenROAD ``write_verilog``
   * - ``ouray_mer_<corner>.spef``
     - parasitics of every routed net
     - one file per corner
     - OpenROAD ``extract_parasitics``
   * - ``ouray_mer_<corner>.lib``
     - Liberty timing model of the functional mode
     - one file per corner
     - OpenROAD ``write_timing_model``
   * - ``ouray_mer_func.sdc``, ``ouray_mer_shift.sdc``
     - the block's constraints, resolved on the routed netlist
     - func, shift
     - OpenROAD ``write_sdc``
   * - ``ouray_mer_scan.txt``
     - the nine scan chains, flop by flop from ``scan_in`` to ``scan_out``
     - shift
     - the hand-off script, from the database

The netlist keeps the antenna diodes (``sky130_fd_sc_hd__diode_2``) because the SPEF
names their pins. Only fill, tap and decap cells are left out. The flow's own
``6_final.v`` drops the diodes as well, so it does not match the SPEF and is not handed
off.

The scan description lists each chain's length and its flops in shift order. In run
R39 chains 0 to 6 held 820 flops each, chain 7 held 815 and chain 8 (``clk_demod``)
held 643.

Corners
-------

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - extraction rules
     - SRAM macros
   * - ss_100C_1v60
     - ``sky130_fd_sc_hd__ss_100C_1v60``
     - max
     - typical view, 10% derate
   * - tt_025C_1v80
     - ``sky130_fd_sc_hd__tt_025C_1v80``
     - nom
     - typical view, 10% derate
   * - ff_n40C_1v95
     - ``sky130_fd_sc_hd__ff_n40C_1v95``
     - min
     - typical view, 10% derate

The extraction rules are the kit's OpenRCX rules
(``rules.openrcx.sky130A.<max|nom|min>.calibre``), the same files that sign-off reads.
Every corner is written in its own OpenROAD session with one corner loaded. With
several corners in one session, the fast model would get the slow corner's
clock-to-output delays and hide hold misses at the chip level.

Timing models
-------------

Each Liberty file holds one cell, ``ouray_mer``, with the ports of the RTL top and the
supply pins ``VPWR`` and ``VGND`` as ``pg_pin`` entries. The model is made from the
functional SDC with the built clock tree and the corner's SPEF. We read that SDC with
``set_driving_cell`` switched off, because ``write_timing_model`` would otherwise count
the clock port's driving cell into every arc. The chip level adds its own drivers.

The model contains:

- setup and hold arcs from every data input to its clock,
- clock-to-output arcs on every output, as tables over the output load,
- the insertion delay of each clock as ``min_clock_tree_path`` and
  ``max_clock_tree_path``,
- setup arcs only on ``rst_core_n`` and ``rst_demod_n`` (their hold is a false path),
- no arcs on ``scan_en`` and ``scan_mode``, which the functional mode holds at 0.

The base models of run R48C give these insertion delays from the clock port to the
registers and macros (rising edge, earliest to latest). The respin's models give the
same earliest figures to 1 ps and latest figures up to 6 ps later (3.963 ns against
3.958 ns for ``clk_core`` at ss), since the changed nets run beside some clock wires.
The tree's targets are in the
Integration notes, section Clocks.

.. list-table::
   :header-rows: 1

   * - clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk_core``
     - 3.11 to 3.96 ns
     - 1.70 to 2.20 ns
     - 1.12 to 1.44 ns
   * - ``clk_demod``
     - 1.71 to 1.88 ns
     - 0.93 to 1.03 ns
     - 0.61 to 0.68 ns

There is no Liberty model of the shift mode. Scan is timed at the chip level with the
shift SDC on the netlist and SPEF.

Constraints
-----------

The SDC files are the block's own mode files (Integration notes, sections Clocks and
Port budgets) after OpenROAD has resolved them on the routed netlist. Both are read
with the slow corner's SPEF loaded. Every port budget therefore counts from the clock
pin of one named register, the one whose clock arrival is nearest the mean of the
block's registers (``-reference_pin`` on ``set_input_delay`` and ``set_output_delay``).
A tool that reads the SDC with the netlist and SPEF gets the latency of that register
at whatever corner it loads.

.. list-table::
   :header-rows: 1

   * - assumption
     - func
     - shift
   * - ``clk_core`` period, setup uncertainty
     - 13.333 ns, 0.4 ns
     - 50 ns, 0.4 ns
   * - ``clk_demod`` period, setup uncertainty
     - 19.531 ns, 0.6 ns
     - 50 ns, 0.6 ns
   * - hold uncertainty
     - 0.05 ns
     - 0.05 ns
   * - ``scan_en``, ``scan_mode``
     - held at 0 by case analysis
     - held at 1 by case analysis
   * - port budgets
     - 8.8 ns on ``s_smp_*``, 6.0 ns on ``s_chn_*``, 6.7 ns on ``m_res_*``, 40% of
       the chain clock's period on ``scan_in`` and ``scan_out``
     - 20 ns (40% of 50 ns) on every port
   * - drive and load
     - ``sky130_fd_sc_hd__buf_4`` into every input, clocks included, and 20 fF on
       every port
     - as func
   * - on-chip variation
     - derates of 0.95 and 1.05 on cells and nets, 0.90 and 1.10 on the SRAM macros
     - as func
   * - maximum transition
     - 1.5 ns
     - as func
   * - clock crossings
     - maximum delay on the sample FIFO's crossings: 7.0 ns on the write pointer into
       ``clk_core`` with both clock latencies counted, 13.333 ns on the read pointer and
       the words with the latencies ignored; 10 ns from each reset to the other
       domain's clear synchronizer; no hold check on these
     - the FIFO bounds as func

The derates on the SRAM macros name their Liberty libraries
(``sky130_sram_*_TT_1p8V_25C_lib``), so the chip level must load the same SRAM views
as the block. These are the run-time copies that the flow writes to
``build/flow/views``.

Checks
------

``make handoff-check`` runs ``scripts/check_handoff.py`` on each revision's folder, the
respin's against the patched copy of the RTL (``make eco-rtl``). It fails on any
mismatch and on anything it cannot read or run, and on a revision whose database is
missing. ``make signoff`` checks the base's views only.

.. list-table::
   :header-rows: 1

   * - check
     - how
   * - netlist ports equal the RTL top's ports
     - port lists from Yosys (``portlist``), bit by bit with direction
   * - LEF pins equal the netlist's ports
     - signal pins by name and direction, supply pins ``VPWR`` (power) and ``VGND``
       (ground) only
   * - Liberty pins equal the netlist's ports, at each corner
     - pins by name and direction, ``pg_pin`` entries ``VPWR`` and ``VGND`` only
   * - every output has a clock-to-output arc, at each corner
     - ``rising_edge`` or ``falling_edge`` arcs
   * - clock-to-output delays in the order ff < tt < ss
     - each output's worst arc into the smallest load, rise and fall separately
   * - each SDC reads cleanly on the netlist with each SPEF
     - OpenSTA, six sessions (two modes by three corners), no warning or error, and
       no loaded net without parasitics
   * - the GDS top cell
     - exactly one top cell, ``ouray_mer``, with the LEF's outline

On the base views of run R48C all 21 checks pass. The worst clock-to-output delays
into the smallest load are 7.559 ns (ss), 4.111 ns (tt) and 2.668 ns (ff), all on
``scan_out[6]``; of the functional outputs the worst are ``m_res_tdata[14]`` at ss
(5.202 ns) and ``s_chn_tready`` at tt and ff (2.855 and 1.866 ns). In every session
3,395 drivers have no parasitics. These are outputs that reach no other pin (spare
cells, unused SRAM read bits and ``Q_N`` pins, clock tree dummy loads), which the
check allows. On the respin views of variant both on R48C all 21 checks pass too,
with the same worst delays on ``scan_out[6]`` (``m_res_tdata[14]`` 5.211 ns at ss),
and 3,347 drivers without parasitics, since the ECO connects some spare outputs.

Base and respin
---------------

The respin is made from the routed base by a metal-only ECO (Ouray-MER respin), so the
chip level can treat it as the same block with new wiring inside. The respin's views
replace the base's as a set. Mixing files of the two revisions is an error, because
the netlist, the SPEF and the Liberty models describe different wiring.

.. list-table::
   :header-rows: 1

   * - view
     - respin against base
   * - ``ouray_mer.gds``
     - the same on every layer through li1; only mcon, met1 to met5 and via to via4 may
       differ, which ``make layer-compare`` checks
   * - ``ouray_mer.lef``
     - the same outline, pins and pin order (held by the respin's sign-off); the
       obstructions cover the whole block in both
   * - ``ouray_mer.v``
     - the same ports and cell instances, since the respin adds, moves and resizes no
       cell; the spare cells that the ECO uses are connected, and nets change around
       them
   * - ``ouray_mer_<corner>.spef``
     - new parasitics for every net that the ECO routed again
   * - ``ouray_mer_<corner>.lib``
     - the same pins; delays and insertion delays may move
   * - ``ouray_mer_func.sdc``, ``ouray_mer_shift.sdc``
     - the same mode files, resolved again on the respin's netlist
   * - ``ouray_mer_scan.txt``
     - written again from the respin's database

Both revisions hold the same Liberty cell name, ``ouray_mer``, and the same library
names, so only one revision's views can be loaded in a session.

The timing figures that the chip level reads from the views move with the ECO's
wiring. The respin's column comes from variant both on R48C, its hand-off views and
its whole sign-off run.

.. list-table:: Timing of the two revisions
   :header-rows: 1

   * - figure
     - base, run R48C
     - respin, variant both on R48C
   * - insertion delays of both clocks at each corner, from the Liberty models
     - section Timing models
     - the base's earliest figures to 1 ps, the latest up to 6 ps later
   * - worst clock-to-output delay into the smallest load at each corner
     - 7.559, 4.111 and 2.668 ns (``scan_out[6]``)
     - 7.559, 4.111 and 2.668 ns (``scan_out[6]``)
   * - setup at ss, functional mode, sign-off
     - +0.016 ns (``eqs_y_word[7]`` to ``u_eq_slicer/re_re_high[20]``)
     - +0.016 ns (the base's path); the trailer bit +0.155 ns
   * - hold in the functional mode, sign-off
     - met at ss, tt and ff (+0.052 ns at ff)
     - met at ss, tt and ff (+0.052 ns at ff)
   * - port-register skew, sign-off
     - met, 0.272 ns at ss
     - met, 0.277 ns at ss

Known limits
------------

- Neither revision is signed off. The base meets every timing and electrical target
  of sign-off inside the block and stays open on the mutant check and the die-area
  goal. The respin on R48C (variant both, run VB4) does the same and is also open on a
  fault of the frozen-layer check (README, doc/respin.rst). The clock tree's
  insertion delay (4.77 ns at ss on R48C's routed tree) is over the plan's 3.5 ns, which
  the models above carry.
- The SRAM macros have a typical view only (1.8 V, 25 C). Their delays are the same
  in all three models and carry a 10% derate instead of a characterized corner, so the
  ss and ff figures that pass through an SRAM are estimates.
- The hand-off session leaves out the ports' driving cells, and its extraction was not
  compared net by net with sign-off's.
- The netlist has no supply pins. A chip-level LVS needs a netlist with ``VPWR`` and
  ``VGND`` connections, which is not written yet.
- The Liberty models cover the functional mode only.
- The LEF blocks li1 to met5 over the whole block, so nothing can be routed across it.
  The signal pins are on met3 along the west and east edges, and the supply pins on
  met4 and met5.
