Ouray-MER plan
==============

Ouray-MER is the MER analyzer of a DOCSIS 3.1 handheld field meter. It takes one
OFDM symbol of a 512-subcarrier zoom window, decides every subcarrier, rebuilds the
ideal symbol, splits the error into a smoothed phase-noise term and an additive
residue, and accumulates the power spectrum of both per subcarrier. It is one flat
level, ``ouray_mer``, in sky130hd at 75 MHz with nine OpenRAM macros. The ports,
packets, registers and reports are in the interface page; this page is the
specification of how the block computes and how it is laid out.

``W`` is ``DATA_WIDTH``. ``>>>`` is an arithmetic shift right, which rounds toward
minus infinity, and ``sat_W(x)`` clips x to the range of a W-bit two's complement
number. Every operation below is exact unless it says otherwise.

Passes
------

A symbol runs six passes, all started by the sequencer. One radix-2 butterfly does
one butterfly a cycle.

.. list-table::
   :header-rows: 1

   * - pass
     - operation
     - reads
     - writes
     - cycles
   * - FWD1
     - forward FFT of r(n), decimation in time (DIT)
     - rx in stage 1 (both ports), banks
     - banks, Y(k) at k
     - 9 x (256 + 9) = 2,385
   * - EQS
     - equalize, slice, re-apply the channel
     - banks, chan, recip, decision (class)
     - banks in place, decision
     - 512 + 16 = 528
   * - INV
     - inverse FFT, decimation in frequency (DIF)
     - banks
     - banks, s(n) at bitrev(n)
     - 2,385
   * - SEP
     - error split
     - rx, banks
     - e_add to rx at n, e_pn to banks at bitrev(n)
     - 64 + 512 + 31 = 607
   * - FWD2
     - FFT of e_pn, DIT, last stage into the accumulator
     - banks
     - banks, spectra
     - 2,385
   * - FWD3
     - FFT of e_add, DIT, stage 1 from rx, last stage into the accumulator
     - rx, banks
     - banks, spectra
     - 2,385

The sum is 10,675 cycles, plus a few cycles of hand-over between passes, against
the specification's 12,000. Each stage drains the pipeline before the next starts,
since stage s+1 reads what stage s wrote. The mixed order (DIT forward, DIF inverse)
keeps every pass in place and lets the separator walk the time samples in order,
which its smoothing needs.

When FWD1 has ended and an estimate is held, the sequencer compares their symbol
numbers (interface page, section Symbol numbers). An older estimate is released and
the symbol waits for the next one. A symbol older than its estimate ends there, with
rx freed and nothing counted into the report interval.

Working store and addressing
----------------------------

The 512-word working store is split over ``bank0`` and ``bank1``: word a lies in
bank parity(a), the exclusive OR of its nine bits, at row a[8:1]. The two words of a
butterfly differ in exactly one address bit, so they always sit in different banks,
and each bank sees one read and one write a cycle.

Butterfly b = 0 to 255 of a stage uses words i0 and i1 = i0 + h, in this order:

.. list-table::
   :header-rows: 1

   * - order
     - stage s
     - half size h
     - i0
     - twiddle index t
   * - DIT
     - 1 to 9
     - 2^(s-1)
     - (b >> (s-1)) x 2h + (b mod h)
     - (b mod h) x 2^(9-s)
   * - DIF
     - 1 to 9
     - 2^(9-s)
     - (b >> (9-s)) x 2h + (b mod h)
     - (b mod h) x 2^(s-1)

Stage 1 of FWD1 and FWD3 reads rx instead of the banks: a = rx[bitrev(i0)] and
b = rx[bitrev(i1)], which for stage 1 are rx[rev8(b)] and rx[rev8(b) + 256] on its
two ports (bitrev is the 9-bit reversal, rev8 the 8-bit one). EQS handles k = 0 to
511 in order, reading and writing word k. SEP walks n = 448 to 511 without writing,
to warm the smoothers on the circular symbol, then n = 0 to 511, reading rx[n] and
word bitrev(n), writing e_add to rx[n] and e_pn to word bitrev(n). No memory is ever
read and written at one address in one cycle.

