Global-route probes: why the channels run out of tracks
=======================================================

Runs I2 and I3 never finished global routing. The probes R1 to R20 and R22 look for the cause
on placed databases, each routed once by the global router alone (``global_route
-allow_congestion``), so that every probe ends with the router's own congestion
report. R1 to R13 place the synthesized netlist of b1a8a77 and R14 to R22 that of
898d66d (the root-gate enables), with the flow of b1a8a77 plus the changes named, at 8
threads; the router runs at 4 threads. R2 to R13 are routed at placement, R1 and R14
to R22 after the clock tree. The figures are from the router's final report ("Total"
row): the demand over the derated capacity of met1 to met4, and the total overflow.
The zones come from the congestion report file, each overflowed tile classed by the
macro that it lies over.

What the router sees
--------------------

The SRAMs block met1 to met4 over their whole area, so the 2.3 mm2 of macros leave the
router only the channels, strips and margins (0.96 mm2 at 46%). R1 is the clock-tree
database of the committed flow, routed with the flow's layer adjustments::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            175282        143028           81.60%             7 /  1 / 18988
    met2            177900        160800           90.39%             1 /  9 / 30548
    met3            194579        135123           69.44%             9 /  1 / 9257
    met4            106028         63282           59.68%             1 /  7 / 10631
    Total           653789        502233           76.82%            18 / 18 / 69424
    [INFO GRT-0018] Total wirelength: 4825363 um

The routed length is 1.7 times the placement's half-perimeter length (2.87 m), and
three quarters of the derated tracks are used. Two thirds of the overflow lies over
macros: nets laid straight across rx, twiddle, decision and bank0. Looking at the nets
behind it showed the cause. The global placer counts a net across a macro at its
straight length, so it places connected cells on both sides of a macro, for example
repair buffers of the sequencer and res_out in the east margin beside rx and their
drivers in the vertical channel west of rx (``net10234``, from x = 1,313 um to
x = 2,089 um at the same height). The router then finds the detour round the macro
through channels that are already full. The side margins and the vertical channels of
the middle row are such pockets: a wire out of them has to go round a macro.

Probes
------

