A third attempt at 46%: the macro map by unit faces (run O46)
=============================================================

The specification asks for a starting utilization of 46%, and runs I2 and R1 to R28
ran out of tracks at 46%, 40% and 32%, each with the same macro map. The base is now
sized for 30%. O46 keeps the 30% flow (tile-aligned macro tops, pins in the channel
mouths, pocket blockages, the reworked tree) and changes only the outline and the
macro map, so that each unit sees its macro faces in as few horizontal regions as
possible. It is ``make OUTLINE=46`` on commit d0c3cea with the frozen RTL (7d4c4aa),
run from synthesis to global routing with ``FLOW_THREADS=4`` under ``taskset`` on
four cores, where the Makefile's layout runs use 8.

Why the map changed
-------------------

The two data edges of each SRAM face away from each other: port 0 (din0, dout0,
wmask0) lies on one horizontal edge and port 1's read data (dout1) on the other. In
the base map the engine reads bank0 in the north strip and bank1 in the south strip
and writes both in the channels, so the butterfly, the slicer and the separator each
touch all four horizontal regions. ``scripts/cut_crossings.tcl`` on R42's placed
database (30%) counts the nets across the middle of each macro row and the units
behind them::

    north row    434 nets   separator 175, butterfly 138, top 57, slicer 39, spec_lo 37 ...
    middle row   609 nets   top 236, separator 152, agu 121, accumulator 92, bank1 70 ...
    south row    402 nets   separator 182, slicer 123, top 99, spec_hi 37 ...

Each row leaves 352.8 um of free width at 30% (1,055 vertical tracks at the flow's
adjustments) and 236.4 um at 46% (707 tracks). R42 routes with 0.58 nets per track
over the middle row; the same counts at 46% would be 0.61, 0.86 and 0.57.

We counted the nets between each unit and each macro face in the netlist, and searched
the arrangements of the nine macros (one 32x256 in each row, since three 32x512 take
2,049 um of a 2,082 um core) and the side of each port 0 for the fewest nets across
the rows, with each unit in the band that suits it and a cap on the cells per band.
That search is a small script outside the flow and is not kept. Its best maps put both
banks' write faces (69 nets go to both) and the spectra's write faces into one
channel, and gave about a third fewer crossings than the base map, 40% fewer over the
middle row. O46 uses one of them, with the small macros in the centre column:

.. list-table::
   :header-rows: 1

   * - row
     - west
     - centre
     - east
   * - north
     - spec_lo, MY, port 0 south
     - bank1, R0, port 0 south
     - spec_hi, R0, port 0 south
   * - middle
     - rx, MY, port 0 south
     - bank0, MX, port 0 north
     - decision, R0, port 0 south
   * - south
     - chan, R180, port 0 north
     - twiddle, R0, port 0 south
     - recip, MX, port 0 north

Channel 1 then holds the writes of bank0, bank1 and the spectra and the reads of rx and
decision (the engine, the accumulator and the report), channel 2 the writes of rx,
decision, chan and recip and the reads of bank0 and twiddle (the ingest, the slicer's
decisions, the separator), and the strips the reads of the spectra, bank1, chan and
recip. The estimate pins are in channel 2, the sample pins in channel 1, results in
channel 1 on the east edge. The design review (Review of the 46% outline) lists what
the map does not fix.

Results
-------

The floorplan is 2,082.4 by 1,561.3 um of core (die 2,122.9 by 1,604.8 um, 3,406,832
um2) at 46.0% (45.4% after scan replacement), with margins of 32.2 um, vertical
channels of 86.0 um, strips of 43.0 um and horizontal channels of 112.8 um.

.. list-table::
   :header-rows: 1

   * - figure
     - R42 (30%, base map)
     - O46 (46%)
   * - nets across the north, middle and south rows, placed
     - 434, 609, 402
     - 518, 494, 389
   * - nets per track
     - 0.41, 0.58, 0.38
     - 0.73, 0.70, 0.55
   * - region density, west, centre, east
     - 28.1%, 36.7%, 30.7%
     - 49.8%, 51.7%, 44.5%
   * - WNS at detailed placement
     - -2.99 ns
     - -3.99 ns
   * - clk_core insertion delay, skew
     - 3.88 to 4.53 ns, 0.65 ns
     - 3.81 to 4.38 ns, 0.57 ns
   * - setup after the tree and its repair
     - -0.623 ns, 1 endpoint
     - -0.275 ns, 1 endpoint (``u_chn_ingest/_107_/GATE``)
   * - hold after the tree
     - met, 137 buffers
     - met, 132 buffers
   * - global routing, derated tracks (met1 to met4)
     - 1,227,692
     - 819,754
   * - overflow after 10 and 20 extra iterations
     - 11, 1 (0 at the end)
     - at least 36,305 and 34,427, 20,000 tiles each