Numerics
--------

Sample input
~~~~~~~~~~~~

Each 16-bit part x of a sample becomes r = x / 2^(16-W) rounded to the nearest
integer, a tie going to the even one, and limited to 2^(W-1) - 1 at the top. The
bottom needs no limit, since -32768 divides exactly. At W = 16, r = x. We round
because a truncation (x >>> (16 - W)) adds a mean of -1.5 LSB of the 16-bit input at
W = 14, which e = r - s carries into subcarrier 0 alone and which puts a floor of
about 46 dB under its MER, against 60 dB elsewhere with the respin's rounding.

Butterfly
~~~~~~~~~

Inputs a, b (W bits each part), twiddle w = w(t) (Q1.15), stage scale bit c from the
pass's schedule. The forward passes use w, the inverse pass conj(w).

DIT, for each part::

    t   = b x w                         (exact complex product)
    u0  = a x 2^15 + t
    u1  = a x 2^15 - t
    out = sat_W((u + 2^(14+c)) >>> (15+c))

DIF::

    sum  = a + b                        (W+1 bits)
    diff = sat_W(a - b)                 (counted when it clips)
    t    = diff x conj(w)
    out0 = sat_W((sum x 2^15 + 2^(14+c)) >>> (15+c))
    out1 = sat_W((t + 2^(14+c)) >>> (15+c))

The rounding is round-half-up in the base revision. The respin changes it to
round-half-even on all four output parts. A butterfly in which any output part or the
DIF difference clips adds one to the FFT saturation count.

Equalize and slice
~~~~~~~~~~~~~~~~~~

With Y the FFT output, R = 1/H (Q4.12) and H (Q2.14) from the estimate, and
d = 2^(W-9)::

    Z_re = (Y_re R_re - Y_im R_im + 2^11) >>> 12
    Z_im = (Y_re R_im + Y_im R_re + 2^11) >>> 12

Z is kept unclipped (W+4 bits). A data subcarrier takes, for each part,
i = clamp(Z >>> (W-8), -32, 31) and D = 2i + 1, in units of d. A pilot takes
D = (+PILOT_LEVEL, 0) when Z_re >= 0 and (-PILOT_LEVEL, 0) otherwise. Excluded and
reserved subcarriers take D = 0. The reconstruction is::

    Yi_re = sat_W((D_re H_re - D_im H_im + 2^(22-W)) >>> (23-W))
    Yi_im = sat_W((D_re H_im + D_im H_re + 2^(22-W)) >>> (23-W))

since D d H / 2^14 = D H / 2^(23-W). The demodulator scales 1/H so that the
constellation lands on this grid: a transmitted point X in units of d must give
Y = X d H.

Separator
~~~~~~~~~

With r from rx and s from the working store::

    e   = sat_W(r - s)
    p   = e_im s_re - e_re s_im             (2W+1 bits)
    q   = s_re^2 + s_im^2                   (2W bits, unsigned)
    P   = P + ((p - P) >>> k)               (k = SMOOTH_SHIFT)
    Q   = Q + ((q - Q) >>> k)
    theta = sign(P) min(floor(abs(P) 2^15 / Q), 32767)   (0 when Q = 0)
    e_pn_re = sat_W((-theta s_im + 2^14) >>> 15)
    e_pn_im = sat_W(( theta s_re + 2^14) >>> 15)
    e_add   = sat_W(e - e_pn)

P and Q are 0 when the pass starts at n = 448, and theta for sample n uses P and Q
after sample n has been taken in. A sample n = 0 to 511 in which any part of e, e_pn
or e_add clips adds one to the separator saturation count. The warm-up walk counts
none.

Power accumulator
~~~~~~~~~~~~~~~~~

The last stage of FWD2 (spectrum 0, phase noise) and of FWD3 (spectrum 1, additive)
gives X(j) and X(j + 256) together. For each::

    v   = (X_re^2 + X_im^2) >> ACC_SHIFT
    new = v                                  on the first symbol of an interval
    new = min(old + v, 2^32 - 1)             otherwise, counted when it clips

