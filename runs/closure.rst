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

Clock tree rework (probes CT1 to CT3)
-------------------------------------

The project's clock check (``scripts/clock_tree.tcl``) had estimated parasitics while
the clocks were still ideal, and the estimate then gives an ideal clock's nets no wire
resistance or capacitance. On R40's tree it read 5.94 ns of insertion delay and
2.38 ns of skew where the tree has 7.53 and 1.37 ns, the figures that the tree
stage's own report gives. The clocks are now propagated first (ced1874). R39's
4.12 and 1.71 ns were read the old way and are too low.

On R40's tree the latest sink of the east branch (7.11 ns) spent 0.39 ns in the port
input, 0.47 ns in the root gate, 1.83 ns in delay cells, 2.34 ns in five trunk hops of
600 um, 1.64 ns in four tree levels and 0.36 ns in the fine gate. Three of the four
tree levels were buffers with one or two loads, forced by the 700 um limit on each net
over sinks spread across the die. The ungated registers' last delay cell drove a
600 um wire and took 2.6 ns, and every other branch was delayed to match it.

The probes ran the tree and global routing on R40's placement at 8 threads on four
cores. Figures are at the slow corner on placement estimates; port registers are the
139 registers of sign-off's port-skew item, measured by our own script.

.. list-table::
   :header-rows: 1

   * - probe
     - change
     - insertion (ns)
     - skew (ns)
     - port registers, worst off their mean (ns)
     - setup after repair at global route (ns)
     - hold (ff)
     - overflow
   * - R40
     - 
     - 7.53
     - 1.37
     - 0.63
     - -0.539
     - -0.632 (slow)
     - 0
   * - CT1
     - a trunk and a root-gate copy for each of six regions of a branch
     - 8.04
     - 2.09
     - 
     - not run
     - 
     - 
   * - CT2
     - a trunk for each region from one gate, 1,200 um hops, SRAM clock pins behind
       buffers, each region balanced in front of its trunk's last buffer
     - 4.63
     - 0.69
     - 0.18
     - -0.154
     - +0.050
     - 0
   * - CT3
     - CT2, with the trunk's last buffer driving the region's tree directly
     - 4.30
     - 0.64
     - 0.13
     - -0.105 (flow's report -0.70)
     - +0.051
     - 0

CT1's 33 gate copies loaded the port net and the legalizer scattered the delay chains,
so it was dropped after the tree. CT3's report showed -0.70 ns on one slicer path
through a repair buffer driving 650 um round bank1, so CT2 (0e9f6fe) was merged and
CT3 was left for a later run. The latest sinks are now the east regions of the
``busy`` branch, whose gate drives six trunks and whose spare flops are scattered, so
the 3.5 ns target needs another level removed on the far regions.

R41: the frozen RTL
-------------------

R41 builds the frozen RTL (7d4c4aa) with the top-up fix (5a7e853) and R40's tree
scripts from an empty folder: 45,805 standard cells and the nine macros at synthesis.
Global routing converged with no overflow (37.91%), repair at global routing left
setup at -0.520 ns (``u_cg_res_out/gate_cell/GATE``) and met hold, and detailed
routing ended with no violations and no antenna nets after 1 h 22 min. R41 served as
the first database of the timing ECO. The ECO's own extraction read, before its
repair::

    slow  setup -1.219 ns (30 endpoints), hold -0.731 ns (8), 2,611 slew and 152 capacitance violations
    fast  hold -0.285 ns (32 endpoints)

R42: the reworked tree on R41's placement
-----------------------------------------

R42 is main at 11f824e, the tree of probe CT2 built on R41's placement (the placement
stages were copied, and their hashes matched). The tree stage's check read clk_core at
3.88 to 4.53 ns (skew 0.65 ns) and clk_demod at 1.99 to 2.19 ns (0.20 ns). Global
routing had no overflow (37.41%, 4.15 m), repair at global routing left -0.124 ns of
setup and met hold, and detailed routing ended clean. ``make signoff`` then ran the
finishing steps, the whole sign-off run and the project's checks.

.. list-table::
   :header-rows: 1

   * - item at ss, functional mode
     - R39
     - R42
   * - setup
     - -4.184 ns, 101 endpoints
     - -0.864 ns, 14 endpoints (``eqs_y_word[13]`` to ``u_eq_slicer/re_re_high[21]``)
   * - hold (ss, tt and ff)
     - -2.657 ns at ss, -0.964 ns at ff
     - met
   * - port-register skew
     - 2.77 ns, 21 of 139 registers over 0.5 ns
     - met
   * - slew and capacitance
     - 1,808 and 152 pins over
     - 2,346 and 147 pins over
   * - routed wire length
     - 3.41 m
     - 3.33 m

The whole run gave ``SIGNOFF FAIL`` with 23 checks passed. ``record`` failed because
the figures moved from R39's record. Open remain the slack (setup above, and in shift
mode hold and removal at the reset synchronizers, -0.886 and -0.599 ns at ss), the
clocks (the clock pins of six reset synchronizer flops reach 367 ps of slew at tt,
against 150 ps; they hang on the tree builder's tree for the ungated registers), the
electrical limits, the SDC's scan port budgets and the mutants (25 of 30, the same
five survivors). The shift-mode misses come from the raw resets, which scan mode hands
to the flops: their input delay is counted from the mean clock arrival, and these
flops see the clock later than the mean. Of the project's checks, the clock tree
(4.53 ns of insertion delay against 3.5 ns) and the spares (square 7,10 without a
scan flop after placement, and squares 6,10 and 7,10 short of five types in the final
database, where repair and the tree added logic) fail. The layout is
``routed_r42.png``.

