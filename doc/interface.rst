Ouray-MER interface
===================

Ouray-MER measures the modulation error of one DOCSIS 3.1 OFDM symbol at a time.
The demodulator pushes a time-domain symbol of a 512-subcarrier zoom window into
``s_smp_``, the channel estimate for that symbol arrives on ``s_chn_``, and every
few symbols the block sends a report on ``m_res_`` that holds the power spectrum of
the phase-noise error and of the additive error for each subcarrier, the decisions
of the last symbol and a trailer of counters. This page gives everything that can be
seen at the ports. ``W`` stands for the ``DATA_WIDTH`` parameter (14 to 16).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - description
   * - ``clk_core``
     - 1
     - in
     - 
     - core clock, 75 MHz
   * - ``clk_demod``
     - 1
     - in
     - 
     - demodulator clock, 51.2 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``rst_demod_n``
     - 1
     - in
     - async
     - demodulator-side reset, active low
   * - ``s_smp_tdata``
     - 32
     - in
     - clk_demod
     - sample or configuration word
   * - ``s_smp_tuser``
     - 5
     - in
     - clk_demod
     - [0] 1 for a configuration packet, 0 for samples; [4:1] symbol number of a
       sample packet
   * - ``s_smp_tlast``
     - 1
     - in
     - clk_demod
     - last beat of a packet
   * - ``s_smp_tvalid``
     - 1
     - in
     - clk_demod
     - beat valid
   * - ``s_smp_tready``
     - 1
     - out
     - clk_demod
     - beat accepted when high with ``s_smp_tvalid``
   * - ``s_chn_tdata``
     - 64
     - in
     - clk_core
     - channel estimate H in [31:0], its reciprocal 1/H in [63:32]
   * - ``s_chn_tuser``
     - 4
     - in
     - clk_core
     - symbol number of the estimate
   * - ``s_chn_tlast``
     - 1
     - in
     - clk_core
     - last beat of an estimate
   * - ``s_chn_tvalid``
     - 1
     - in
     - clk_core
     - beat valid
   * - ``s_chn_tready``
     - 1
     - out
     - clk_core
     - beat accepted
   * - ``m_res_tdata``
     - 32
     - out
     - clk_core
     - report word
   * - ``m_res_tlast``
     - 1
     - out
     - clk_core
     - last word of a report
   * - ``m_res_tvalid``
     - 1
     - out
     - clk_core
     - word valid
   * - ``m_res_tready``
     - 1
     - in
     - clk_core
     - host accepts the word
   * - ``scan_en``
     - 1
     - in
     - 
     - scan shift enable, 0 in functional use
   * - ``scan_mode``
     - 1
     - in
     - 
     - test mode, bypasses the reset synchronizers, 0 in functional use
   * - ``scan_in``
     - 9
     - in
     - 
     - scan chain inputs, bit 8 is the ``clk_demod`` chain
   * - ``scan_out``
     - 9
     - out
     - 
     - scan chain outputs

All three streams follow AXI4-Stream: a beat moves on a rising clock edge at which
``tvalid`` and ``tready`` are both high. A source must hold its beat until it moves,
and ``tready`` may depend on nothing but state, so it never waits for ``tvalid``.
``m_res_tvalid`` never falls before its beat has moved, and ``m_res_tdata`` and
``m_res_tlast`` hold while it waits.

Word formats
------------

A complex value in a 32-bit word has its real part in bits [15:0] and its imaginary
part in bits [31:16], both two's complement.

.. list-table::
   :header-rows: 1

   * - quantity
     - format of each part
     - value
   * - sample r(n)
     - 16-bit integer, rounded to ``W`` bits as below
     - sample units
   * - channel estimate H(k)
     - Q2.14
     - integer / 16384
   * - reciprocal 1/H(k)
     - Q4.12
     - integer / 4096
   * - twiddle w(k)
     - Q1.15
     - integer / 32768