``spec_lo`` holds subcarriers 0 to 255 at word {spectrum, k[7:0]}, ``spec_hi``
subcarriers 256 to 511 at word {spectrum, k[7:0] = k - 256}, so each takes one
read-modify-write a cycle.

Scaling
~~~~~~~

A 512-point radix-2 FFT grows the RMS of a noise-like signal by the square root of 2
a stage, 4.5 bits in all. FWD1 halves in five stages (SCHED_FWD1 = 0x155), so Y has
about 0.7 times the RMS of r, and INV halves in the other four (0x055), which returns
s(n) in the units of r(n). INV halves in stages 1, 3, 5 and 7 rather than 2, 4, 6 and 8
because its difference a - b is clipped to W bits before the stage's halving: with
0x0AA a stage that follows an unhalved one sees a - b up to about 51,000 on a clean
symbol at 16 bits, clips five to nine butterflies a symbol and holds the floor near
38 dB, where 0x055 clips none and gives 72.5 dB. FWD2 and FWD3 carry small errors and halve three times
(0x111). The model reports the measurement floor on a clean symbol, and it must be at
least 50 dB at the chosen width.

Butterfly pipeline
------------------

From bank read to bank write the pipeline is nine cycles in both orders.

.. list-table::
   :header-rows: 1

   * - cycle
     - DIT (forward)
     - DIF (inverse)
   * - 0
     - address at rx, banks and twiddle
     - address at rx and banks
   * - 1
     - read capture beside each macro
     - read capture, twiddle address
   * - 2
     - operand select (bank swap, rx or bank source), b and w into the multiplier's
       operand register
     - operand select
   * - 3
     - partial products of b x w
     - a + b and a - b, the difference clipped and counted, the difference and conj(w)
       into the multiplier's operand register
   * - 4
     - carry-propagate add of the products
     - partial products of (a - b) x conj(w)
   * - 5
     - complex sums, a aligned
     - carry-propagate add
   * - 6
     - a + bw and a - bw
     - complex sums, a + b aligned
   * - 7
     - scale, round, clip on all four output parts
     - same
   * - 8
     - output register, bank swap back, write address
     - same
   * - 9
     - write at the banks
     - same

The SRAM macros latch their inputs at the rising edge and give read data after the
falling edge, so each read is captured in a register beside its macro at the next
rising edge. Every multiply starts from registers alone. The multiplier's operand
register is loaded a cycle ahead in either order, so a DIF butterfly reads its twiddle
a cycle after its operands. The register holds each twiddle part as radix-4 Booth
digits, each a magnitude of one or two and a sign, and the inverse pass forms conj(w)
by flipping the signs of the w_im digits. The conjugate of w_im = -32768 is then
exactly +32768, which a 16-bit negation could not give, and every product stays exact.

Stage 6 also forms, for each of the four output parts, a bit that is set when the
part's remainder below the rounding bit (bits 13 to 0, or 14 to 0 in a halving stage)
is zero, from the operands of the stage's adds, and registers it into stage 7 where a
keep attribute holds it through synthesis. Round-half-up leaves it unread, and the
respin's round-half-even rounds up when the rounding bit is set and either that bit is
clear or the truncated result is odd, which changes only the carry-in of stage 7.
Stage 7 keeps at least 1.5 ns of setup slack at ss in the base layout, for that change.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - port 0 (read or write)
     - port 1 (read)
   * - ``u_rx``
     - 32x512
     - sample writes, FWD1/FWD3 stage-1 reads, SEP e_add writes
     - FWD1/FWD3 stage-1 reads, SEP reads
   * - ``u_bank0``, ``u_bank1``
     - 32x256
     - butterfly, EQS and SEP writes
     - butterfly, EQS and SEP reads
   * - ``u_twiddle``
     - 32x256
     - configuration writes
     - butterfly reads
   * - ``u_chan``, ``u_recip``
     - 32x512
     - estimate writes
     - EQS reads
   * - ``u_decision``
     - 32x512
     - class writes (byte 3), decision writes (bytes 0 to 2)
     - EQS class reads, report reads
   * - ``u_spec_lo``, ``u_spec_hi``
     - 32x512
     - accumulator writes
     - accumulator reads, report reads