R42E: the timing ECO on R42
---------------------------

R42E is R42's routed database taken through the timing ECO of cfadc80 (``make eco``,
flow/scripts/eco_timing.tcl) and then the finishing steps, the whole sign-off run and
the project's checks (``make signoff``). The ECO extracts both corners from the routed
wires (OpenRCX, max and min rules), repairs slew, capacitance, setup and then hold on
those parasitics, legalizes only the new and resized cells, routes again what changed
and repeats antenna repair until it is clean. It added 146 cells and resized 117,
moved no other cell, and took 35 minutes at 8 threads. Its own extraction read:

.. list-table::
   :header-rows: 1

   * - corner
     - before the ECO
     - after the ECO
   * - slow, setup
     - -0.861 ns, 13 endpoints
     - -0.052 ns, 3 endpoints
   * - slow, hold
     - +0.166 ns
     - +0.166 ns
   * - fast, hold
     - +0.012 ns
     - +0.050 ns
   * - slow, slew and capacitance violations
     - 2,354 and 147
     - 51 and 3

The whole sign-off run on R42E confirms it::

    setup/func/ss_100C_1v60: -0.054879 ns (at least 0), u_eq_slicer/im_im_high[0]$_DFFE_PP_/Q
        to u_eq_slicer/grid_re[8]$_DFFE_PP_/D; 4 of 16511 endpoints miss, by 0.1013 ns in all
    slew/func/ss_100C_1v60: 45 pins over; worst ANTENNA_1686/DIODE 1.905 ns (at most 1.5)
    capacitance/func/ss_100C_1v60: 3 pins over; worst u_fft_butterfly/_08209_/X 373.1 fF

Hold is met in the functional mode at every corner, and the port-register skew is
met. The run gave ``SIGNOFF FAIL`` with 23 checks passed, and ``record`` failed only
because the figures had moved from R39's. A second whole run with ``--record`` on the
same database renewed ``runs/signoff.csv`` and ended ``SIGNOFF OPEN``: everything
that failed is on the pending list. DRC, LVS, antennas, static IR drop (0.85%) and
gate-level simulation pass. Of the project's checks, six of eight pass, with the
clock tree's insertion delay and the spares as in R42, and ``make handoff-check``
passes 21 of 21 on R42E's views.

What remains is small and has known causes: four slicer endpoints 55 ps short, slew
at antenna diodes that the ECO's last antenna rounds added after its repair, the raw
resets in shift mode, the clock-pin slew of six reset synchronizer flops, and the
clock tree's insertion delay. The next ECO round should repair once more after its
antenna rounds. The shift-mode reset paths need a constraint change (the reset ports'
minimum input delay in shift mode, with its reason), which changes the synthesis hash
and so needs a full run.

Wire parasitics: why repair missed R42's slews
----------------------------------------------

R42 reached sign-off with 2,346 pins over the slew limit at ss although repair at
global routing had reported every slew fixed. The worst were long nets::

    u_fft_agu/_0939_/A1        3.461 ns   (bank1_rd_data[10]: sdfxtp_4, 20 pins, 15 diodes)
    _480_/A2                   3.130 ns   (net9184: buf_4 to one gate 1,005 um east, same row)
    u_eq_slicer/_18899_/C1     2.941 ns   (u_eq_slicer/_09602_: nand2_2, 5 pins)

Placement estimates with the platform's wire figures put these pins at 1.13, 0.79 and
0.83 ns. Two things separate them from sign-off. First, detours: net9184 spans 1,005 um
but its global route (and then its detailed route, 3,190 um) leaves the full
horizontal channel above the twiddle SRAM, runs up the west margin to the north strip,
east along the die's top edge and back down, and u_eq_slicer/_09602_ (HPWL 539 um)
is routed 1,948 um through the south strip. Second, the wire figures: fitted by least squares
over 50 of R42's routed nets (every 97th net, those over 150 um whose name the slow
SPEF's name map gave, with ``report_wire_length`` by layer), the extracted resistance per micron on met1 and met2 is 2.55 ohm with vias and
pin access, where the platform's figure is 0.89, and the capacitance is 1.22 times
the platform's (0.199, 0.192, 0.235 and 0.190 fF/um on met1 to met4). Both the
resistance and the capacitance that repair saw were too low, by about three times
in their product on a long met1 and met2 net.

The flow now reads ``flow/scripts/set_rc.tcl`` (``LAYER_PARASITICS_FILE``) in every
stage from the floorplan on: at the slow corner the maximum rules' wire resistance
(1.665 ohm a micron on met1 and met2), sign-off's cut resistances and the fitted
capacitance, and at the fast corner the minimum rules' resistance. The fit's 2.55 ohm
counts the vias, which the estimates add on their own, and a first try with it in R43
started repair at global routing at -1.62 ns on 465 endpoints. Placement estimates use 1.77 ohm and 0.203 fF a micron,
the median of the 26 sampled nets over 300 um. Repair keeps a fifth of the slew and capacitance
limits in hand (``SLEW_MARGIN``, ``CAP_MARGIN``) and 0.1 ns of setup
(``SETUP_SLACK_MARGIN``). The ECO and the project's clock and power scripts read the
same file.

With the new figures, repair at global routing on R43 found 1,080 slew and 518
capacitance violations (R42: 793 and 285) and inserted 1,733 buffers, after which the
flow's incremental route of the repaired nets ran out of tracks::

    [ERROR GRT-0116] Global routing finished with congestion.

The repair at global routing moved into the project's hook (``SKIP_INCREMENTAL_REPAIR``):
its incremental routes may overflow, and every net is then routed again with the 50
congestion iterations.

The ECO's second round
----------------------

