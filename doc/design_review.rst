Design review
=============

The first plan was reviewed against the requirements before design work began, by
working concrete cases through it: ordinary operation, limits, errors and mode
changes, and the budgets (area, pins, timing across boundaries and corners, clocks,
power). Every finding below was fixed in the plan. The last column names the
testbench run (``+test=NAME`` of ``tb/ouray_mer_tb.sv``), the script or the layout
run that covers it; a run still to come is marked as such.

Found sound: every pass in place with no memory port asked twice in a cycle, the
parity bank map, the read-modify-write of the spectra, the cycle count (about
10,700), the sample refill window (1,500 of 2,120 cycles), the report readout
overlap, the outline arithmetic, the pin counts (118 west, 44 east), the half-cycle
read slack (about 4 ns) and the port budgets (10.1, 6.9 and 6.2 ns left inside the
block).

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Halving in every forward stage at -12 dBFS leaves Y at 362 LSB RMS; rounding
       then puts the measurement floor near 53.5 dB at 16 bits and 41.5 dB at 14,
       at the 4096-QAM operating point.
     - serious at 14 bits, moderate at 16
     - A scaling schedule per pass (five halvings in FWD1, four in INV, three in
       FWD2 and FWD3), the accumulator shift taking the rest, saturations counted.
       The floor on a clean symbol must be at least 50 dB at the chosen width.
     - The model's floor (``model/gen_cases.py --floor``); bench run ``clean``
       against the model.
   * - 2
     - Estimate N+1 arrives during symbol N's FWD1 while ``s_chn_tready`` is high,
       so N is equalized with N+1's estimate or a mix of both.
     - serious
     - Estimate k belongs to accepted symbol k; ``s_chn_tready`` is low from tlast
       until the EQS that uses it has ended.
     - Bench run ``chn`` (estimate N+1 offered during symbol N, and back to back).
   * - 3
     - After power-up or a core reset mid-interval, the first report adds to random
       or stale spectrum words, and EQS slices with random classes.
     - serious
     - The first symbol of each interval writes abs(X)^2 without reading; no symbol
       is accepted until both tables are loaded since reset.
     - Bench run ``reset_core`` (reset mid-interval and mid-readout, next report
       against the model); the four-state simulation (``make x-reset`` and
       ``x-reset-netlist``, no unknown control output after reset, RTL and netlist).
   * - 4
     - The DIF butterfly needs a - b ahead of the multiply, and the table put the
       multiply first; a - b is one bit wider than the multiplier.
     - minor
     - Pipeline table per order (DIF adds at cycle 3, multiplies at 4 and 5); a - b
       clipped and counted.
     - Bench runs ``clean`` and ``fullscale`` (inverse pass at full scale against
       the model).
   * - 5
     - After reset, sample packet A fills rx, the sequencer waits for a twiddle
       table, packet B waits for rx, and the twiddle packet behind B never arrives:
       the block hangs.
     - serious
     - While the tables are not both loaded, sample packets are discarded and
       counted.
     - Bench run ``order`` (samples before configuration after reset).
   * - 6
     - ``rst_core_n`` alone at beat 200 of a sample packet empties the FIFO, and the
       core sees a 296-beat packet; a configuration tail gets parsed as a header.
     - serious
     - After either reset the core discards through the next tlast; packets are
       routed by the first beat's tuser; a wrong length or a changing tuser drops
       the packet, counted; a dropped table packet clears its loaded flag.
     - Bench runs ``reset_core``, ``reset_demod``, ``reset_both`` and ``badpkt``.
   * - 7
     - A twiddle packet right behind a complete sample packet rewrites the table
       while FWD1 reads it, and a class packet lands during a report readout.
     - moderate
     - Packets take effect in stream order; configuration waits for the symbols
       ahead of it and the readout; no symbol starts during a configuration packet;
       accumulation settings change at report intervals.
     - Bench runs ``order`` and ``regs``.
   * - 8
     - The respin's overload flag sits on a spare flop under EQS's gate, so the
       clear after the trailer happens with the gate off and the flag never clears.
     - moderate
     - Resettable spare scan flops beside the slicer and the trailer mux, on the
       ``busy`` branch; the other spare flops move to local leaves at the tree stage;
       the floorplan check reads each spare flop's clock branch.
     - Floorplan check (``scripts/check_floorplan.tcl``: the slicer and trailer
       groups' spare flops on the busy gate's branch, the others on ``clk_core``, all
       on a chain). With every spare flop on the busy branch it passed on the placed
       database of every run since R39. The respin's bench run
       ``overload`` sets the flag in symbol 1 of a four-symbol interval and finds
       it clear in the next trailer.
   * - 9
     - EQS and the separator both sat in the west: channel 2 west would hold 168%
       of its area, and the west half 66%.
     - serious
     - Macro map changed (west chan, decision, recip; centre bank0, twiddle, bank1;
       east spec_lo, rx, spec_hi), with a density table per region, at most 51%
       before taps.
     - Placement run with the density of each region, and global route without
       overflow. Run R42 holds the regions at 28.1%, 36.7% and 30.7% (``make
       density``) and routes globally with no overflow, at the 30% outline
       (runs/closure.rst).
   * - 10
     - Change one drawing spares from squares up to 300 um away costs about 2.5 ns
       at ss (a nor2_1 into 65 fF rises in 1.54 ns) against a reserve of 1.5 ns, and
       nothing can be resized.
     - serious
     - A dedicated spare group beside stage 7 with twice the change's gate mix,
       some at drive 2; change one tried as an ECO on the base database during
       closure, the reserve set from its slack.
     - The trial ECO run of change one (after the first routed base).
   * - 11
     - The plan put port 1 on the north and east edges, but addr1 bits lie on the
       south edge (x about 616 on the 32x512, 414 on the 32x256) and low on the east
       edge.
     - moderate
     - Real pin edges stated; orientations chosen from them; the CI pin-side check
       reads the LEF.
     - CI floorplan check (``scripts/check_floorplan``).
   * - 12
     - With 90% of flops gated and the engine's units busy 28% of the time, idle
       clock power is about 28% of full load, and ungated SRAM branches toggle too.
     - moderate
     - At least 97% of flops gated, handshake and configuration logic behind gates
       that wake on tvalid, SRAM clock branches gated by macro group.
     - Idle-window power against the workload (bench run ``workload`` gives the
       windows): 3.3% of full load on run R42's placed netlist (``make
       idle-power``).
   * - 13
     - From a west-edge root to the far east sinks: input 0.4, root gate 0.6, trunk
       1.6, fine gate 0.6, leaf 0.43 ns, about 3.6 to 3.8 ns against 3.5.
     - moderate
     - Latency budget per branch; fine gates drive their flops directly; one gate
       level on branches over about 1,500 um; trunk repeated on met3 and met4.
     - Clock tree run with insertion delay and skew (``make clock-tree``). The
       routed tree of run R48C misses both on clk_core: 4.77 ns and 0.90 ns (R42:
       4.53 and 0.65 ns; the tree reworked in probes CT1 to CT13, runs/closure.rst).