The 32x512 macro is sky130_sram_2kbyte_1rw1r_32x512_8 and the 32x256 one
sky130_sram_1kbyte_1rw1r_32x256_8, each behind a wrapper (``sram_512x32``,
``sram_256x32``) that holds the read-capture registers. A read presented in cycle t
gives its data at the wrapper's output in cycle t+2. Two users never share a port
in one cycle: the next estimate is written only after EQS of symbol k has ended or
the estimate held has been discarded, configuration waits for the sequencer to be
idle, and EQS waits until the previous report has been sent to its end, so the
report has read the decision words and the spectra by then. The last stage of FWD2
needs no wait of its own for the spectra, since EQS of the same symbol has already
waited for the whole report.

Clocks and resets
-----------------

``clk_core`` (75 MHz) clocks everything but the write side of the sample FIFO,
which runs on ``clk_demod`` (51.2 MHz). The clocks are asynchronous. The crossings
are the 16-word sample FIFO, whose Gray-coded pointers pass four-stage
synchronizers (``sync_4ff``, two stages longer than the clears' ``sync_2ff``), and the
two resets.

Each reset is asserted asynchronously in its own domain and released through a
two-stage synchronizer there (``rst_sync``). It reaches the other domain only
through ``clear_sync``, a two-stage synchronizer (``sync_2ff``) on that domain's
ungated clock, whose output is a synchronous clear. In this way ``rst_core_n``
clears the write side of the FIFO, and with it ``s_smp_tready``, on a ``clk_demod``
edge, and ``rst_demod_n`` clears the read side and the sample parser on a
``clk_core`` edge. While a clear is seen, that side's clock gate is open and the
side moves no beat, because ``s_smp_tready`` and the read valid are held low.

The core counts the packets that ``rst_demod_n`` cuts. The FIFO's read side keeps,
for the words that its synchronized write pointer shows and the core has not read,
the number that carry ``tlast`` and whether the newest of them lacks it. At the clear
the parser counts one packet for each group of words so delimited, less the group
that continues the packet it is in, and one more for a sample packet in progress,
while ``cfg_regs`` counts a configuration packet in progress when it sees the abort.

The stages of ``clear_sync`` take their own domain's raw reset, as those of
``rst_sync`` do, and start from the other reset released. A clear therefore never
outlasts a reset of its own domain, and when a domain leaves its reset while the
other one is still held, the clear rises on the same two edges as the local release.
If the clear's first stage resolves a cycle late, the side opens for one cycle, but
the read side is empty then and the write side is blocked by the clear before its
first beat can move.

The hazard is the other side's pointer, which its own reset clears at once, in no
Gray step. Take ``rst_demod_n`` falling at t0. The write pointer falls no earlier
than t0, behind the reset synchronizer, the reset tree and a flop, and the first
core edge at which its synchronizer can catch a mix of old and new bits is c1. The
raw reset reaches the clear's first stage by t0 + 10 ns, a bound that the
functional constraints set, so it arrives before c2 less the setup time. In the
worst case the clear's first stage resolves to the old level at c1 and again, inside
its setup window, at c2; it surely sees the reset at c3 and its second stage at c4,
so the clear is seen in the cycle after c4. The pointer passes four stages
(``sync_4ff``), two more than the clear's, so a mix caught at c1 shows only in that
same cycle, in which the pop is blocked, and at c5 the clear zeroes the read
pointer. The read side's valid
flag takes the pointer a cycle later still, while the clear holds. If the reset comes
earlier, the clear comes earlier too. The clear lasts as long as the reset and two
cycles more, so the pointer synchronizer holds a clean zero long before it ends. A
falling ``rst_core_n`` works the same way on ``clk_demod`` edges e1 to e5, with the
read pointer and the push.

Each reset must be held low for four cycles of ``clk_demod``, 78.125 ns. The other
domain's clear catches the reset by its third edge, at most 3 x 19.531 = 58.6 ns after
the fall, which leaves a cycle to spare. The side behind the clear must be cleared
before the side that was reset moves its pointer again. On ``clk_demod`` the clear
acts by the fifth edge, at most 5 x 19.531 = 97.656 ns after ``rst_core_n`` falls, and
the core side samples the write pointer again no earlier than its third edge after the
release, 78.125 + 26.667 = 104.792 ns after the fall. The zeroed write pointer must
therefore reach the core's first synchronizer stage within 104.792 - 97.656 = 7.1 ns
of its launch edge, and the constraints hold that path at 7.0 ns with both clock
latencies counted (a ``set_max_delay`` to the D pins of the first stage, without
``-ignore_clock_latency``). On ``clk_core`` the clear acts within 5 x 13.333 = 66.7 ns
of the fall of ``rst_demod_n``, and the write side pushes no earlier than its fourth
edge after the release (two for ``rst_sync``, one to open, one to push). The write
side's synchronizer samples the read pointer again from its third edge after the
release, 78.125 + 2 x 19.531 = 117.2 ns after the fall, which leaves that pointer
117.2 - 66.7 = 50.5 ns. Its path into ``clk_demod`` is therefore held only for the
Gray-code skew, at 13.333 ns with the latencies ignored, so that its bits arrive
within one sampling edge of each other. Even a push seen while the core-side clear
still holds would be kept, since that clear zeroes only the read pointer and leaves
the synchronizer alone. ``s_smp_tready`` rises at the third ``clk_demod`` edge after
the later of the two releases, or at the fourth if a first stage resolves late.

Clock gating
------------

Every unit hangs on a root clock gate (``clock_gate``, a sky130_fd_sc_hd__sdlclkp_4)
placed near the clock root, so the long branches across the macros stop when the unit
is idle. The ingest units, the FIFO sides and the report output are enabled by their
own ``clock_enable`` (a beat offered, work pending). The engine's units are enabled
while their pass runs and drains. The SRAM clocks hang on three gated branches, one
per macro column, each enabled in every cycle with an access and in the cycle after
it, for the read capture. The clear synchronizers run on the ungated clocks, and a clear
opens the gates of its FIFO side and of the parser while it lasts. A ``busy`` gate,
on whenever a symbol, a readout or a configuration packet is in progress, clocks the
sequencer and the spare flops beside the slicer and the trailer mux. Register enables add fine gates below the root gates
at synthesis, and each fine gate drives its flops without a further buffer level.
The plan keeps at least 97% of the flops behind a gate, against the specification's
floor of 90%, because idle clock power with 90% would be about 28% of full load
against the limit of 15%.

The root gates stand beside their clock pins at the west edge and see the clock
about 0.4 ns after the pin, while the registers behind them see it 4.4 to 6 ns after
it (run I4). A path from a register to a root gate's enable therefore has about
13.333 + 0.4 - 5 - 0.4 - 1.2 = 7.1 ns, with the gate's setup at its largest, and the
wire from the east side of the die to the west edge takes 1.5 to 2 ns of that. So
every root-gate enable is an OR of flops, at most two gate levels deep, and no other
unit's logic lies on the way. The only other input is ``s_smp_tvalid``, on the
demodulator clock, whose tree is short. ``s_chn_tvalid`` used to wake the chn_ingest
gate too, but with its 6 ns budget counted from the registers' mean clock arrival it
reached the gate 0.13 to 1.9 ns late (runs R21 and R23), so that gate now stays open
while ``s_chn_tready`` is high. Where a wake-up used to be decoded late, the RTL does
one of three things:

* It computes the condition a cycle ahead into a flop that equals the old logic:
  ``report_start``, ``acc_valid``, the accumulator's ``busy``, the address
  generator's ``running`` and ``rx_rd_en``, the sequencer's ``eqs_active`` and
  ``sep_active``, the parser's ``cfg_busy`` and the report's two reading phases.
* It registers the event and acts a cycle late. The FFT start and the estimate
  release come a cycle later, which adds four cycles to a symbol and one to the rise
  of ``s_chn_tready``. The parser takes a first beat one cycle after it becomes
  admissible (``fifo_ready`` is a flop), and the FIFO shows a word one cycle after
  its pointer has passed the synchronizer.
* It opens the gate on a registered superset of the need, where every register
  behind the gate holds its value in the extra cycles: registers with an enable
  hold, and those written every cycle are themselves in the enable, so their next
  value equals their present one whenever the old enable was low.

.. list-table::
   :header-rows: 1

   * - root gate
     - enable, every term a flop unless noted
     - form
   * - ``u_cg_fifo_demod``
     - ``s_smp_tvalid`` (port), ``write_awake``, the write-side clear
     - superset
   * - ``u_cg_fifo_core``
     - ``read_tracking``, the parser's ``fifo_ready``, the read-side clear
     - superset
   * - ``u_cg_smp_ingest``
     - ``awake`` (on the free clock), the read-side clear
     - superset
   * - ``u_cg_cfg_regs``
     - the parser's ``cfg_valid`` and ``cfg_abort``, ``follow_up``
     - superset
   * - ``u_cg_chn_ingest``
     - ``accept`` (``s_chn_tready``), ``accept`` and ``est_ready`` both low, the
       sequencer's ``est_release``, ``chn_wr_en``
     - superset while waiting for beats, release a cycle late
   * - ``u_cg_busy``
     - the sequencer's ``running``, the report's ``active``, the parser's
       ``symbol_accepted`` and ``cfg_busy``
     - superset by one cycle after a symbol
   * - ``u_cg_fft``
     - the sequencer's ``fft_start``, the address generator's ``running``
     - exact, start a cycle late
   * - ``u_cg_eq_slicer``, ``u_cg_separator``
     - the sequencer's ``eqs_active`` and ``sep_active``
     - exact
   * - ``u_cg_power_acc``
     - the address generator's ``acc_valid``, the accumulator's ``busy``
     - exact
   * - ``u_cg_res_out``
     - the sequencer's ``report_start`` and ``pair_drop``, ``active``, the
       saturation flags of the butterfly, separator and accumulator, the drop flags
       of the parser, ``cfg_regs`` and ``chn_ingest``
     - exact, pair drop a cycle late
   * - ``u_cg_west``
     - ``chn_wr_en``, ``cls_wr_en``, ``eqs_active``, the report's decision reading,
       ``west_access_last``
     - superset
   * - ``u_cg_centre``
     - the address generator's ``running``, ``twd_wr_en``, ``eqs_active``,
       ``sep_active``, ``centre_access_last``
     - superset
   * - ``u_cg_east``
     - ``rx_wr_en``, the address generator's ``rx_rd_en``, ``sep_active``, the
       accumulator's ``busy``, the report's spectrum reading, ``east_access_last``
     - superset

The clears reach the gates through an OR in ``clear_sync`` that stands in for its
test multiplexer, which synthesis maps to two cells. In test mode the OR keeps the
gates open for two cycles more after the raw reset.

Scan
----

Scan is full and mux-D, with eight chains on ``clk_core`` and one on ``clk_demod``,
so no chain crosses a domain. ``scan_mode`` bypasses the reset and clear
synchronizers, so each raw reset drives its own flops and the other domain's clear
directly. ``scan_en`` drives the test enable of every clock gate. The ``shift`` mode
holds both at 1 by case analysis and times the chains at 20 MHz; ``func`` holds them
at 0.

Spare cells
-----------

Spares are added right after global placement, before the scan chains are stitched.
Every 150 um square whose logic covers at least 1% of it gets a cluster at the centre
of that logic, and every other square with at least 200 um of free row gets one at the
middle of its rows. Repair at global routing and the clock tree later put repeaters and
buffers into squares that were empty at placement (seven in the margins in run R44),
so these squares hold spares before they hold logic. Each cluster has its own tie cell and one or more sets of NAND2, NOR2, XOR2, MUX2,
inverter, buffer and scan flop. The clusters are sized so that the spares stay above
3% of the cell area after repair and the clock tree have added about 15% more cells.
Since run R47 each cluster also holds one buf_8 on top of its sets, a repeater for a
change's long net: the weak gates of the sets carried the respin's overload net across
the die in 16.4 ns at ss (run V2m on R46), and a buf_8 passes it on in about 0.4 ns a
hop of up to 300 um (doc/respin.rst, Repeaters).
Two dedicated groups stand beside the butterfly's stage 7 and beside the slicer and
trailer mux. Spare gates have their inputs tied and are ``dont_touch``. Spare flops
are added on the ``busy`` branch and stitched into the scan chains with the other flops.

The tree stage then moves each square cluster's flops to the leaf of the nearest flop
behind a fine gate of ``clk_core``. On the ``busy`` branch they spread that branch over
the whole die, and its far regions set the insertion delay (runs R40 to R42). The
resettable flops beside the slicer and the trailer mux stay on the ``busy`` branch,
because the respin's overload flag is built from them and must clear after a trailer
whatever the slicer's own gate does. A spare flop on a local leaf is clocked only while
that leaf's gate is open, which an ECO that uses it has to allow for. In scan mode every
gate is open, so the chains shift as before.

Legalization and the buffers that repair adds after global placement move cells across
the squares, so a few squares at the core's edges and beside the macros end up with
some logic but not every spare type (13 of 120 in run R39). After detailed placement
we count the squares again and give each such square its missing types on the free
sites nearest its logic (``flow/scripts/spares_top_up.tcl``). Only the new cells are
legalized, so no other cell moves or loses its flip. In a square whose rows are full
(square 7,10 beside bank0 in R44) a missing spare is put over the working cells nearest
the square's logic and held there, and only those cells are legalized around it.
Every spare is then held (FIRM), so that the tree stage's and global routing's
legalization place other cells round it and no spare leaves its square. A new flop goes into the chain
right after the nearest chained spare flop. A spare flop's output feeds nothing but
the chain, so no working net gets longer. In run R39 the stitch put every spare flop
in chain 7, so that chain grows by the new flops (827 flops after the top-up, against
820 in the other chains of clk_core).

Floorplan
---------

The nine macros stand in three columns of three, in the order of the data flow:
the estimate and decision memories in the west beside the ingest and the slicer, the
engine's banks and twiddle table in the centre, and the received symbol and both
spectra in the east beside the separator and the accumulator.

.. code-block:: text

                 north strip
      [ chan     ]  |  [ bank0   ]  |  [ spec_lo ]
                 channel 1
      [ decision ]  |  [ twiddle ]  |  [ rx      ]
                 channel 2
      [ recip    ]  |  [ bank1   ]  |  [ spec_hi ]
                 south strip

Utilization is standard-cell area after synthesis, with every flop counted as its
scan twin and without taps, fill, tree or repair buffers, over the core less the
macros. The flow sizes the core from it (``flow/scripts/core_size.tcl``): the gaps
between the macros keep the ratio 30 (side margins) to 80 (vertical channels)
across and 40 (strips) to 105 (horizontal channels) down, and are scaled until the
free area is the cell area over the utilization. No channel between macros may
be narrower than 60 um (the core then grows instead), while the side margins and the
strips follow their shares.

The specification starts from 46%, and at 46% the channels held the cells but not
their wires. The SRAMs block met1 to met4 over their whole area, so only the channels,
strips and margins carry signals, and global routing ran out of tracks there at 46%,
at 40% and at 32% (``runs/congestion.rst``). We size the core for 30% instead. With
438,451 um2 of cells and 2,279,368 um2 of macros the core is 2,197 by 1,714 um (aspect
1.28) at 29.5%, which is 16% more core area than the flow's outline at 46% (2,080 by
1,559 um). This is a departure from the specification's starting utilization and is
listed as open.