The ECO now runs two rounds, the second on the first round's database and extraction,
so that the slews at the diodes and rerouted nets of the first round's antenna rounds
are repaired. The first try of a second round on R42E's database stopped at the
repair with ``[ERROR EST-0104] inconsistent parasitics state``. Probes narrowed it to
``remove_fillers``: the fillers that the ECO itself places at its end, removed after
the parasitics are set up, stop the repair, while the flow's fillers do not. The
fillers now go right after the database is read.

Probe CT4: clock-pin slew at the reset synchronizers
----------------------------------------------------

Sign-off on R42E found six clock pins over the 150 ps limit at tt, worst
``u_clear_core/other_reset_sync/stage2`` at 372 ps. These are the ungated registers of
``clk_core``: the four reset synchronizer flops at the west edge and two flops of the
sample ingest (``fifo_ready``, ``awake``) at x = 1,200 um. All six hung on one net below
the port's register buffer, and the tree builder made one H-tree over them with its
branch buffers at x = 314 and 868 um. The second of these clocked
``other_reset_sync/stage2``, 840 um away.

The tree script (``flow/scripts/cts_prepare.tcl``) now merges the nearest ungated
registers into groups of up to 32 fF, the fine gates' load, and gives each group a
clkbuf_16 at its centre and a net of its own for the tree builder. On R42's placement
that makes three groups: the west synchronizers of each clock, and the two ingest
flops. Only the tree stage's hash changes.

CT4 ran the tree stage alone on a copy of R42's ``3_place.odb`` at 2 threads. The
placement stages were not rebuilt: their ``.hash`` files were rewritten with this
branch's hashes at ``FLOW_THREADS=2``, which differ from R42's because the thread
count, the spare script of 424d998 and the constraints of 38b810a enter them. The
same stage with the old script (row "before") reproduced R42's tree figures exactly.
Slew is at tt and arrival at ss, both on placement estimates with propagated clocks.
The port registers are the 138 registers of the probes' own port-skew script, which
reports the largest distance from the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - tree stage on R42's placement
     - before
     - CT4
   * - worst clock-pin slew at tt
     - 284 ps (``other_reset_sync/stage2``), 3 pins over 150 ps
     - 111 ps, none over
   * - ``clk_core`` insertion delay, skew
     - 3.88 to 4.53 ns, 0.65 ns
     - 3.90 to 4.54 ns, 0.64 ns
   * - ``clk_demod`` insertion delay, skew
     - 1.99 to 2.19 ns, 0.20 ns
     - 1.97 to 2.17 ns, 0.20 ns
   * - port registers, worst off the mean
     - 0.345 ns
     - 0.354 ns
   * - setup after the tree stage's repair
     - -0.623 ns (``u_chn_ingest/_107_/GATE``)
     - -0.599 ns (same endpoint)
   * - hold after repair, hold buffers
     - +0.052 ns, 137
     - +0.051 ns, 133

Placement estimates read less than routed wires: the same pin read 284 ps here and
372 ps at sign-off. The new groups stand within 60 um of their flops, so the routed
slew should stay close to the estimate, but that is not checked until a routed run.
A first version halved the registers by place, as the fine gates' split does, and cut
the four ``clk_core`` synchronizer flops three to one; it fixed the slew as well but
left ``u_rst_core/stage2`` alone on its buffer, two buffer levels earlier than its
first stage.

R43: the wire figures on a clean build, stopped at global routing
-----------------------------------------------------------------

R43 built main from synthesis with the spare-square fix, the new shift-mode reset
constraint and the first wire figures (met1 and met2 at the fitted 2.55 ohm a
micron). Global routing converged with no overflow (39.22%); repair at global routing
then found 1,080 slew and 518 capacitance violations and added 1,733 buffers, and its
setup repair started at -1.618 ns on 465 endpoints and ended at -0.259 ns (with the
0.1 ns margin) after 16 minutes. The flow's incremental route of the repaired nets
stopped the first try with ``GRT-0116``. In the second, the project's hook let the
incremental routes overflow and routed every net again with the congestion
iterations: no overflow (38.89%), but the estimates on the new routes read::

    After the repair at global routing, slow corner: setup -1.709 ns, hold -2.749 ns
    After the repair at global routing, fast corner: setup 3.188 ns, hold -0.782 ns

The worst hold path at ss had the busy branch's trunk2 at 3.48 ns behind a 0.84 pF
trunk net, so the reroute had taken clock trunks round the channels. R43 was stopped
there. The resistance on met1 and met2 went back to the maximum rules' figure, since
the fit counted the vias twice, and the hook now keeps the incremental routes of the
repaired nets and counts what they overflow. On R42E's routed and extracted database
the project's clock check reads clk_core at 4.007 to 4.908 ns (skew 0.900 ns) and
clk_demod at 2.018 to 2.249 ns (0.231 ns), against 4.53 and 0.65 ns on placement
estimates after the tree.

Insertion delay (probes CT5 to CT13)
------------------------------------

These probes ran on commit c8bb60a, which R44 does not contain: R44 was already past
its tree stage, and its tree is CT4's (049fc59).

After CT4 the latest sinks of ``clk_core`` on R42's placement were the far regions of
the ``busy`` branch. That branch clocked the sequencer and all 336 spare flops of the
square clusters, so it had six regions, each a full trunk, with two tree levels over
scattered flops. In these probes the tree stage moves each square cluster's spare flop to the leaf
of the nearest flop behind a fine gate of ``clk_core`` (CT5). The resettable flops
beside the slicer and the trailer mux stay on the ``busy`` branch, since the respin's
overload flag is built from them and must clear after a trailer whatever the slicer's
gate does. Every gate is open in scan mode, so the chains still shift. The probes' floorplan check holds the slicer and trailer groups' flops to the busy gate and the other
spare flops to its clock, and it was seen to fail on a database with one of each
moved elsewhere.