Second review
-------------

A second review of the plan worked four more cases through it by hand, without
running anything. The fixes are in the interface and the plan, and the last column
names the testbench runs that now cover them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Sample packet 2 arrives with 511 beats and is dropped (or ``rst_demod_n``
       cuts it) while estimate 2 is already held. Symbol 3 is then measured with
       estimate 2, symbol 4 with estimate 3, and so on until a core reset.
     - serious
     - Both streams carry the symbol number (``s_smp_tuser[4:1]``,
       ``s_chn_tuser``). After FWD1 the sequencer compares the two: an older
       estimate is discarded and counted, a symbol older than its estimate is
       discarded and counted and frees rx at once.
     - Bench run ``numbers`` (a 511-beat packet, an early estimate, a packet cut
       by ``rst_demod_n``); ``badpkt`` for a number that changes within a packet.
   * - 2
     - Stage 7 of the base netlist lacks the bits that the respin's
       round-half-even needs (whether the bits shifted out are exactly one
       half), so the respin's rounding change has nothing to work from there.
     - serious
     - The butterfly forms a remainder-is-zero bit per output part in stage 6
       and keeps it into stage 7.
     - ``remainder_zero_7`` in 1_2_yosys.v and, kept through the floorplan's
       dead-logic sweep by ``flow/scripts/floorplan_start.tcl``, in the layout;
       the respin's trial ECO is still to come. The carry-in that the bit gates
       was no net of the synthesized base in run R40, so the RTL keeps it, and the
       truncated bit 0, as nets of their own since the RTL freeze (Ouray-MER
       respin, section Base change at RTL freeze).
   * - 3
     - Either reset cleared both FIFO sides asynchronously. ``rst_demod_n``
       falling just before a ``clk_core`` edge changes the read pointer, the read
       valid and the head word inside the setup window while the parser, the
       configuration registers, the SRAM write controls and the clock-gate enables
       keep running, and ``rst_core_n`` drops ``s_smp_tready`` at any time.
     - serious
     - Each reset acts asynchronously in its own domain only, and enters the
       other one through ``clear_sync`` as a synchronous clear. The pointer
       synchronizers have four stages, two more than the clear's, the functional
       SDC bounds each reset's path to its clear at 10 ns, and a side moves no
       beat while its clear is seen (plan, section Clocks and resets).
     - Bench runs ``reset_core``, ``reset_demod`` and ``reset_both``, which check
       that every output changes only at an edge of its own clock or at its own
       reset; ``numbers`` for a packet cut by ``rst_demod_n``. The FIFO's
       read-side signals inside the block are not asserted on, since the bench
       sees only the ports.
   * - 4
     - The counters were sampled as trailer word 0 was loaded, about 1,540 words
       into the report, so saturations in the next symbol's FWD1 leaked into the
       report by an amount that depends on the host's stalls. In the respin, the
       overload flag of interval N+1 could be set before trailer N and then
       cleared by it.
     - moderate
     - All four counters are copied and cleared in the cycle in which the
       interval's last symbol ends, as the report starts. EQS waits for the
       previous report's ``tlast`` instead of its decision words.
     - Bench run ``stall`` (the host holds the trailer while the next symbol
       clips in every FWD1).