The block rounds each 16-bit sample part to ``W`` bits, half to even, and saturates
at the top (2^(W-1) - 1), so the reduction adds no mean. At ``W`` = 14, for example,
6, 2, -6 and 32767 become 2, 0, -2 and 8191. At ``W`` = 16 the word is taken as it is.

Sample packets
--------------

A packet with ``s_smp_tuser[0]`` = 0 on its first beat is a sample packet. It has
exactly 512 beats, r(0) to r(511) in time order, with ``tlast`` on the last beat
and only there. ``s_smp_tuser[4:1]`` carries the symbol number, which the source
counts up by one for each symbol modulo 16 and holds over the packet. The symbol is
accepted when its 512th beat leaves the 16-word sample FIFO into the core, and from then on
``rst_demod_n`` does not affect it. It is measured with the estimate of the same
number (section Symbol numbers).

Configuration packets
---------------------

A packet with ``s_smp_tuser[0]`` = 1 on its first beat is a configuration packet.
Its ``s_smp_tuser[4:1]`` is ignored but must not change within the packet. Its
first beat is a header, with the packet type in bits [31:24]. Bits [23:0] are
ignored and should be zero.

.. list-table::
   :header-rows: 1

   * - type
     - packet
     - beats after the header
     - content of each beat
   * - 0x01
     - twiddle table
     - exactly 256
     - w(k) for k = 0 to 255, which must be exp(-j 2 pi k / 512) in Q1.15
   * - 0x02
     - class table
     - exactly 512
     - bits [1:0] give the class of subcarrier k = 0 to 511, other bits are ignored
   * - 0x03
     - register writes
     - 1 to 16
     - bits [31:24] register address, bits [23:0] value

The twiddle table the bench and the model use rounds to nearest, with
``w_re = round(32767 cos(2 pi k / 512))`` and ``w_im = round(-32767 sin(2 pi k / 512))``.
Any Q1.15 value, -32768 included, is a legal twiddle part, so w(128) can also be sent
as (0, -32768), which is exactly -1.0.

Subcarrier classes:

.. list-table::
   :header-rows: 1

   * - class
     - meaning
     - decision
   * - 0
     - excluded
     - D = 0
   * - 1
     - data, 4096-QAM
     - nearest point of the 64 by 64 grid
   * - 2
     - pilot, boosted BPSK
     - D = (+PILOT_LEVEL or -PILOT_LEVEL, 0) by the sign of the real part
   * - 3
     - reserved, handled as excluded
     - D = 0

Registers
---------

Registers are written by type 0x03 packets only and cannot be read. The values
below are in force after ``rst_core_n``. Writes to an unlisted address are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x00
     - SCHED_FWD1
     - [8:0]
     - 0x155
     - bit s-1 set: stage s of the first forward FFT halves its output
   * - 0x01
     - SCHED_INV
     - [8:0]
     - 0x055
     - the same for the inverse FFT
   * - 0x02
     - SCHED_FWD2
     - [8:0]
     - 0x111
     - the same for the phase-noise FFT
   * - 0x03
     - SCHED_FWD3
     - [8:0]
     - 0x111
     - the same for the additive-error FFT
   * - 0x04
     - ACC_SHIFT
     - [4:0]
     - 0
     - power values are shifted right by this before accumulation
   * - 0x05
     - SYMBOLS_PER_REPORT
     - [7:0]
     - 4
     - symbols in a report interval, 0 is taken as 1
   * - 0x06
     - SMOOTH_SHIFT
     - [3:0]
     - 4
     - the separator's smoothing factor is 2^-SMOOTH_SHIFT
   * - 0x07
     - PILOT_LEVEL
     - [6:0]
     - 104
     - pilot amplitude in decision steps d (see below)

ACC_SHIFT and SYMBOLS_PER_REPORT are taken when the first measured symbol of a report
interval starts, so a write takes effect at the next interval. A discarded symbol
starts no interval. The others take effect with the next symbol. The schedules are
the customer's to tune. The forward and inverse reset
values halve nine times together, so the inverse FFT comes back in sample units.
With them, a symbol of about 9,500 LSB RMS (-10.8 dBFS) stays in range through every
pass when its pilot signs keep the peaks low, as the test cases' fixed pattern does.
Pilots every 16th subcarrier with signs that add up in the middle stages can clip
FWD1; the trailer then counts it.