CT6 to CT8 were run on R42's placement with the platform's wire figures, as CT4 was.
Then the flow took sign-off's slow-corner wire figures (``flow/scripts/set_rc.tcl``,
586eb77), this branch was rebased on it, and the remaining probes ran on the new base
placement R43 (main at 640ae77, clusters held inside their squares). The R43 copies
had their placement hashes rewritten for ``FLOW_THREADS=2`` in the same way; at 8
threads this branch's hashes equal R43's. "Before" on R43 is R43's own tree stage at
8 threads.

.. list-table::
   :header-rows: 1

   * - probe
     - change
     - ``clk_core`` (ns)
     - skew (ns)
     - setup after repair (ns)
     - hold buffers
   * - R42 before
     - 
     - 3.88 to 4.53
     - 0.65
     - -0.623
     - 137
   * - CT5
     - CT4, spare flops on local leaves
     - 3.72 to 4.31
     - 0.59
     - -0.583
     - 98
   * - CT6
     - CT5, leaf buffers up to 300 fF
     - 3.75 to 4.39
     - 0.64
     - -0.485
     - 115
   * - CT7
     - CT5, trunk hops up to 2,200 um
     - 3.42 to 3.93
     - 0.51
     - -0.560
     - 74
   * - CT8
     - CT5, trunk hops up to 3,000 um
     - 3.47 to 4.13
     - 0.66
     - -0.312
     - 146
   * - R43 before
     - main's tree scripts
     - 4.10 to 4.71
     - 0.62
     - -0.968
     - 154
   * - CT4
     - ungated register groups
     - 4.18 to 4.75
     - 0.57
     - -1.190
     - 140
   * - CT7
     - as above
     - 3.91 to 4.52
     - 0.62
     - -1.233
     - 118
   * - CT9
     - CT5, balance target fixed
     - 4.00 to 4.54
     - 0.55
     - -1.310
     - 126
   * - CT10
     - CT9, trunk hops up to 1,800 um
     - 3.97 to 4.54
     - 0.56
     - -1.384
     - 100
   * - CT11
     - CT9, upper tree levels up to 500 fF over 1,600 um
     - 4.03 to 4.57
     - 0.54
     - -1.319
     - 103
   * - CT12
     - CT9, trunk hops up to 2,200 um
     - 3.92 to 4.50
     - 0.58
     - -1.175
     - 118
   * - CT13
     - CT9, regions split until each spans at most 900 um
     - 3.96 to 4.42
     - 0.46
     - -1.360
     - 99

``clk_demod`` read 2.06 to 2.33 ns (0.27 ns) with CT9 and at most 2.36 ns in the other
probes on R43, against 2.09 to 2.35 ns before. The worst setup endpoint after the tree stage's repair is in every
row the same fine gate enable, ``u_chn_ingest/_107_/GATE``, on the path from
``s_chn_tvalid``, whose 6 ns input delay counts from the mean clock arrival while the
gate sees the clock a gate's delay before its flops. Its slack follows the small
differences in region balance between the rows (-0.868 ns on R43's own tree and
-1.341 ns with CT9, read in a session of our own). On R42E sign-off found no setup
miss over 55 ps, so this path is no worse than that there; why the flow's figure is so
much lower was not looked into.

With the new wire figures a 2,200 um hop broke the slew limit, and the tree builder's
clock net repair put a buffer into the two longest (CT7, CT12), which took most of
the gain that CT7 showed on R42. CT10 and CT12 gain 0 and 0.04 ns over CT9 with
longer hops that are closer to the slew limit before any detour of routing, so the
hop length stays at 1,200 um. CT9 also shows the balance fix. Before it, each round
padded toward the latest mean of that round, and a region that came out late raised
every other region in the next round; on R43 the padded regions then ended up to
0.15 ns above the latest bare region.

CT13 gives each part of a wide region its own trunk, so that all but one region need
a single tree level. It gains 0.12 ns over CT9 but builds 66 trunks with 160 buffers
against 30 with 74, most of them through the channels, and was not taken without a
routed run to show what the extra clock wire costs.

CT9 is the result: 4.54 ns and 0.55 ns of skew against 4.71 and 0.62 ns before, on
R43 at the tree stage. The port registers read 0.396 ns off the mean at most (0.432
before), the worst clock-pin slew at tt is 116 ps with none over 150 ps (390 ps and six
pins before, on the new wire figures), and hold is met after repair.

The 3.5 ns target is not met. The latest bare region of CT9 is the ``u_cg_east``
branch's east-north region, whose sinks are the north macro row's read capture
registers. Its latest sink takes::

    port to root gate     0.40 ns   (input transition and port net)
    root gate             0.58 ns
    three trunk buffers   1.87 ns   (beside the gate, then two hops of about 1,040 um)
    two tree levels       1.11 ns
    fine gate             0.40 ns   4.46 ns in all

With root gates at the west edge, as the plan places them, a far region needs three
trunk buffers with the present wire figures. Two tree levels follow, because a region
of 730 by 860 um spans more than one clkbuf_16 drives within its load. The target
needs about two of these stages fewer at the far regions, which would mean root gates
nearer the die's centre or another division of the far regions into trunks, and
neither was tried here. All figures are placement estimates at the tree stage, not
routed.

CT9 was taken on through global routing (``5_1_grt``, 2 threads, 38 minutes) and is
compared with R43's own global routing at 8 threads, which started from the old tree.