.. list-table::
   :header-rows: 1

   * - probe
     - change
     - layer adjustments, iterations
     - placed WNS (ns)
     - usage
     - overflow
   * - R1
     - committed flow, after the tree
     - 0.45 0.35 0.10 0.10, 10
     - 
     - 76.8%
     - 69,424
   * - R2
     - committed flow, placed
     - 0.45 0.35 0.10 0.10, 10
     - -0.69
     - 66.0%
     - 33,160
   * - R3
     - halo 2 um instead of 10
     - 0.45 0.35 0.10 0.10, 10
     - -0.54
     - 66.8%
     - 33,387
   * - R4
     - R3 at 40%
     - 0.45 0.35 0.10 0.10, 10
     - -1.18
     - 60.5%
     - 20,669
   * - R5
     - R2's placement
     - 0.30 0.15 0.05 0.05, 30
     - -0.69
     - 65.1%
     - 24,941
   * - R6
     - R4's placement
     - 0.30 0.15 0.05 0.05, 30
     - -1.18
     - 59.7%
     - 13,593
   * - R7
     - pins in the channel mouths
     - 0.30 0.15 0.05 0.05, 30
     - -0.83
     - 65.3%
     - 21,178
   * - R8
     - R7 at 40%
     - 0.30 0.15 0.05 0.05, 30
     - -1.61
     - 56.3%
     - 8,759
   * - R9
     - R7 with the pockets blocked (margins hard, middle vertical channels at 30%)
     - 
     - placement failed
     - 
     - 
   * - R10
     - R7 with partial pocket blockages and a 2 um halo, 46%
     - 0.30 0.15 0.05 0.05, 30
     - -1.44
     - 65.8%
     - 24,362
   * - R11
     - R10 at 40%
     - 0.30 0.15 0.05 0.05, 30
     - -1.60
     - 55.9%
     - 5,232
   * - R12
     - R11's placement
     - 0.30 0.15 0.05 0.05, 100
     - -1.60
     - 56.8%
     - 4,889
   * - R13
     - R11 at 36%
     - 0.30 0.15 0.05 0.05, 30
     - 
     - 51.1%
     - 2,554
   * - R14
     - R11's flow with the RTL of 898d66d, 40%, after the tree
     - 0.30 0.15 0.05 0.05, 30
     - -0.83 (-1.37 after the tree)
     - 65.1%
     - 24,591
   * - R15
     - R14 with the trunks along the channels and the clock cells off the macros
     - 0.30 0.15 0.05 0.05, 30
     - -0.83 (-1.18 after the tree)
     - 65.7%
     - 25,030
   * - R16
     - R15 with the buffers on lines across macros removed before legalization
     - 0.30 0.15 0.05 0.05, 30
     - -7.57 (-0.04 after the tree)
     - 65.6%
     - 21,526
   * - R17
     - R16 with the clock pins and root gates in channel 1's mouth
     - 0.30 0.15 0.05 0.05, 30
     - -2.64 after the tree
     - 67.2%
     - 22,748
   * - R18
     - R17 at 36%
     - 0.30 0.15 0.05 0.05, 30
     - 
     - 57.9%
     - 7,868
   * - R19
     - R17 with the read capture registers beside their macro pins
     - 0.30 0.15 0.05 0.05, 30
     - -2.73 after the tree
     - 68.2%
     - 25,269
   * - R20
     - R19 at 36%
     - 0.30 0.15 0.05 0.05, 30
     - -1.25 after the tree
     - 57.9%
     - 7,781
   * - R21
     - the flow of 645eb3e (R16 with the capture registers), make to global routing
     - 0.30 0.15 0.05 0.05, 30 (the flow's own run)
     - -7.60 (-0.13 after the tree)
     - 65.4%
     - 21,095
   * - R22
     - R21 at 32%
     - 0.30 0.15 0.05 0.05, 30
     - -3.40 after the tree
     - 50.6%
     - 2,269

Halos. A 10 um halo round nine macros took 188,000 um2, a fifth of the free area, so
the global placer started from 65% density at a 46% utilization. A 2 um halo (R3)
brought that to 54%, but the overflow stayed where it was: the cells spread into the
halos, which add no tracks.

Layer adjustments. Met4 was never more than 60% used while met2 overflowed. The
stock-like adjustments of R5 (0.30, 0.15, 0.05, 0.05 on met1 to met4) gave the router
a quarter more capacity on met1 and met2 and cut the overflow by a quarter.

Pins. The estimate, sample and result pins stood beside the macros, so their wires ran
along the 30 um margins to reach a channel. In the channel mouths (R7) the overflow
fell by 15%.

Pockets. Blocking the side margins outright (R9) put the taps there off their rows
(DPL-0033) and, with the 10 um halos, pushed the placer's target density to 0.82.
Partial blockages made after the taps, and removed again before legalization, cost a
fifth of the pockets' area. At 46% (R10) that area pressed the channels harder and the
overflow rose; at 40% (R11) it fell from 8,759 to 5,232.

Utilization. Every change above helps more at 40% than at 46%: the free area at 46%
holds the cells, but not their wires. At 40% the core is 2,113 by 1,602 um, 4.4% more
than at 46%. What remains in R11 is nets across the centre column (bank0 1,497,
twiddle 1,437 and rx 382 overflow), mostly between the strips and channel 1 round bank0
and between the two channels across twiddle.

After the tree
--------------

At placement R11 was near: 5,232 at 40%, 4,889 after 100 iterations (R12) and 2,554 at
36% (R13). The real flow with the tree (R14) had four times as much, again over the
macros, and three causes showed up in the nets behind it:

* The project's tree script ran every trunk straight across from the root gates at
  mid-height, through decision, twiddle and rx, and put split gates, taps and tree
  buffers at the centre of their sinks, which can lie on a macro. R15 runs the trunks
  up or down the west margin and along a channel and moves such cells to the macro's
  nearest side. The overflow stayed (25,030): the trunks now crowded the margin's met4.
* Repair leaves buffers on the straight line across a macro. On R11's placement 1,342
  nets had a driver-to-sink line across a macro, and removing the 1,489 buffers on them
  cut the overflow by 38% at placement. R16 removes them before legalization, and
  the repair after the tree buffers what needs it again: 21,526, and setup after the
  tree came to -0.04 ns.
* Read data of the ports that face a strip ran from the macro pin across the macro to
  a capture register placed beside its readers. R19 moves each capture register beside
  its pin after global placement; the overflow did not fall (25,269 against R17's
  22,748, within the spread between runs), but the register stands where the half-cycle
  read needs it, so the step stays.

Clock pins in channel 1's mouth (R17) gave no less overflow, and the root gates there
saw the clock later, so the chn_ingest root gate missed by 2.6 ns; the pins went back
to mid-height. At 36% (R18, R20) the overflow after the tree is 7,800, a third of that
at 40%, and still not zero.

What was decided
----------------

R21 is the flow of 645eb3e, run by ``make`` in the build folder: after the tree and
its repair setup misses by 0.13 ns on one endpoint (the chn_ingest root gate) and hold
is met; the flow's own global routing stops with GRT-0116 at 21,095 overflow and
5.47 m of wire. Its placement is ``clock_tree_r21.png``. Region densities are 38.1%
(west), 47.0% (centre) and 41.8% (east), so the plan's 51% now holds.
Of the tiles over macros that overflow in R21, the nets behind them are mostly nets
between units (6,072 tile crossings), then nets inside a unit (3,500), repair and hold
buffers (2,759) and clock nets (1,982). The largest are over decision (3,259), recip
(2,631), twiddle (2,613) and bank0 (1,287 vertical).

The flow keeps a 2 um halo, the pins in the channel mouths with clocks at mid-height,
the pocket blockages, the capture registers beside their pins, the removal of buffers
across macros, the trunks along the channels and the layer adjustments of R5, at 40%
utilization. No setting tried routes: the remaining overflow is nets of the engine and
the slicer between the strips and channels round bank0, twiddle, decision and recip,
which the placer spreads over both sides of those macros. The next step is in the
placement of the units rather than in router settings: regions that keep each unit's
cells on one side of a macro row, as the plan's column regions do across, registers
on the buses between units where they must cross a macro row, and a review of the
floorplan with 36% as the fallback outline. Even at 32% (R22, 13% more core than at
46%) 2,269 overflow remains, and the longer tree (clk_core 4.69 to 6.41 ns) puts the
chn_ingest root gate 3.4 ns short, so a larger die alone is no answer.

Where the units are placed (R23 to R25)
---------------------------------------

Counting each unit's cells by the part of the floorplan that holds them shows why the
nets between units cross the macro rows. In R21 the butterfly has 27% of its cells in
the north strip above spec_lo, 21% above bank0 and 29% in the vertical channel between
bank0 and spec_lo, and only 6% in channel 1 of the centre column, where its banks and
twiddle table are read. The separator (16,260 cells, 183,302 um2, a third of the cell
area) lies in every part of the die: 16% in the west vertical channel beside chan, 13%
and 11% in channels 2 and 1 of the centre column, 10% in channel 1 of the west column,
9% in the south strip of the east column. The plan gave the separator 12,000 cells and
the east region, which has 380,000 um2 of free area; with the accumulator and the
results it would be 66% full there, so the placer spreads it, and its own nets cross
the rows.

R23 turns the outer rows so that port 1's read data edge faces a channel and the write
edge the strip (chan R180, bank0 and spec_lo MX, recip MY, bank1 and spec_hi R0), moves
the estimate pins to the strips beside the write edges, and puts each macro's top 0.8
um above a line of the router's 6.9 um grid. A read bus feeds up to three units and a
write bus has one driver, so the detours round the macros should have become plain
two-point wires. R24 is the same at 36%, with 4 threads::

    R23, 40%   Total   862334   574883   66.67%   12 / 16 / 22692    5.57 m of wire
    R24, 36%   Total   948893   567531   59.81%    9 / 13 /  9573    5.36 m of wire

That is no better than R21 (21,095) and R20 (7,781). The overflow moved to rx, bank0,
twiddle and spec_lo, and the units stayed spread: the butterfly still had 64% of its
cells in the north strip and 29% in the vertical channel beside bank0, although its
reads now come out into channel 1. After the tree and repair, setup missed by 1.92 ns
(R23) and 2.52 ns (R24) on the chn_ingest root gate, with clk_core arriving 4.35 to
5.54 ns after the pin (R23). The turned rows were not adopted.

R25 added exclusive fences to R23: the butterfly and address generator in channel 1
of the centre column, the vertical channel west of it and the strip above bank0
(180,677 um2 at 39.1%), and the slicer, the sample FIFO, the configuration registers
and the estimate ingest in the west column's channels and strips (242,623 um2 at
48.3%). Global placement stopped::

    [INFO GPL-0015] Region area:                1096238.880 um^2
    [INFO GPL-0017] Fixed instances area:       2540108.666 um^2
    [INFO GPL-0019] Utilization:                    -8.553 %
    [WARNING GPL-0302] Target density 0.5730 is too low for the available free area.
    Automatically adjusting to uniform density -0.0800.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The placer takes each region as its bounding box and subtracts the fixed area of the