Channel estimates
-----------------

An estimate has exactly 512 beats on ``s_chn_``, beat k carrying H(k) in [31:0] and
1/H(k) in [63:32], with ``tlast`` on beat 511 only. ``s_chn_tuser`` on the first beat
gives the number of the symbol that the estimate belongs to, and is ignored on the
other beats. ``s_chn_tready`` is low from the cycle after an estimate's ``tlast``
moves until the second cycle after the equalization of the symbol that uses it has
ended, or after the estimate is discarded, so the block holds one estimate at a
time. An estimate with ``tlast`` early is dropped and counted, ``tready`` stays high
and the next beat starts a new estimate. A 512th beat without ``tlast`` drops the
estimate, which is counted, and the beats up to and including the next ``tlast``
are discarded.

Processing
----------

Once a symbol is accepted and the previous one has finished, the block runs six
passes over it. The arithmetic is given exactly in the plan (section Numerics), and
the reference model in ``model/`` computes it bit for bit.

1. FWD1: Y = FFT(r) with SCHED_FWD1.
2. EQS: Z = Y x (1/H), decision D by class, Yi = D x H.
3. INV: s = IFFT(Yi) with SCHED_INV, in the units of r.
4. SEP: e = r - s, theta = smoothed phase-noise estimate, e_pn = j theta s,
   e_add = e - e_pn.
5. FWD2: E_pn = FFT(e_pn) with SCHED_FWD2, \|E_pn(k)\|^2 accumulated.
6. FWD3: E_add = FFT(e_add) with SCHED_FWD3, \|E_add(k)\|^2 accumulated.

A symbol takes about 10,700 core cycles when nothing waits. The next symbol's samples are
written to the received-symbol memory once FWD3 has read the received symbol in its first stage, about 2,100
cycles before the symbol ends.

Reports
-------

After SYMBOLS_PER_REPORT symbols the block sends a report of 1,541 words, with
``m_res_tlast`` on the last. Spectrum words accumulate over the interval, and the
first symbol of each interval starts the sums afresh.

.. list-table::
   :header-rows: 1

   * - words
     - content
   * - 0
     - header: [31:16] 0x4D45, [15:8] 0, [7:0] symbols in this report
   * - 1
     - report sequence number, 0 for the first report after ``rst_core_n``
   * - 2 to 513
     - phase-noise power of subcarrier k = 0 to 511, unsigned, saturating at 2^32-1
   * - 514 to 1025
     - additive-error power of subcarrier k = 0 to 511, the same format
   * - 1026 to 1537
     - decision word of subcarrier k = 0 to 511 for the interval's last symbol
   * - 1538
     - trailer 0: [15:0] FFT saturations, [31:16] separator saturations
   * - 1539
     - trailer 1: [15:0] accumulator saturations, [31:16] dropped packets
   * - 1540
     - trailer 2, status: [0] slicer overload, [1] twiddle table loaded, [2] class table
       loaded, both flags as they stand when the word is offered, other bits 0

Decision word:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - [7:0]
     - real part of D in decision steps d, two's complement
   * - [15:8]
     - imaginary part of D in decision steps d
   * - [23:16]
     - 0
   * - [31:24]
     - class of the subcarrier, as loaded

Data decisions are odd multiples of d from -63 d to +63 d, where d = 2^(W-9) in the
units of Z. A pilot decision is +-PILOT_LEVEL d.

The slicer overload bit is 0 in the base revision. In the respin it is set when a
data subcarrier's equalized point lies more than one decision step (2 d) beyond the
outermost grid point, that is abs(Z_re) or abs(Z_im) above 65 d, and it clears when
trailer word 2 moves. Since EQS of the next interval waits for the end of the
report, an overload is always reported in the trailer of its own interval.