The global router works in tiles of 6.9 um (15 met2 pitches) and takes every track of
a tile that a macro's obstruction touches as blocked. The SRAM obstructions end
0.62 um inside the top edge, and the north pins (dout1, clk1 and two address bits)
fill the top 1.06 um. Each macro's top edge therefore sits 0.6 um above a tile line:
the obstruction ends in the tile below, and the pins lie in a tile that keeps its
vertical tracks. With the tops 1.5 or 0.8 um above a line, the tile row along every
top edge had no vertical tracks, and that alone left 600 to 1,400 overflow at 30% and
half of the overflow at 40%.

Three rules keep the wires in the channels. The halo round each macro is 2 um, since
the SRAM pins are on met3 and met4 and a 10 um halo took a fifth of the free area. The
pins sit in the mouths of the horizontal channels and strips, not beside the macros.
The global placer counts a net across a macro at its straight length and so puts
connected cells on both sides of one, which the router must then take round. So the
side margins beside the macros and the vertical channels of the middle row get partial
placement blockages (5% and 30%) during global placement, the read capture registers
are moved beside their macro pins after it, and the buffers that repair leaves on a
straight line across a macro are taken out before legalization.

The placed cells must also be spread evenly over the three columns. We split the core
in the middle of the two vertical channels into a west, a centre and an east region,
and each region may hold at most 51% of its area less its macros in placed standard
cells, taps and fill left out. At 30% the regions hold far less than that.
``scripts/density.tcl`` measures it on the placed database.

