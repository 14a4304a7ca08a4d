Integration runs: clock tree and global routing
===============================================

Runs I1 to I3 take the whole design at ``DATA_WIDTH`` 14 (RTL of 26b7343, with the
four-stage FIFO pointers, the symbol numbers, the counters copied at the interval's
end and the RTL timing fixes of P4 to P6) through placement, the clock tree and global
routing. Timing is that of the flow's reports at the slow corner; clock figures come
from ``scripts/clock_tree.tcl`` on ``4_cts.odb``, densities from
``scripts/density.tcl`` on ``3_place.odb``.

I1: routability-driven placement
--------------------------------

With the flow of 26b7343 (the 1.5 ns slew limit, the placement density addon of
0.05, the project's clock tree script) global placement ended at -1.81 ns and
detailed placement at -2.34 ns. The clock tree stage then stopped::

    [INFO DPL-0035]  u_cdc_fifo/storage\[8\]\[34\]$_DFFE_PP_
    [ERROR DPL-0036] Detailed placement failed.

The stock tree builder stopped the same way. The FIFO sits in channel 2 beside the
sample pins, and that part of the channel was 87 to 95% full before the tree. The
global placer had read 70% of the routing tiles as overflowed and raised its target
density::

    [INFO GRT-0041] Total routing overflow: 3021.3002
    [INFO GPL-0042] Number of overflowed tiles: 49629 (69.68%)
    [INFO GPL-0063] New Target Density:             0.9633

So the routability mode packed the channels instead of spreading them.

I2: placement without the routability mode, stock clock tree
------------------------------------------------------------

With ``GPL_ROUTABILITY_DRIVEN = 0`` the same netlist placed at -1.12 ns (global),
-0.73 ns (after resizing) and -0.69 ns (detailed), 0.52 mm2 of standard cells, and
the region densities came to 46.7% (west), 55.1% (centre) and 50.5% (east) against
51%. The project's clock tree script was still being reworked, so this run used the
stock tree with the post-tree steps that ``signoff help closing`` gives (the SDC read
again with ``::clock_tree_built``, ``repair_timing``, detailed placement). After the
tree and repair::

    final |  0 | 152 | 19 | 0 | 9 | +0.0% | -0.083 | -0.1 | -0.1 | 1 | u_eq_slicer/d_im_h_re[21]/D
    final | 17 | 950 |  0 | +0.3% | 0.050 | 0.000 | u_eq_slicer/tag_4[7]/SCD   (hold)

Setup missed by 0.083 ns on one endpoint, and hold was met with the 0.05 ns margin
after 950 hold buffers. The stock tree does not meet the plan's clock targets::

    clock_tree: clk_core  6542 sinks, insertion delay 5.757 ns (limit 3.5), skew 3.327 ns (limit 0.7)
    clock_tree: clk_demod  642 sinks, insertion delay 3.081 ns (limit 3.5), skew 0.617 ns (limit 0.7)

The latest clk_core sinks are the reset synchronizers on the free root, the earliest
the spare flops on the ``busy`` branch. ``clock_tree_i2.png`` is this database.

Global routing did not converge. After three rounds of 30 congestion iterations the
report still listed its limit of 20,000 overflowed tiles. With the layer adjustments
of 0.45, 0.35, 0.10 and 0.10 (met1 to met4), 17,000 of them lay over macros, where
the capacity is zero, with a total overflow of 37,000, and 3,000 in the channels with
7,000. Lighter adjustments (0.25, 0.20, 0.05, 0.05) moved the overflow onto the
macros (74,000) rather than removing it. The SRAM LEFs block met1 to met4 over their
whole area and met5 carries power only, so every signal must pass through the
channels and strips. Nets across the middle row (sample writes from the west to rx,
clock nets of the east units, bank nets) were laid straight through the twiddle
macro, 22 tiles each.

I3: 36% utilization
-------------------

To see whether wider channels are enough, I3 sized the core at 36% instead of 46%
(core 2,141 by 1,640 um). After the tree and repair setup missed by 0.194 ns on one
endpoint and hold was met; clk_core had 5.76 ns of insertion delay and 2.95 ns of
skew. Global routing again did not converge: overflow in the channels fell from
10,000 to 3,200, but 11,000 tiles over macros still carried 86,000, most of it across
the twiddle macro in the middle of the centre column.

I4: the project's clock tree
----------------------------

I4 is the committed flow of 987585f: placement as in I2 (no routability mode) and the
project's tree script (root gates at the clock pins with trunks, fine gates split to
drive their flops directly, branches balanced with delay cells). With the channels no
longer packed, its cells were legalized, and the tree came much closer to the plan::

    clock_tree: clk_core   6542 sinks, insertion delay 4.407 ns (limit 3.5), skew 1.765 ns (limit 0.7)
    clock_tree: clk_demod   642 sinks, insertion delay 2.029 ns (limit 3.5), skew 0.545 ns (limit 0.7)

Hold was met after 322 buffers, but setup now failed at the root clock gates::

    Startpoint: u_power_acc/valid_1$_DFF_PN0_
    Endpoint: u_cg_res_out/gate_cell
       5.13    5.13   clock network delay (propagated)
       0.31   14.89 v u_cg_res_out/gate_cell/GATE (sky130_fd_sc_hd__sdlclkp_4)
       0.42   13.75   clock network delay (propagated)
              -2.18   slack (VIOLATED)

A root gate stands beside the clock pin and sees the clock 0.4 ns after it, while the
registers whose state wakes it see it 5 ns after, so every enable path loses the whole
tree (-2.18 ns into ``u_cg_res_out``, a similar path into ``u_cg_chn_ingest``). The
stock tree of I2 hid this by clocking the gates late. The fix belongs in the RTL: each
root gate's enable registered on the free clock next to the gate, one cycle ahead of
the unit's work, so the path starts from a register that is clocked early too.
``clock_tree_i4.png`` is this database. Global routing was not run on it, since its
placement is that of I2.

In I2 to I4 the spare gates had no supply connections: ``global_connect`` skips
dont_touch cells (ODB-0383), which the flow's check of the placed database showed as
8,040 supply pins on no net. The flow now joins them before the scan stitch; no run
after that fix has been made.

What follows
------------

A probe of the global router alone on the tree databases of I2 and I3, with 100
congestion iterations instead of 30, still had overflow after 250 and 300 rounds of
extra iterations (about 80 minutes) and was stopped.

Wider channels alone do not route this floorplan: the nets that cross the middle row
of macros have no track over them, and the router lays them across the macro when the
channels beside it are near capacity. The next run needs a floorplan and a placement
that give these crossings their own room: the two long buses (sample writes to rx,
decision words to the results) pipelined through registers placed in the strips, as
the plan intends but the RTL does not yet do, the sample pins moved into the mouths of the
channels instead of beside the macros, and a placement that keeps the centre column's
channels below the density at which the router still finds a detour. The 46%
utilization of the specification stays the target; I3's 36% was a probe, not a
proposal. The root-gate enables of I4 need the RTL change above before the tree can meet
timing. No run has reached detailed routing, so there is no DRC, antenna, GDS or
whole sign-off figure yet.