.. list-table::
   :header-rows: 1

   * - global routing on R43's placement
     - R43
     - CT9
   * - overflow
     - 0 (38.89%)
     - 0 (38.35%)
   * - wire length
     - 4.32 m
     - 4.28 m
   * - setup after repair
     - -0.259 ns (``u_eq_slicer/im_re_high[20]``)
     - -0.139 ns (``u_power_acc/hi_wr_data[29]``)
   * - hold after repair
     - -0.369 ns (``u_rx/p1_rdata[11]/SCD``)
     - +0.051 ns, 93 hold buffers
   * - antenna nets left
     - 3
     - 2

Not checked: detailed routing, extraction and sign-off's clock checks on a CT9 tree.
The floorplan check on CT9's tree-stage database fails in squares 6,10 (no spare
buffer) and 7,10 (no spare scan flop). Square 7,10 fails already on R43's
``3_place.odb``. In 6,10 the cluster starts 3 um below the square's top edge and half
of its spares, the buffers among them, stand above it. The one spare buffer left
inside, from the top-up, stood 0.3 um below the edge and was moved 2.7 um upward by
the tree stage's legalization.

Closure by class: setup, shift mode, spares
-------------------------------------------

Setup. The slicer's second stage (``im_im_high`` to ``grid_re`` in R42E) is a
four-operand add of 32 bits and a rounding, about 20 cells deep, and at ss its cells
alone take about 9.5 ns of the 13.3 ns period. In R42E's final database the path
runs from (865, 324) down to the south strip at (876, 84) and (930, 79), back up to
(841, 305) and (759, 340), and on to (736, 593) and (624, 642): five repair buffers
carry it over these hops (2.3 ns between them). The slicer's 11,315 cells span
145 to 868 um in x and 41 to 1,229 um in y, the whole west half, so the stage's
cells sit wherever the placer found room beside three macros. The flow's repair did
not see how long these wires are (section Wire parasitics); with the new figures and
the 0.1 ns margin it works on the path before routing, and the ECO's second round
again after the antenna rounds. No RTL change was made: retiming the stage would also
move the respin's overload patch, which edits the same module.