Counters are 16 bits and stop at 0xFFFF. They are copied and cleared in the cycle in
which the interval's last symbol ends FWD3, which is when the report begins, and
trailer words 0 and 1 carry the copies. An event in that cycle or later counts in
the next report, so each report counts the events of its own interval whatever the
host's stalls.

.. list-table::
   :header-rows: 1

   * - counter
     - counts
   * - FFT saturations
     - butterflies in which any output part, or the DIF difference, was clipped to W bits
   * - separator saturations
     - samples n = 0 to 511 in which any part of e, e_pn or e_add was clipped to W bits
       (the warm-up walk over n = 448 to 511 counts none)
   * - accumulator saturations
     - accumulations that stopped at 2^32-1, one for a word each time it clips
   * - dropped packets
     - sample and configuration packets dropped on ``s_smp_`` or cut by ``rst_demod_n``,
       and estimates dropped on ``s_chn_``

Packet checks and ordering
--------------------------

Each packet is routed by the ``tuser`` of its first beat. The checks below drop a
packet whole and count it once.

* A sample packet whose ``tlast`` comes before beat 512, or whose beat 512 lacks
  ``tlast``. In the second case the beats up to and including the next ``tlast`` are
  discarded with it.
* A configuration packet of a length other than the table's, an unknown type, or a
  register packet of no or more than 16 writes.
* A packet whose ``tuser`` changes on a later beat. The beats up to and including the
  next ``tlast`` are discarded.
* A sample packet that arrives while the twiddle table and the class table have not
  both been loaded since ``rst_core_n``. It is discarded and counted, so that the
  configuration behind it always gets through.

A dropped twiddle or class packet clears that table's loaded flag, because part of
the table may have been written. A dropped register packet applies none of its
writes.

Packets take effect in stream order.

* A sample packet waits, with ``s_smp_tready`` low once the FIFO is full, until the
  received-symbol memory is free: after FWD3 of the previous symbol has read it.
* A configuration packet waits until every symbol ahead of it has finished and any
  report readout has ended. No symbol starts while a configuration packet is in
  progress.
* The channel estimate for a symbol can be sent at any time after the previous
  estimate has been used or discarded. EQS of a symbol waits for an estimate.
* EQS waits until the previous report has been sent to its end (its ``tlast`` has
  moved), and the last stage of FWD2 waits until it has read the spectra. A report
  held by ``m_res_tready`` low therefore stalls the passes, never the data.

Symbol numbers
--------------

A lost packet on either stream must not shift the pairing of symbols and estimates,
so both carry the symbol number. When FWD1 of a symbol has ended and a complete
estimate is held, the block compares the two numbers as d = (symbol number - estimate
number) mod 16.

.. list-table::
   :header-rows: 1

   * - d
     - meaning
     - action
   * - 0
     - the estimate belongs to the symbol
     - EQS runs with it
   * - 1 to 7
     - the estimate is older than the symbol
     - the estimate is discarded and counted as a dropped packet, ``s_chn_tready``
       rises, and the symbol waits for the next estimate
   * - 8 to 15
     - the estimate is newer than the symbol
     - the symbol is discarded and counted as a dropped packet, and the estimate is
       kept for the next symbol

A discarded symbol runs no pass after FWD1, does not count toward the report
interval and adds nothing to the spectra, and the received-symbol memory is free
for the next packet as soon as it is discarded. Saturations of its FWD1 are
counted. For example, if sample packet 2 arrives with 511 beats, it is dropped,
symbol 3 meets estimate 2 (d = 1), estimate 2 is discarded, and symbol 3 is then
measured with estimate 3. Up to seven symbols lost in a row are recognized.

Resets
------

