Integration notes
=================

Ouray-MER is a flat hard block, ``ouray_mer``, that sits between the meter's OFDM
demodulator and its host interface. This page lists what the chip level has to
provide and what it can rely on. The behaviour at the ports is in the interface page.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - setup uncertainty
     - notes
   * - ``clk_core``
     - 75 MHz (13.333 ns)
     - 20 MHz
     - 0.4 ns
     - core and both result and estimate streams
   * - ``clk_demod``
     - 51.2 MHz (19.531 ns)
     - 20 MHz
     - 0.6 ns
     - write side of the sample FIFO only

The clocks are asynchronous to each other, and the block crosses between them only
through its sample FIFO. Both clock pins are on the west edge at mid-height. The
block's own tree is built from those pins; its insertion delay target is 3.5 ns and
its skew target 0.7 ns at the slow corner, so that the host interface can be balanced
against it. The routed tree of run R48C misses both, with 4.77 ns and 0.90 ns at ss
for ``clk_core`` (README), and the Liberty models give the delays that the host must
balance against (Hand-off views, section Timing models).

Resets
------

``rst_core_n`` and ``rst_demod_n`` are active low and may be asserted at any time,
without a clock. Each must stay low for at least four cycles of ``clk_demod``,
78.125 ns. They are released inside the block through two-stage synchronizers. After
either reset the block discards the first packet on ``s_smp_``, so the demodulator
sends a one-beat packet with ``tlast`` first, after the reset is released. A beat that
moves on ``s_smp_`` while ``rst_core_n`` is low is lost with the FIFO. After
``rst_core_n`` the block also discards the first estimate on ``s_chn_`` and needs the
twiddle and class tables again before it accepts samples.

Port budgets
------------

Budgets count from the mean arrival of the clock at the block's port registers. Each
input is assumed driven by a sky130_fd_sc_hd__buf_4 and each output loaded with
20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - edge
     - time outside the block (functional)
     - shift mode
   * - ``s_smp_*``
     - ``clk_demod``
     - west
     - 8.8 ns, inputs and ``s_smp_tready``
     - 40% of 50 ns
   * - ``s_chn_*``
     - ``clk_core``
     - west
     - 6.0 ns, inputs and ``s_chn_tready``
     - 40% of 50 ns
   * - ``m_res_*``
     - ``clk_core``
     - east
     - 6.7 ns, outputs and ``m_res_tready``
     - 40% of 50 ns
   * - ``scan_in``, ``scan_out``
     - chain's clock
     - west in, east out
     - shift only
     - 40% of 50 ns

``scan_en`` and ``scan_mode`` are static in each mode and must be 0 in functional use.

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND`` at 1.8 V nominal (1.60 V at the
slow corner), with pins on its core ring on all four sides, on met4 and met5. The
chip grid feeds the ring there. The block's own static IR drop is held to 2% per rail
with 4 mW assumed for each SRAM; at the chip level the drop of the chip grid adds to
it, so the two levels share the chip's budget. Signals use met1 to met4 only, and
met5 above the block belongs to power.

Hand-off views
--------------

``make handoff`` writes the hand-off views (GDS, LEF, gate netlist, SPEF and Liberty
at the slow, typical and fast corners, and the SDC of each mode) of each revision into
its own folder, ``build/handoff/base`` and ``build/handoff/respin``, each timing view in
an OpenROAD session with one corner loaded, and ``make handoff-check`` checks each
folder's views against each other. The Hand-off views page lists the files, what each
SDC assumes and the known limits. The base views of run R48C and the respin views of
variant both on R48C pass those checks, but neither database is signed off. The SRAM macros' Liberty is a typical view only, so timing
figures that rest on it are estimates, and the SDC holds them with a 10% derate.

Revisions
---------

The block comes in two revisions, the base and the respin, a metal-only stepping of
the base (Ouray-MER respin). For the chip level the respin is the same hard block:
the outline, pins, pin order, supplies, clocks, resets, port budgets and mode files
stay as they are, and the respin's GDS differs from the base's only on mcon, met1 to
met5 and their vias. What the chip level has to change is the set of views, which it
takes whole from the respin's folder, and what it expects in the reports.

.. list-table::
   :header-rows: 1

   * - behaviour
     - base
     - respin
   * - bit 0 of trailer word 2 (report word 1540), slicer overload
     - always 0
     - sticky flag, set when a data subcarrier's equalized point lies beyond 65 d in
       either part (2,080 LSB of Z at 14 bits), cleared when trailer word 2 moves
   * - rounding of every butterfly output part
     - round half up
     - round half to even
   * - bits 1 and 2 of trailer word 2, the other trailer words, the report's length
       and order
     - as in the interface page
     - the same

Since EQS of the next interval waits for the end of the report, an overload is always
reported in the trailer of its own interval, and a host can read the bit once per
report. A host that must serve both revisions can ignore bit 0 on the base, where it
never rises.

Round-half-even takes away the half-LSB bias that round-half-up adds at every tie,
which the inverse FFT's all-sum path grows stage by stage. For the same input the
spectra, and near a decision boundary the decisions, can therefore differ from the
base's. With both changes, 1,420 report words of the clean case, 2,040 of the workload
case and 984 of the fullscale case differ from the base's. The measurement floor
moves from 61.5 to 61.4 dB at 14 bits. A chip-level test that compares reports with
stored values needs the respin's vectors (``tests/cases/respin``).

The timing of the two revisions is compared on the Hand-off views page, section Base
and respin. At the ports the respin's views give the base's figures, with insertion
delays within 6 ps and the same worst clock-to-output delays. Inside the block the
base and the respin on R48C (variant both, run VB4) meet setup and hold at every
corner on sign-off's extraction and every slew and capacitance limit. Neither is
signed off, for the open items that the README lists.