Shift mode. Scan mode hands the raw resets to the flops, and their input delay counts
from the mean clock arrival, so R42E missed hold by 0.889 ns and removal by 0.610 ns
from ``rst_demod_n`` and ``rst_core_n`` to the clear synchronizers. The tester holds
both resets high for the whole shift, since a reset asserted then would clear the
chains; ``constraints/shift.sdc`` now says so with ``set_case_analysis 1`` on both
ports, the scan shift testbench drives them high, and the interface page states it
(Test mode). Functional mode is unchanged. ``signoff run --only timing`` on R42E's
database with the new constraints (commit 8610c47) passes ``sdc`` (the scan ports'
functional budgets, now from the chain clock's period), ``constrained`` and
``exceptions``, and in ``slack`` leaves only the functional setup miss of R42E::

    fail setup/func/ss_100C_1v60: -0.054879 ns (at least 0), u_eq_slicer/im_im_high[0]
        to u_eq_slicer/grid_re[8]; 4 of 16511 endpoints miss

Hold and removal in shift mode pass at every corner.

Spares. The clusters are now held inside their squares (424d998), but R44's placement
still fails square 7,10::

    [WARNING FLW-0954] square 7,10 has no free site for spare_topup1_7_10_2_sdfxtp_1
        (43.7 um of free row, cell 9.66 um)
    spares: 120 of 121 squares of 150 um that hold logic have every type
    spares: square 7,10 lacks scan_flop

The square is a sliver of rows beside bank0 with 28 logic cells, whose free row is in
pieces shorter than a scan flop, so the top-up after detailed placement cannot place
one there. The cure would be a site made free in that sliver before legalization,
which needs a new placement; it was not run.

R44: the closing build
----------------------

R44 was started from an empty build folder with ``make signoff`` at 6ea74bb and stopped
at global routing twice: the first hook left six horizontal tiles one track over after
the repair's incremental routes, and detailed routing refuses a database with any
overflow (``grt::have_routes``); the second routed the nets through those tiles again
five times with the overflow unchanged, and a change of the layer adjustments inside
the session did not act. From 8610c47 (met1 and met3 adjustments 0.15 and 0.02 from
the start, as the router advised with GRT-0704) the build was resumed at global
routing; the stages before it are unchanged by the later commits, so a build from
empty at 8610c47 repeats them. The tree stage read clk_core at 4.18 to 4.75 ns (skew
0.57 ns) and clk_demod at 2.09 to 2.36 ns on placement estimates. Global routing::

    Total          1243732        467596           37.60%             0 /  0 /  0
    [INFO RSZ-0038] Inserted 1616 buffers in 940 nets.
    After the repair at global routing, slow corner: setup -0.240 ns, hold 0.141 ns
    After the repair at global routing, fast corner: setup 3.113 ns, hold 0.037 ns

The repair's incremental routes left no overflow, and antenna repair with the ratio
margin added 6,700 diodes and 720 jumpers in five rounds (R42: about 7,600 diodes).

R44's routed database before the ECO (sign-off's rules, the ECO's own extraction)::

    slow  setup -0.761 ns (5 endpoints), hold -2.050 ns (281), 106 slew and 6 capacitance violations
    fast  hold -0.832 ns (285)

The hold misses come from the clock tree. On the worst, the capture clock reaches
``clock_delay_23`` 3.6 ns after ``clk_res_out_east_north_trunk1``: the trunk's net
``clk_res_out_east_north_trunk2_in`` (24 pins, 1,170 um along the middle channel) was
routed over 4,308 um, 2,463 um of it on met1, and its global route already had
2,760 um of met1 guides (R42: 798 um). ``set_routing_layers -clock met3-met4`` does not
keep the global router's clock nets off met1, and with met1 keeping more of its
capacity in R44 the router took more of it for this trunk. The ECO's first round
repaired setup and hold on the extraction (171 cells added, 6 resized) but cannot
shorten the trunk. Clock nets need their own route before the signal nets, or a
layer rule that the router keeps; this was not tried.

R44's ECO, its own extraction after each round::

    figure (slow unless named)      before   round 1   round 2
    setup worst slack (ns)          -0.761    +0.047    +0.047
    setup violating endpoints            5         0         0
    hold worst slack (ns)           -2.050    +0.011    +0.202
    hold violating endpoints           281         0         0
    fast hold worst slack (ns)      -0.832    +0.053    +0.053
    pins over the slew limit           106        73        69
    pins over the capacitance limit      6         2         0
    fast pins over the slew limit       48        23        23

Round 1 added 171 cells and resized 6; round 2 added 2 and resized 2. The slew pins
that remain are ones that repair_design leaves alone. Three tries of the ECO stopped
before it ran through, each on R44 itself: the database's global routes loaded after
the repair were routed again among the unlegalized new cells (GRT-0116), and with the
incremental route started after the repair, 43 new nets had no global route
(FLW-0010). The incremental route now starts before the repair and the routes are
loaded before it.

The worst of the slew pins left after round 2 are the input of ``clock_delay_23`` and
21 antenna diodes on the same met1 clock trunk net, at 4.31 ns: the trunk's route
broke the antenna rule where it ran on met1, antenna repair put diodes on it, and the
repair leaves clock nets to the tree.

R44's whole sign-off run
------------------------

``make signoff`` went on to the finishing steps, the whole ``signoff run`` and the
project's checks. The run gave ``SIGNOFF FAIL`` with 23 checks passed::

    PASS  slack items: setup/func/ss_100C_1v60 +0.046667 ns, every setup and hold item in
          both modes at ss, tt and ff (worst hold +0.013389 ns at tt)
    fail  pending/*: nothing fails under the pending row ouray_mer:slack: remove the row
    fail  port_skew/func/ss_100C_1v60/clk_core: 2.4762 ns (at most 0.5),
          u_res_out/m_res_tlast$_DFFE_PN0P_/CLK at 7.08, mean 4.603; 48 of 138 port registers over
    fail  slew/func/ss_100C_1v60: 69 pins over; worst ANTENNA_5080/DIODE 4.313 ns (at most 1.5)
    fail  all: 83.333 % (at least 85), 25 of 30 caught
    fail  die_area_um2: 3.9408e+06 (at most 3.41e+06)

The slack row left signoff/pending, and ``record`` failed only because the figures had
moved from R42E's (hold -0.889 to +0.013 ns, cell area, one more exception). DRC, LVS,
antennas, routing, IR drop (0.86%), equivalence, gate-level simulation and the clock-pin
slew (105.6 ps at tt) pass. The project's checks on the final database with sign-off's
slow SPEF::

    clock_tree: clk_core 6594 sinks, arrival 4.265 to 7.493 ns, insertion delay 7.493 ns, skew 3.228 ns
    clock_tree: clk_demod 643 sinks, arrival 2.018 to 2.344 ns, skew 0.326 ns
    spares: 2416 spare cells, 3.62% of 605667 um2; 117 of 128 squares have every type
    gated_flops: 99.9% of 7219 flops; idle_power: idle 5.1% of full load; scan_shift: PASS
    density, x_reset (RTL and netlist): PASS

R44 closes setup and hold, the shift-mode resets, the scan ports' budgets and the
reset synchronizers' clock-pin slew. What it leaves open comes mostly from one clock
trunk on met1 (port-register skew, the routed tree's insertion and skew, most slew
pins), then the tree's insertion delay itself, the spares, the mutants and the die
area. The worst setup path is in ``runs/worst_paths_r44.txt``.

A second whole run with ``--record`` on the same database (4 threads, beside the first)
renewed ``runs/signoff.csv`` and ended ``SIGNOFF FAIL`` on slack alone, for the same
pending row, which that checkout (1936ae8) still had; ``record`` passed there, and
every other verdict was as in the first run.

Clock trunks in global routing (R44 read again)
-----------------------------------------------

R44's worst clock net did not come from repair or from its 22 antenna diodes alone. We
ran the global router again on R44's ``4_cts.odb`` with the project's hook and the SDC
loaded, so that it found its 2,837 clock nets as in the flow, and stopped before any
repair. Its routes already took the 2-pin trunks through met1 and round the channels::

    net                                   span (um)   guides (um)   met1 (um)
    clk_centre_centre_north                    807          3,098      1,167
    clk_fft_east_north_trunk2_in               897          3,892        794
    clk_busy_east_north_trunk2_in            1,015          4,333        628
    clk_res_out_east_north_trunk2_in         1,172          1,856        571

So ``set_routing_layers -clock met3-met4`` does not hold the router's clock nets, and
congestion alone sends a trunk round the macros. The antenna repair then put diodes at
the far end, routed the net again, found it longer and added more (22 on
``clk_res_out_east_north_trunk2_in`` in R44, 2,760 um of met1 in all).

The fix gives each trunk a non-default rule before global routing: 1 um wide with
0.6 um spacing on met1 and met2, the default on met3 and met4. A trunk is a clock net
that drives no register or macro and spans at least 150 um. To the global router each
met1 or met2 tile then costs such a net several tracks, so it keeps to met3 and met4.
The hook takes the rule off again at the end of global routing, and the detailed
router draws the trunks at the default width inside their guides. On R44's tree the
rule halved the trunks' met1 and met2 at the same overflow (0) and wire length.

We also tried OpenROAD's other global router (``global_route -use_cugr``) on the same
tree. It ended with 58,875 overflow, so it was dropped.

R45: trunk rule, CT9's tree, spares in every square, vias inside pins
---------------------------------------------------------------------

R45 was built with ``make signoff`` from an empty folder at 8 threads. Synthesis to
placement ran on ac40088; make was then stopped and started again on f2fcb37, which
brings CT9's tree scripts (c8bb60a: the square clusters' spare flops on local leaves,
region balance toward a fixed target) and leaves the earlier stages' hashes as they
were, so only the tree stage and what follows ran on it. It has four changes against
R44:

- the trunk rule in global routing (section above);
- CT9's tree;
- spare clusters also in every square with at least 200 um of free row, and spares
  that a full square lacks are put over its working cells, which legalization then
  moves aside (square 7,10: ``spare_topup1_7_10_2_sdfxtp_1``);
- every li1-to-met1 via inside its pin's li1 (``VIA_IN_PIN_MIN_LAYER`` and
  ``_MAX_LAYER`` = li1, in detailed routing and in the ECO), for the respin.

Its first ECO try stopped at once with ODB-1005: the ECO read the global-routing hook,
whose ``create_ndr`` met the rule already in the routed database. The ECO and the
respin now read ``flow/scripts/routed_settings.tcl``, which skips the create and
takes the rule off the trunks again.

.. list-table::
   :header-rows: 1

   * - figure (ss unless named)
     - R44
     - R45
   * - ``clk_core`` at the tree stage (estimates)
     - 4.18 to 4.75 ns, skew 0.57 ns
     - 3.91 to 4.50 ns, skew 0.59 ns
   * - global routing: overflow, time
     - 0 (37.60%), 35 min
     - 0 (36.64%), 16 min
   * - trunks' met1 and met2 guides
     - 28,573 and 32,189 um
     - 10,985 and 15,139 um (worst net 417 um of met1)
   * - setup, hold after the repair at global routing
     - -0.240, met
     - -0.154, +0.200 (fast +0.051)
   * - detailed routing
     - 0 violations
     - 0 violations
   * - before the ECO (extraction): setup, hold
     - -0.761, -2.050 (281 endpoints)
     - +0.190, +0.061 (fast -0.017, 1 endpoint)
   * - before the ECO: slew pins at ss, at ff
     - 106, 48
     - 121, 0
   * - after the ECO: setup, hold, slew pins
     - +0.047, +0.011, 69
     - +0.189, +0.233 (fast +0.050), 12

The whole sign-off run on R45 (``SIGNOFF FAIL``, 24 checks passed) passed slack in all
42 items (setup +0.188 ns at ss, worst hold +0.046 ns at ff) and, for the first time,
every clock item: the port-register skew is 0.267 ns at ss against 0.5 ns (R44: 2.476),
and the worst clock-pin slew at tt is 112 ps. ``clocks`` failed only on the pending row
that asked to be removed. Still open were the 12 slew pins, the mutants and the
die-area goal; ``record`` failed because the figures moved::

    PASS  slack        42 of 42 items passed
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row ouray_mer:clocks: remove the row
    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 12 pins over; worst ANTENNA_2439/DIODE 1.681 ns (at most 1.5)

The 12 pins are one net, ``u_res_out/net11646``: a placement buffer (``buf_6``) drives
a 600 um hop with 0.39 pF of wire and eleven antenna diodes. The ECO's
``repair_design`` estimates every net it reads from placement, so it never saw this
one. The ECO now first sizes up the buffer or inverter of each non-clock net that the
extraction shows over the limit, one step at a time, before the estimates are made (the
first try, with the estimates already in place, stopped with EST-0104). On R45's
database with sign-off's SPEF two steps to ``buf_12`` left no pin over. R45B is R45
with this ECO, run again from R45's routed database.

R45B: the closing base
----------------------

R45B (e3dc414) ran the ECO again on R45's routed database. The ECO's first round sized
``u_res_out/place11647`` from ``buf_4`` (``buf_6`` after repair) to ``buf_8``, and the
second round, on the first round's extraction, to ``buf_12``; ``scan_in5_buffer`` and
``place9454`` were sized too. After the second round no pin was over the slew limit at
ss or ff, with setup +0.189 ns and hold +0.233 ns (ff +0.050 ns).

The whole sign-off run on R45B passed every check but four: ``clocks`` and
``electrical``, whose every item passed, failed only on their pending rows (removed
since); ``record``, since the figures moved; and the open mutants and die-area goal.
A second whole run with ``--record`` and the new pending list (4 threads) renewed
``runs/signoff.csv`` and ended::

    SIGNOFF OPEN ouray_mer (not signed off): 26 passed; open: mutants, goals

The project's checks on R45B's final database with sign-off's slow SPEF::

    clock_tree: clk_core 6636 sinks, arrival 3.863 to 4.702 ns, insertion delay 4.702 ns, skew 0.839 ns
    clock_tree: clk_demod 643 sinks, arrival 1.953 to 2.301 ns, skew 0.348 ns
    spares: 2727 spare cells, 4.10% of 603075 um2; 125 of 128 squares have every type
    gated_flops: 99.9% of 7261 flops; idle_power: idle 6.3% of full load
    scan_shift, density, x_reset (RTL and netlist): PASS

``make handoff-check-base`` passed 21 of 21 checks on R45B's views.

The clock tree is much closer than R44's (7.49 ns and 3.23 ns), but 3.5 ns and 0.7 ns
are not met; the cause is the one found with CT9 (section Insertion delay). The three
spare squares that fail each held every type after placement (``make spares`` on
``3_place.odb``: 121 of 121). Reading the stage databases showed one spare of each
moved across the square's edge by the tree stage's or global routing's legalization:
``spare_6_10_21_sdfxtp_1`` (6,10 to 6,11), ``spare_7_10_1_nand2_1`` (7,10 to 7,11) and
``spare_8_2_8_nand2_2`` (8,2 to 9,2). Holding the spares in place after the top-up
(placement status FIRM) keeps them there through global routing (probe SF, below). The worst setup path
is in ``runs/worst_paths_r45b.txt``.

Probe SF: spares held after the top-up
--------------------------------------

SF (branch ``spares_firm``) sets every spare FIRM at the end of the top-up, so that
the tree stage's and global routing's legalization place other cells round them. It
ran on R45B's global placement (the stages to ``3_3_place_gp`` copied, same hashes)
through global routing at 8 threads. ``make spares`` on its databases::

    4_cts.odb:   128 of 128 squares of 150 um that hold logic have every type, 4.54%
    5_1_grt.odb: 128 of 128 squares of 150 um that hold logic have every type, 4.10%

Global routing ended with 0 overflow (36.71%, 4.14 m), and after its repair setup was
-0.117 ns and hold +0.225 ns at ss (R45: -0.154 and +0.200 ns). The tree read
3.87 to 4.47 ns and 0.60 ns of skew at the tree stage (R45: 3.91 to 4.50 ns). SF was
not routed in detail, so the spares of a final database with this change are not yet
measured; the ECO legalizes only the cells that it adds or resizes.

R46: the closing base
---------------------

R46 was built with ``make signoff`` from an empty build folder at 8 threads on d966e3f,
which is R45B's flow with the spares held in place after the top-up (probe SF). Its
stages up to global routing reproduced SF's figures exactly, as they should at a fixed
thread count: 0 overflow (36.71%), setup -0.117 ns and hold +0.225 ns at ss after the
repair at global routing. Detailed routing reached 0 violations in 37 minutes, and the
whole stage, with two antenna rounds that added 21 diodes, took 60 minutes.

.. list-table::
   :header-rows: 1

   * - figure (ss unless named)
     - R45B
     - R46
   * - ``clk_core`` at the tree stage (estimates)
     - 3.91 to 4.50 ns, skew 0.59 ns
     - 3.87 to 4.47 ns, skew 0.60 ns
   * - before the ECO (extraction): setup, hold
     - +0.190, +0.061 (fast -0.017)
     - +0.353, +0.081 (fast -0.013, 11 endpoints)
   * - before the ECO: slew, capacitance pins at ss
     - 121, 0
     - 57, 2
   * - after the ECO: setup, hold, slew pins
     - +0.189, +0.233 (fast +0.050), 0
     - +0.353, +0.213 (fast +0.046), 0

The whole sign-off run passed every check but the open mutants and the die-area goal::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    OPEN  mutants      1 of 2 items passed
    OPEN  goals        1 of 2 items passed
    SIGNOFF OPEN ouray_mer (not signed off): 27 passed; open: mutants, goals

A second whole run on the same database with ``--record`` (8 threads) renewed
``runs/signoff.csv`` and ended the same way (``SIGNOFF OPEN``, 26 passed, with
``record`` then not applicable). Setup is +0.355 ns and hold +0.048 ns (ff). The worst setup path is now the input
budget of ``m_res_tready`` into the result register (``runs/worst_paths_r46.txt``),
and the slicer's second stage is no longer the worst.

The project's checks on R46's final database, with sign-off's slow SPEF::

    clock_tree: clk_core 6636 sinks, arrival 3.880 to 4.621 ns, insertion delay 4.621 ns, skew 0.741 ns
    clock_tree: clk_demod 643 sinks, arrival 1.967 to 2.271 ns, skew 0.304 ns
    spares: 2727 spare cells, 4.09% of 603658 um2; 128 of 128 squares have every type
    gated_flops: 99.9% of 7261 flops; idle_power: idle 6.4% of full load
    scan_shift (nine chains), density, x_reset (RTL and netlist): PASS
    check_floorplan (final database): all passed
    handoff-check-base: 21 passed, 0 failed

Holding the spares closed the spare squares in a final database. The clock tree fails
its own check, at 4.62 ns of insertion delay and 0.74 ns of skew against 3.5 ns and
0.7 ns. The latest sink is a separator register of the east regions and the earliest
a read capture flop beside ``spec_lo``, as in R45B, and the cause is the one found
with CT9 (section Insertion delay).

R46 rebuilt at 64ec659
----------------------

``make signoff`` ran again from an empty build folder at 8 threads on 64ec659, whose
base scripts are d966e3f's. Its final GDS equals R46's on every layer
(``scripts/compare_layers.py`` on the two files: no cell or top instance differs, and
all 53 layers are the same), and its detailed routing took the same antenna rounds
with the same violation counts. Sign-off and the project's checks give R46's figures::

    SIGNOFF OPEN ouray_mer (not signed off): 27 passed; open: mutants, goals
    PASS  record       20 of 20 items passed
    setup +0.355 ns, hold +0.048 ns (ff), port skew 0.265 ns, clock slew 108 ps, IR drop 0.81%
    own-checks: 7 passed, 1 failed (clock_tree: clk_core insertion delay 4.621 ns, skew 0.741 ns)
    check-floorplan (final): PASS

The flow took 2 hours 15 minutes to the final database, sharing the machine with the
respin runs. The run then went on to the hand-off views and the respin's variants,
which the respin records give from their own builds at the same commit.