Each reset is asserted asynchronously in its own clock domain and released through
a synchronizer there. Where it reaches the other domain (``rst_core_n`` the
demodulator side of the FIFO and ``s_smp_tready``, ``rst_demod_n`` the core side of
the FIFO and the sample parser), it passes a synchronizer of that domain's clock for
both edges and acts there as a synchronous clear. Logic that keeps running in the
other domain therefore never sees a reset change between its clock edges. Each reset
must be held low for at least four cycles of ``clk_demod``, the slower clock, 78.125 ns.
That covers the two-stage synchronizers in both domains (two cycles of the clock that
they run on) with two cycles to spare, and a reset of that length always clears the
FIFO on both sides.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``rst_core_n``
     - every core register: passes, configuration registers (to their reset values),
       table loaded flags, counters, report sequence, interval state, the estimate in
       progress; and both sides of the sample FIFO
     - memory contents, which are never read before being written again
   * - ``rst_demod_n``
     - both sides of the sample FIFO (the core side by a synchronous clear) and every
       packet on ``s_smp_`` that has not wholly left the FIFO
     - all core state: a symbol in progress, its report and the counters

While a reset or its synchronizer holds a side in reset, no port behind it accepts a
transfer: ``s_smp_tready`` is low while either reset is active in the ``clk_demod``
domain, ``s_chn_tready`` is low and ``m_res_tvalid`` is low while ``rst_core_n`` is
active in the ``clk_core`` domain. ``s_smp_tready`` rises within 4 ``clk_demod``
cycles after the later of the two releases, ``s_chn_tready`` within 4 ``clk_core``
cycles after ``rst_core_n`` is released.

After either reset the block discards ``s_smp_`` beats up to and including the next
``tlast``, because the FIFO may have lost the start of a packet. This holds even when
the first packet after the reset is complete, so a source that starts cleanly sends,
after the reset is released, a one-beat packet with ``tlast`` first, which is discarded
without a count. A beat that moves on ``s_smp_`` while ``rst_core_n`` is low is lost
with the FIFO, and ``s_smp_tready`` can stay high for up to five ``clk_demod`` edges
after the fall. After ``rst_core_n`` the block also discards ``s_chn_`` beats up to and
including the next ``tlast``. On either stream the first packet after that is handled
normally.

``rst_demod_n`` alone drops every packet that has not wholly left the sample FIFO
into the core, and counts each of them once as a dropped packet, like a bad one. A
sample packet so cut is never measured, even when its 512th beat has moved on
``s_smp_``. A packet whose beats all moved in the last four cycles of ``clk_demod``
before the fall of ``rst_demod_n`` (78.125 ns) can be lost without a count, because
those beats can still be inside the pointer synchronizer when the core-side clear
acts. A twiddle or class packet cut after its first beat has left the FIFO clears
that table's loaded flag, as a dropped one does. One whose first beat is still in the
FIFO at the clear leaves the loaded flags as they are.

A report that ``rst_core_n`` cuts off ends without ``tlast``. The host must drop it.
After ``rst_core_n`` the first report interval begins with the next measured symbol,
and the first report is numbered 0. The twiddle and class tables must be sent again
after ``rst_core_n``, since sample packets are dropped until both are loaded.

Throughput
----------

With samples at 25.6 Msps, one estimate a symbol and the result stream always
ready, a symbol period is at most 12,000 core cycles. At the ports it is the time
between the moves of the last beats of successive sample packets, once the block
holds back samples: in steady state the next packet can only finish while the
current symbol runs FWD3.

Test mode
---------

With ``scan_mode`` = 1 the reset synchronizers are bypassed, so each reset acts on
its flops directly. With ``scan_en`` = 1 every clock gate is open and every flop
shifts. Both resets must be held high for the whole of a shift, since a reset
asserted then would clear the chains, and the shift-mode constraints time the
chains on that assumption. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``; chains 0 to 7 are
clocked by ``clk_core`` and chain 8 by ``clk_demod``. In functional use both pins are
held at 0. Test mode leaves every register in an arbitrary state, so both resets must
be applied after ``scan_mode`` returns to 0 and before functional use. The chains'
lengths and order are given by the layout and written to the hand-off's scan
description.