whole core, macros included, so a fence on a die of macros gets a negative free area.
Fences of this kind cannot hold the units here. What is left is to keep the pockets
free (strips as well as margins), to place by script the units that the placer
spreads, or registers on the buses between units where they cross a row.

R26 puts partial blockages of 15% on both strips during global placement, on the flow of
R21 (branch ``strip``), and R27 does the same on R23 (4 threads). The butterfly then
left the north strip (44% in the vertical channel between bank0 and spec_lo, 31% and
20% in channel 1 of the centre and east columns), but the separator stayed spread
(20% beside chan, 19% in channel 2 east, 16% in channel 1 west), and the channels now
held more cells than their tracks can serve::

    R26   Total   862194   559034   64.84%   34 / 23 / 41069    5.50 m of wire
    R27   Total   863003   579146   67.11%   34 / 22 / 45302    5.68 m of wire

The overflow doubled against R21, over decision, recip and twiddle (22,518 of 28,839
in the report's tiles over macros), so the strips' cells, though badly placed, keep
load off the channels. The strip blockages were not adopted. Taken with R20 and R22,
routing at 40% needs less wire between the macro rows, not only other places for the
same cells.

R28 is the committed flow again (645eb3e), run by ``make`` in the build folder on the
RTL of f3156f3, in which the chn_ingest root gate stays open while ``s_chn_tready`` is
high. The gate's miss is gone, and after the tree and repair setup misses by 0.193 ns
on one endpoint inside the slicer (``u_eq_slicer/grid_im[12]``), with hold met after
179 buffers. clk_core arrives 2.20 to 3.93 ns after the pin by the project's clock
script. The flow's global routing stops as in R21::

    met1            250809        172858           68.92%             5 /  1 / 4945
    met2            264773        204659           77.30%             1 /  6 / 10527
    met3            224081        131142           58.52%             7 /  1 / 2217
    met4            122160         50507           41.34%             1 /  3 / 2031
    Total           861823        559166           64.88%            14 / 11 / 19720
    [ERROR GRT-0116] Global routing finished with congestion.

19,720 against R21's 21,095 is within the spread between runs. Its placement after the
tree is ``clock_tree_r28.png``. The slicer endpoint's path was not read.

Full-adder cells, gap shares and unit starts (R29 to R32)
---------------------------------------------------------

Three ideas for less wire at 40% were tried on local branches (``fa`` and ``bal``) and
not adopted.

R29 maps the adders to the kit's full-adder cells again (``SYNTH_FULL_ADDERS = 1``),
now that the multipliers keep their products in carry-save form. Synthesis gave
36,609 cells and 382,200 um2 against 45,729 and 399,541 um2, and after the tree and
repair setup missed by 0.159 ns on one slicer endpoint (``u_eq_slicer/im_im_high[21]``).
The wire did not shrink with the cells (5.34 m), and the smaller core had fewer
tracks::

    R29   Total   812628   547319   67.35%   23 / 14 / 34456    5.34 m of wire

A count of the nets that cross each cut line through the macro array, against the
tracks that the cut leaves free (``scripts/cut_crossings.tcl`` with
``ADJ="0.30 0.15 0.05 0.11"``, R28's adjustments with met4 less its straps), showed where R28 is shortest of tracks. Crossing the
middle row (decision, twiddle, rx) 652 nets meet 756 vertical tracks (0.86), while
the columns are crossed at 0.47 to 0.55. R30 and R31 widen the vertical channels and
narrow the horizontal ones (shares 35, 120, 40 and 110 instead of 30, 80, 40 and 105),
with R29's netlist at 4 threads. R30 at 36% ended with 17,334 overflow, and setup
after the tree missed by 2.30 ns on a repair clone with 57 loads. R31 at 40% was
stopped after 50 minutes in the router's first round.

R32 starts each unit in its own channels before global placement, since the placer's
first, quadratic pass ignores the macros. The flow's placement step always adds
``-force_center_initial_place``, which moved every cell to the core centre even with
``-skip_initial_place``. Without it the placer started from the seeds (overflow 0.47),
but within ten iterations the wirelength term gathered the cells again (overflow 0.94)
and the cut ratios ended as before (0.66 across the middle row). A stronger start
density penalty kept the starts but made the cuts worse (0.89 and 1.04).

Larger cores and the tile row along the macro tops (R33 to R39)
---------------------------------------------------------------

R33 and R34 are the committed flow of 645eb3e at 30% and 28% (``CELL_UTILIZATION``
given to make). R34's router stopped with an internal error (GRT-0228, an edge usage
of 65,535). R33 came close::

    R33, 30%   Total   1127191   513144   45.52%   6 / 9 / 784

Its congestion map showed nearly all of the 784 as vertical overflow in one row of
tiles along the top edge of every macro. The router reported ``capacity:0`` in such a
tile, for example over rx at (1759.5, 1083.3) to (1766.4, 1090.2), although the macro
fills only its bottom 0.8 um. It takes every track of a tile that an obstruction
touches as blocked, and the OpenRAM obstructions end 0.62 um below the top edge while
the north pins (dout1, clk1) fill the top 1.06 um. R35 and R36 moved the tops from
1.5 to 0.8 um above a tile line, which leaves the obstruction in the same tile as the
pins, and gave 2,025 at 32% and 1,422 at 30%. Router probes on R36's placement with
more iterations and more met1 and met2 capacity (R37) stayed between 598 and 874.

R38 moved the macros of R36's database so that each top edge lies 0.58 or 0.62 um
above a tile line, which puts the end of the obstruction in the tile below and the
pins in the free tile above, and routed with adjustments of 0.20, 0.10, 0.05 and 0.05
for 50 iterations::

    R38, 30%, top 0.58 um   Total   1211001   468039   38.65%   0 / 0 / 0
    R38, 30%, top 0.62 um   Total   1211041   468799   38.71%   0 / 0 / 0
    R38, R35 at 32%         Total   1137985   501475   44.07%   4 / 2 / 235

The same move on R28's database at 40% halved its overflow::

    R38, R28 at 40%         Total    929371   544808   58.62%   9 / 10 / 9310

so at 40% the channels are short of tracks as well, but half of the overflow that
R21 to R28 reported came from the tile row along the macro tops. The flow now puts the tops 0.6 um
above a tile line, sizes the core for 30% and routes with those adjustments and 50
iterations (commit fdcc5c1). R39 is that flow, run by ``make`` in the build folder.

First routed run (R39)
----------------------

R39 is the flow of fdcc5c1 (RTL of f3156f3), run by ``make`` in the build folder at
8 threads: floorplan at 29.5% (core 2,197 by 1,714 um), placement, the tree, and the
flow's global routing, which converged on its first round::

    met1            381723        159119           41.68%             0 /  0 /  0
    met2            373989        160756           42.98%             0 /  0 /  0
    met3            290107        109634           37.79%             0 /  0 /  0
    met4            165821         40727           24.56%             0 /  0 /  0
    Total          1211640        470236           38.81%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4258535 um

Repair on global-routing parasitics left setup at -0.320 ns on four slicer endpoints
and met hold after 166 buffers. Antenna repair after global routing left 9 nets. The
detailed router took 1 h 37 min in six rounds (the first and five of antenna repair,
the last with one diode) and ended with no violations::

    [INFO DRT-0199]   Number of violations = 61075.   (first pass)
    [INFO DRT-0199]   Number of violations = 0.       (last round)
    [INFO ANT-0002] Found 0 net violations.
    Total wire length = 3410265 um.   Total number of vias = 470670.

The flow's final report on extracted parasitics (the platform's RCX rules, slow
corner) is far from closed::

    worst slack max -3.81   (u_eq_slicer/im_re_low[15] -> u_eq_slicer/grid_im[12])
    worst slack min -1.93   (u_spec_hi/macro/clk0, the SRAM clock at 7.67 ns)
    tns max -31.25, setup violations 26, hold violations 234
    max slew violations 1438, max cap violations 110