The clock figures are from ``make clock-tree`` on the tree database. The latest
clk_core sink is a separator flop, so the SRAM branches that now span the die (review
finding 2) are not the late ones. Setup after the tree is within 5% of the period
(0.667 ns) on the repair's figure. The flow's own report after the tree
(``4_cts_final.rpt``) reads -4.61 ns, on the clock gating check of a split fine gate
(``_858__split9``), as R42's read -4.63 ns.

The congestion reports at 10 and 20 iterations each hold the router's limit of 20,000
tiles, and the overflow fell by 5% between them, so the run was stopped in extra
iteration 24 of 50, 11 minutes into global routing. There is no final routing table
and no routed length from it. ``scripts/congestion_zones.tcl`` sorts the tiles of the
report at 20 iterations::

    over chan       11,470 (vertical 9,302)    channel 2     2,400
    over rx          5,903                     channel 1     1,289
    over spec_lo     3,051                     beside rows     846
    over bank1       2,617                     strips          152
    over twiddle     2,334
    over bank0       2,160
    over spec_hi     1,085, decision 819, recip 301

The nets in these tiles belong to top-level nets and repair buffers (12,036 tiles), the
separator (5,198), the sample FIFO (2,171), the accumulator (1,792) and the slicer
(1,042). ``congestion_o46.png`` is the placement after the tree with the overflowed
tiles of that report marked (640 px, 32 colours).

What limits it
--------------

The map moved crossings from the middle row to the north row rather than removing them:
the rows carry 0.73, 0.70 and 0.55 nets per track, against 0.58 for the most that has
routed. The units behind them show why. The accumulator reads the spectra in the north
strip and writes them in channel 1, so its cells lie 25% in the strip, 51% between the
north-row macros and 24% in channel 1, and 211 of its nets cross the north row. The
separator, a third of the cell area, spreads from channel 2 to the north strip (18%
in the strip, 54% in channel 1, 14% in channel 2) and crosses the north row 252 times.
The slicer reads chan and recip in the south strip and writes decision in channel 2,
and 311 of its nets cross the south row. Every unit that both reads and writes one
macro crosses that macro's row whatever its orientation, and a large unit spreads
over the regions on both sides, so the count across a row depends more on the size of
the units that straddle it than on the map.

The overflow sits in the west and centre columns. The west column now holds both input
groups and rx, chan and spec_lo. The sample FIFO was placed in channel 2 next to its
reader, which writes rx there, while its 40 pins were in channel 1, so those wires run
down the margin beside rx. The mouth of channel 2 also takes the 71 estimate pins and
the estimate ingest. The channel's overflow (2,400, nearly all horizontal) pushed the
router over chan, which holds a third of the overflow. The east column (decision,
recip, spec_hi) carries little.

Most of the nets across the rows are the internal nets of spread units, not buses
between them (at the north row 252 of the separator's and 211 of the accumulator's,
at the south row 311 of the slicer's). Registers on the buses that cross a row would
therefore not cut the count unless the units' logic were also kept on one side, which
the placer's regions cannot do here (R25). The attempt gives no reason for an RTL
change.

Unchecked and open
------------------

* The run used 4 threads, and its placement differs from what 8 threads would give.
* Global routing was stopped, so usage, routed length, repair at global routing and
  antennas are not known for this map. A router-alone probe on the tree database (20
  iterations, ``-allow_congestion``, without the SDC) was meant to give the usage table,
  but after each round it turned off one clock net's non-default rule and began
  another, and it was stopped in its fourth round after 18 minutes.
* Placement guides per unit were not tried. The placer's regions failed on this die
  in R25 (a region's free area came out negative), and partial blockages on the
  strips doubled the overflow in R26 and R27.
* CI's floorplan check fails on this floorplan on two rules of the base (utilization
  30% in the configuration, twiddle's port 0 toward the south strip), as the review
  expected. The check was not changed.
* The centre region is at 51.7% after placement, over the plan's 51%.
* Wall times at 4 threads: synthesis 2 min, floorplan under 1 min, global placement
  2 min 38 s, resizing 2 min 19 s, detailed placement 1 min 27 s, the tree 3 min 8 s,
  global routing 11 min until it was stopped.