Review of the 40% outline
-------------------------

The floorplan was changed after the layout runs: the core is sized for 40% instead of
the specification's starting 46%, and a second change, which turns the top and bottom
rows so that port 1's read data edge faces a channel and their write edges face the
strips, was proposed with it. Both were reviewed from the requirements, the plan and
the SRAM LEFs only, by recomputing the outline, the region shares, the pin bands and
each macro's pin edges. The turned rows were then tried in runs R23 and R24 and gave
no gain (``runs/congestion.rst``), so the plan keeps port 0's data edge on the
channels and finding 5 applies to nothing that stands.

Found sound: the margins (36.7 um), vertical channels (97.8 um), strips (49.0 um) and
horizontal channels (128.7 um) from the ratios 30:80 and 40:105, every channel over
60 um, the aspect of 1.32 against 1.4, equal free area in the three regions (380,144,
354,919 and 380,144 um2), an orientation among R0, MX, MY and R180 for every slot
under both rules, the pin bands at a pitch of 1.36 um (117 of 1,180 slots on the west
edge), and the SRAM obstructions on met1 to met4 over at least 97% of each macro.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - From a clock pin on the west edge the registers see the clock 4.4 to 6 ns
       late, against 3.5 ns of insertion delay and 0.7 ns of skew. The result
       registers at the east end of channel 1 are the farthest sinks, about
       2,400 um of trunk from the pin.
     - serious
     - Open. The tree misses both targets (clk_core 3.93 and 1.71 ns in R21, 4.35
       to 5.54 ns in R23). The output budget is not lost to the latency as the
       case feared, since the constraints count port budgets from the mean clock
       arrival at the registers (``at_mean_arrival``). A root nearer the die's
       centre was weighed on probe CT9's stage delays and not taken. The clock pin
       stays on the west edge with the other inputs, so the far east regions would
       keep as many trunk stages. Still open with run R48C's 4.77 and 0.90 ns.
     - Clock tree runs with the project's clock script (``clock_tree`` in
       ``signoff/pending``).
   * - 2
     - The specification's starting utilization is 46% for die cost, and the plan
       sizes the core for 40% (4.7% more core area than the flow's 46% outline).
       At 46% a 49 um strip shrinks to 42 um.
     - serious
     - Open. At 46% global routing ran out of tracks at every setting tried, so the
       outline stays at 40%, and the departure is listed in ``signoff/pending``
       (``utilization``) and in the README until the customer accepts it or a
       46% layout routes.
     - Runs I2 and R1 to R13 at 46%; R21 at 40%.
   * - 3
     - The plan gave the core as 4.4% larger than at 46%. Against the flow's 46%
       outline (2,080 by 1,559 um) it is 4.7%, and against a core sized for
       exactly 46% of these cells 5.0%. The 39.4% stands for the core as built
       (2,114.6 by 1,604.8 um), and reads 39.3% from the rounded sizes.
     - minor
     - Plan corrected (section Floorplan).
     - The floorplan log of R21 (``Cell area after scan_replace 438453 um2,
       utilization 39.4%``).
   * - 4
     - The region limit of 51% lets a region hold 30% more than its even share
       (193,873 against 149,457 um2 in the east) and sit above the 46% that
       failed to route.
     - moderate
     - No change of the limit yet. In R21 the regions are at 38.1%, 47.0% and
       41.8%, and routing still fails, because the units spread over both sides of
       the macro rows rather than because a region is full. A tighter limit goes
       with the unit placement that is still to be found.
     - ``scripts/density.tcl`` on each placed database; global routing.
   * - 5
     - With the turned rows, the estimate pins "beside the write edges" could be
       read as pins on the north and south die edges, which would break inputs on
       the west.
     - minor
     - None needed: the turned rows were not adopted (R23, R24), and the estimate
       pins stay in the mouth of channel 1 and 2 on the west edge.
     - CI floorplan check (pin sides).

Review of the 30% outline
-------------------------

The core was then sized for 30%, with each SRAM's top edge 0.6 um above a line of the
global router's 6.9 um tiles. The change was reviewed from the requirements, the plan
and the kit's SRAM LEFs and slow Liberty only, by recomputing the outline, the pin
bands, the tile alignment of every macro edge, the clock and port budgets and the
supply currents. No flow was run for the review.

Found sound: the core area (3,765,658 um2), the utilization (29.5%), the aspect (1.28),
the gap ratios, the regional density (29.5% against 51%), the pin bands (about 35, 67
and 9 pins in bands of 168, 168 and 64 um), the input budgets of both streams, and a
larger grid alone raising no static drop.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - The obstruction ends 0.62 um inside every edge, and the pins are 1.06 um
       deep on the south edge too. With the top at a tile line plus 0.6 um, the
       bottom of a 32x512 lies 4.96 um into a tile (pins 4.96 to 6.02, obstruction
       from 5.58 um), so the bottom tile row should lose its vertical tracks as the
       top row did. No tile fits both heights (416.54 and 397.5 um).
     - serious
     - No change. The router takes a tile's vertical edge from the tile below it
       as well, and the tile below a bottom edge is free, so the south pins reach
       their wires. R38 and R39 route at 30% with no overflow, and the overflow
       maps of R33 to R36 showed none along the bottom edges.
     - Runs R38 and R39 (``runs/congestion.rst``).
   * - 2
     - From the west-edge root the farthest sink (spec_lo's clk1, about 2,120 by
       1,650 um) is 2,913 um away, against 2,755 um in the 46% outline, so the
       missed insertion delay and skew of the earlier runs grow by another 0.11
       to 0.14 ns of wire.
     - serious
     - Open, as finding 1 of the 40% review, with run R48C's 4.77 and 0.90 ns at
       this outline.
     - Clock tree of run R39 (``clock_tree`` in ``signoff/pending``).
   * - 3
     - With the result registers at the late end of a 6 ns tree, the 6.7 ns output
       budget leaves -0.34 ns before any output wire.
     - moderate
     - The constraints count port budgets from the mean clock arrival at the port
       registers (``at_mean_arrival``), and the result registers stand close to
       that mean, so the case does not arise as stated. It returns if the tree's
       spread grows.
     - Output paths of the routed run R39 (``slack`` and ``ports``).
   * - 4
     - The 30% core is 16.1% larger than the 46% outline, while the plan blames the
       tile row along the macro tops for half of the overflow at 40%. A 40% core is
       only 4.1% larger.
     - moderate
     - Open. With the tops aligned, R28's placement at 40% still left 9,310
       overflow and R35's at 32% 235 (R38), so 30% stays until a placement at 35%
       or 40% routes.
     - Run R38; ``utilization`` in ``signoff/pending``.
   * - 5
     - The plan gives no strap sizes, pitches or drop figure. Met4 straps stand
       only in the margins and vertical channels (351 of 2,197 um of width).
     - moderate
     - Open until the routed database is measured: the grid is the plan's (met4
       and met5 straps of 1.6 um at 27.6 and 27.2 um, met5 over the macros), and
       the drop comes from the whole sign-off run.
     - ``ir`` of the whole sign-off run.
   * - 6
     - Root-gate enables from the far east registers, which see the clock at
       6.0 ns, have 6.13 ns and not 7.1 ns.
     - minor
     - About 2.7 ns still remain after the wire, clock-to-output and two gate
       levels. The flow's repair reaches the enables as endpoints of clock gating
       checks.
     - Setup of the routed run R39.
   * - 7
     - The 60 um minimum is unclear for the side margins (47.9 um), and a strip of
       64 um can shrink to 57.1 um once a row moves by up to 6.9 um to its tile
       line.
     - minor
     - The minimum applies to the channels between macros, which carry the
       crossings; margins and strips are sized by their shares. Stated in the plan
       with the tile alignment.
     - CI floorplan check.
   * - 8
     - The legal top offset is a window of 0.09 um (0.53 to 0.62 um above a line),
       and the side pins also lie in blocked tile columns.
     - minor
     - The flow snaps every top to 0.6 um exactly. The side pins are few (clk0,
       csb0, web0 and some address bits) and showed no overflow in R33 to R39.
     - Runs R38 and R39.
   * - 9
     - The clock and reset pins sit at mid-height beside the middle-row macros,
       not in a channel mouth as the other groups.
     - minor
     - Kept, because in channel 1's mouth the root gates saw the clock later and
       the chn_ingest enables missed by 2.7 ns (R17). Stated as the exception.
     - CI floorplan check (pin sides).