The slicer's second stage (the sum of the equalizer's partial products and the grid
index) sees its launch clock 5.2 ns after the pin, and the tree reaches spec_hi's clock
pin only after 7.67 ns, which makes the hold miss at the macro. The slew and load
misses are routed wires longer than the placement estimates, mostly in the margins
and strips. The timing ECO script (``make eco``) read these parasitics (-3.81 and
-1.93 ns before the repair), added or resized 841 cells, then rerouted no net and
stopped at the detailed router's deprecated layer options (DRT-0509), so it is not in
the chain yet. The layout is ``routed_r39.png``.

The whole ``signoff run`` on R39 (commit 9ddb480's configuration) took 25 minutes at
8 jobs and ended ``SIGNOFF FAIL``. Bench on the netlist, equivalence, crossings,
placement, macros, grid, static IR drop (0.84% on VGND, 0.81% on VPWR), routing,
antennas, DRC (0 violations) and LVS passed, and failed only on their pending rows,
which were then removed. Open remain::

    setup/func/ss_100C_1v60: -4.1843 ns, 101 of 16482 endpoints miss
    hold/func/ss_100C_1v60: -2.6573 ns, u_smp_ingest/rx_wr_data[16] to u_rx/macro/din0[16]
    hold/func/ff_n40C_1v95: -0.96357 ns, 200 of 16464 endpoints miss
    port_skew/func/ss_100C_1v60/clk_core: 2.7732 ns (at most 0.5), 21 of 139 port registers
    slew/func/ss_100C_1v60: 1808 pins over; capacitance: 152 pins over
    mutants all: 83.333 % (at least 85), 25 of 30 caught

The hold misses are data into the SRAMs, whose clock pins the tree reaches late, so
the next tree must bring the macro branches in line with the registers that feed
them, besides a shorter root.