Each macro's orientation is chosen from its LEF: port 0's data edge (din0, dout0,
wmask0) faces the horizontal channel where its logic sits, and its control edge
(addr0, csb0, web0) a vertical channel. Signal inputs and clocks are on the west
edge, results and scan outputs on the east edge, each group in the mouth of a
horizontal channel or strip: the channel estimate in channel 1, the reciprocal and
the sample stream in channel 2, the scan inputs in the south strip, the results in
channel 1 and the scan outputs in channel 2. Clocks and resets stay at mid-height,
where the root clock gates stand beside them, and each root branch runs in a trunk up
or down the west margin and along the channel on its sinks' side. Each read capture register stands outside its macro beside the data pin
that it captures.
``scripts/check_floorplan.tcl`` holds a placed database to these rules in CI.

The power grid has met1 rails, met4 and met5 straps, a met5 grid over every macro
joined to its met4 supply pins, and a core ring with supply pins on all four sides
on met4 and met5.

RTL freeze
----------

The RTL is frozen at the commit that the README names, whose one change over f3156f3
(the RTL of run R39, the first run routed to GDS) keeps nets for the respin. Since
then it has changed once more, for four faults that each came with a failing test
or a constraint that missed the reset argument above: the conjugate of a -1.0
twiddle, the count of packets that ``rst_demod_n`` removes from the FIFO, the
rounding of the input reduction and the write pointer's bound (7d05fda). R39's worst
setup path looked like logic in the slicer's second stage, but it was electrical: the
scan flop ``u_eq_slicer/im_re_low[15]`` (sdfxtp_1) drove 436 fF to loads about
400 um away, so its output slew was 6.4 ns and its delay 5.1 ns, while the gates behind
it fit the period with ordinary slews. The other misses of R39 came from the clock tree
(SRAM clocks reached late over a detoured trunk net) and from long routed wires that
repair on estimated parasitics did not see. Neither needs an RTL change, so those
fixes went into the clock tree, global routing and the timing ECO. The flow's wire
estimates take the resistance of sign-off's slow extraction rules and a capacitance
fitted to sign-off's extraction (``flow/scripts/set_rc.tcl``), because with the
platform's figures repair saw about a third of the RC of a long met1 or met2 net.

The respin's feasibility check on run R40's netlist (Ouray-MER respin, section
Feasibility on the base netlist) found that synthesis had folded away what the two
changes need. So the last RTL change keeps them. The butterfly keeps each output
part's guard and truncated bit 0 as nets (``guard``, ``lowest``), so that
round-half-even stays a change of the carry-in alone. The slicer keeps bit W-9 of Z
and whether the bits below it are zero, and registers the overload rule (abs(Z_re)
or abs(Z_im) above 65 d on a data subcarrier) into ``overload_3``, which nothing reads
in the base and which the floorplan keeps through the dead-logic sweep. The respin's
flag is then one spare flop and a few gates beside the trailer mux.

From the freeze on, an RTL change needs a reason from a report, a review finding or a
failing test, which its commit message and the run record give. The respin's two
changes leave ``rtl/`` as it is. Their RTL is a patch in ``eco/`` that make applies to
a copy, and their layout will be a script on the routed base database.