Review of the 46% outline
-------------------------

A third floorplan at the specification's 46% (``make OUTLINE=46``) keeps the 3 by 3
grid, the gap shares and the tile alignment of the 30% outline, and changes the macro
map and each macro's port 0 side. The spectra and bank1 form the north row, rx, bank0
and decision the middle row, chan, twiddle and recip the south row. Both banks' write
faces and the spectra's write faces meet in channel 1 with the rx and decision reads,
and the estimate, sample and decision writes and the twiddle reads meet in channel 2.
It was reviewed from its floorplan database, the SRAM LEFs and R42's placed database,
by recomputing the outline, the pin bands, the tracks across each macro row against the
nets that cross it, the clock distances and the power grid's connections, before the
variant was placed.

Found sound: the core of 2,082.4 by 1,561.3 um (3,251,241 um2, aspect 1.33) and the die
of 2,122.9 by 1,604.8 um (3,406,832 um2, under the specification's 3,410,000 um2), the
utilization of 46.0% (446,768 um2 of cells with scan flops over 971,873 um2), the gaps
(margins 32.2 um, vertical channels 86.0 um, strips 43.0 um, horizontal channels
112.8 um, every channel over 60 um), an orientation among R0, MX, MY and R180 for every
slot, the pin bands (71 estimate pins in the 82 slots of channel 2, 40 sample pins in
channel 1, 11 scan inputs in the south strip, 35 results in channel 1 and 9 scan outputs
in channel 2 on the east edge, clocks and resets at mid-height), and the distance from
the clock pins to the farthest SRAM clock pin (spec_hi's clk1, about 2,760 um of
Manhattan wire from the core edge, as for the base map at 46%).

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - Each macro row leaves 236.4 um of free width at 46%, 707 vertical tracks at the
       flow's adjustments (met2 0.10, met4 0.05). R42's placement has 434, 609 and 402
       nets across the north, middle and south rows, which would be 0.61, 0.86 and 0.57
       nets per track at 46%; no map has routed above 0.58. The unit that reads and
       writes a macro crosses its row whatever the orientation, since port 0's and port
       1's data lie on opposite edges: the accumulator across the spectra, the engine
       across the banks, the separator across rx and the slicer across decision.
     - serious
     - The map puts the write faces that several units share (69 nets go to both
       banks) into one channel and the reads that one unit needs into the strips. The
       read-modify-write straddles have no fix in the floorplan, and registers on the
       buses that cross a row would be an RTL change after the freeze.
     - Cut crossings on the variant's global placement and its global routing (run
       O46).
   * - 2
     - The SRAM clock gates group the macros by the base map's columns (``u_cg_west``:
       chan, decision, recip; ``u_cg_east``: rx, spec_lo, spec_hi). In this map the
       west gate's macros lie in the south-west, the middle east and the south-east,
       and the east gate's in the middle west and both north corners, so each of these
       branches spans about 2,000 um.
     - moderate
     - None in the floorplan. The gates and their enables are RTL after the freeze, and
       the tree builder gives each region of a branch its own trunk.
     - Clock tree of run O46 (insertion delay and skew, ``make clock-tree``).
   * - 3
     - Every row must hold two 32x512 macros and one 32x256 (three 32x512 take 2,049 um
       of a 2,082 um core), so the three small macros share a column, and chan and
       recip end at opposite ends of the south row. The estimate's reciprocal half (32
       bits and the address) runs about 1,350 um along channel 2 from the west pins.
     - minor
     - None: the estimate is written once a symbol, and channel 2 has about 420
       horizontal tracks.
     - Global routing of run O46.
   * - 4
     - The plan's region limit of 51% holds on the 30% outline with room to spare. At
       46% the three regions have 330,319, 311,235 and 330,319 um2 free, and the
       engine, the accumulator and the report all read and write in channel 1, which
       the centre region holds most of.
     - moderate
     - None before a run: a placement that keeps the units off the rows they would
       cross is the aim of the map, and density is its side effect.
     - ``scripts/density.tcl`` on the placed database of run O46.
   * - 5
     - CI's floorplan check holds the base: it reads the planned utilization from the
       configuration (30) and wants every port 0 data edge toward another macro, while
       this map turns twiddle's port 0 (configuration writes only) toward the south
       strip.
     - minor
     - None while the base stays at 30%. The variant's floorplan database fails the
       check on exactly these two rules; if the variant is adopted the check takes the
       planned utilization and the data sides from the map.
     - ``scripts/check_floorplan.tcl`` on the floorplan of run O46 (two failures, as
       expected).
   * - 6
     - The SRAM grid drops the met5 straps onto each macro's met4 ring sides. The
       power grid step reports four met4 to met5 vias not inserted on VGND at the
       bottom corners of spec_lo and spec_hi, where a strap overlaps the ring's
       corner by 0.04 um.
     - minor
     - None: every macro ring side still meets about 15 straps over its height, and
       R42's grid had six such misses on the core grid.
     - ``ir`` of a whole sign-off run, not run on this variant.
