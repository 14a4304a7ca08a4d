Runs
====

Layout runs of ``ouray_mer`` at the slow corner (ss, 1.60 V, 100 C) with 5% derates
and the specification's uncertainty. WNS and TNS are on ``clk_core`` in the
functional mode, from the flow's reports at the stage named; area is standard-cell
area (taps and buffers in, macros out). Overflow and DRC need global and detailed
routing, which run R39 is the first to finish.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells / area (um2)
   * - S1
     - 275e342, yosys ``stat`` per width
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 37,834 at 15 bits (width.rst)
   * - P1
     - 43dc981 with the flow's first settings
     - global placement
     - -3.85
     - -391
     - 
     - 
     - 
     - 444,300 after scan replacement
   * - P2
     - d6830c2, full-adder cells
     - detailed placement
     - -3.38
     - -71.4
     - 
     - 
     - 
     - 553,500
   * - P3
     - d6830c2, flow of 0f8fd87 (Booth, no full-adder cells)
     - detailed placement
     - -1.28
     - -42.2
     - +0.40 (fast)
     - 
     - 
     - 54,915 cells at synthesis; 666,100
   * - P4
     - 0678da7, flow of 9be35af
     - detailed placement
     - -14.47 (-0.27 after resizing)
     - -160.8 (-1.10)
     - +0.12 (fast)
     - 
     - 
     - 53,970 cells at synthesis; 660,500
   * - P5
     - 998d756, flow of 9be35af
     - detailed placement
     - -1.63 (-0.25 after resizing)
     - -69.9 (-4.87)
     - +0.13 (fast)
     - 
     - 
     - 50,937 cells at synthesis; 636,400
   * - P6
     - 76bc71c, flow of 9be35af
     - detailed placement
     - -1.76 (0.00 after resizing)
     - -40.4 (0.00)
     - +0.14 (fast)
     - 
     - 
     - 48,654 cells at synthesis; 624,400
   * - I1
     - 26b7343, routability-driven placement
     - placement (tree stopped, DPL-0036)
     - -2.34
     - -109.1
     - 
     - 
     - 
     - 45,473 cells at synthesis (14 bits)
   * - I2
     - 26b7343, no routability mode, stock tree
     - global route (not converged)
     - -0.083 after the tree
     - -0.1
     - +0.050 (fast, 950 buffers)
     - 20,000+ tiles, 44,000 (37,000 over macros)
     - 
     - 2,826,336 with macros
   * - I3
     - as I2, 36% utilization
     - global route (not converged)
     - -0.194 after the tree
     - -0.5
     - +0.050 (fast)
     - 12,575 tiles, 89,000 (86,000 over macros)
     - 
     - 2,830,988 with macros
   * - I4
     - 987585f, the project's clock tree
     - clock tree
     - -2.18 after the tree (root gate enables)
     - -29.5
     - +0.051 (fast, 322 buffers)
     - 
     - 
     - 2,835,594 with macros
   * - R1 to R20, R22
     - probes of the global router on placed and tree databases (congestion.rst)
     - global route (not converged)
     - 
     - 
     - 
     - 2,269 to 69,424
     - 
     - 
   * - R21
     - 645eb3e (40%, congestion fixes), RTL of 898d66d
     - global route (not converged, GRT-0116)
     - -0.131 after the tree
     - -0.1
     - +0.050 (fast, 173 buffers)
     - 21,095 (65.4% of the derated tracks)
     - 
     - 45,728 cells at synthesis; 470,175 placed
   * - R23, R24
     - R21 with the outer rows turned (reads to the channels), at 40% and 36%
     - global route (not converged)
     - -1.92 and -2.52 after the tree
     - -1.9 and -2.9
     - +0.051 and +0.050 (fast)
     - 22,692 and 9,573
     - 
     - 
   * - R25
     - R23 with exclusive fences for the engine and the west units
     - global placement (GPL-0305)
     - 
     - 
     - 
     - 
     - 
     - 
   * - R26, R27
     - R21 and R23 with 15% partial blockages on the strips
     - global route (not converged)
     - -2.67 and -1.66 after the tree
     - -4.9 and -1.7
     - +0.050 (fast)
     - 41,069 and 45,302
     - 
     - 
   * - R28
     - 645eb3e with the RTL of f3156f3 (chn_ingest root gate)
     - global route (not converged, GRT-0116)
     - -0.193 after the tree
     - -0.7
     - +0.051 (fast, 179 buffers)
     - 19,720 (64.9% of the derated tracks)
     - 
     - 45,729 cells at synthesis
   * - R29
     - R28 with full-adder cells (branch ``fa``)
     - global route (not converged)
     - -0.159 after the tree
     - -0.2
     - +0.050 (fast, 346 buffers)
     - 34,456
     - 
     - 36,609 cells at synthesis
   * - R30, R31
     - R29 with wider vertical channels (branch ``bal``), 36% and 40%, 4 threads
     - global route (R30 not converged, R31 stopped)
     - -2.30 and -0.052 after the tree
     - -10.5 and -0.1
     - +0.050 (fast)
     - 17,334 (R30)
     - 
     - 
   * - R32
     - R31 with units started in their own channels
     - global placement
     - 
     - 
     - 
     - 
     - 
     - 
   * - R33, R34
     - 645eb3e at 30% and 28%
     - global route (R33 not converged, R34 GRT-0228)
     - -1.685 and -0.581 after the tree
     - -5.2 and -0.7
     - +0.050 (fast)
     - 784 (R33)
     - 
     - 
   * - R35, R36
     - 7bad1b2 (macro tops 0.8 um above a tile line) at 32% and 30%
     - global route (not converged)
     - -0.478 and -0.391 after the tree
     - -0.5 and -0.4
     - +0.050 (fast)
     - 2,025 and 1,422
     - 
     - 
   * - R37, R38
     - router probes on R35, R36 and R28 (iterations, adjustments, macro tops)
     - global route
     - 
     - 
     - 
     - 598 to 874 (R37); 0 at 30%, 235 at 32%, 9,310 at 40% (R38)
     - 
     - 
   * - R39
     - fdcc5c1 with the RTL of f3156f3, at 30%
     - GDS (routed, filled, merged)
     - -3.81 on extracted parasitics (-0.320 after repair at global routing)
     - -31.25
     - -1.93 (234 endpoints, SRAM clock)
     - 0
     - 0 (detailed router), 0 antenna nets
     - 609,300 (taps and buffers in)
   * - C1
     - probe: R39's placement with the clock tree fixes of 3bff5d8
     - global route
     - -0.199 after repair at global route
     - 
     - met (fast)
     - 0 (38.84%)
     - 
     - 
   * - R40
     - 5015b6c (RTL f3156f3), the clock tree fixes and the spare top-up
     - global route (stopped in antenna repair, ODB-0373)
     - -1.245 after the tree, -0.539 after repair at global route
     - -1.1
     - -0.632 (slow, after hold repair at global route)
     - 0 (39.86%)
     - 
     - 45,729 cells at synthesis
   * - R41
     - 5a7e853 (frozen RTL 7d4c4aa), tree of 5015b6c
     - detailed route; the ECO's first database
     - -0.520 after repair at global route; -1.219 on the ECO's extraction
     - -6.4 (extracted)
     - -0.731 (slow), -0.285 (fast), extracted
     - 0 (37.91%)
     - 0, 0 antenna nets
     - 45,805 cells at synthesis
   * - R42
     - 11f824e: R41's placement, the tree of CT2
     - GDS, whole sign-off run (``make signoff``)
     - -0.864 (sign-off, 14 endpoints)
     - 
     - met in the functional mode; -0.886 in shift (reset synchronizers)
     - 0 (37.41%)
     - 0 (detailed router and sign-off DRC)
     - 580,292 (taps and buffers in)
   * - R42E
     - cfadc80: R42 with the timing ECO
     - GDS, whole sign-off run (``make signoff``, then ``--record``)
     - -0.055 (sign-off, 4 endpoints)
     - -0.101
     - met in the functional mode (+0.050 at ff); -0.889 in shift (reset synchronizers)
     - 0
     - 0 (sign-off DRC), 0 antenna nets
     - 582,844 (taps and buffers in)
   * - O46
     - d0c3cea: the 46% outline (``OUTLINE=46``), macro map by unit faces, 4 threads
     - global route (stopped in iteration 24, not converging)
     - -0.275 after the tree
     - -0.3
     - +0.050 (132 buffers)
     - at least 34,427 after 20 iterations (20,000 tiles)
     - 
     - 45,805 cells at synthesis
   * - R43
     - aec9342: wire figures fitted to sign-off's extraction, repair margins, spare-square fix
     - global route (stopped after the repair)
     - -0.259 after repair at global route (0.1 ns margin); -1.709 after routing every net again
     - -1.3
     - -2.749 at ss after routing every net again (clock trunks rerouted)
     - 0 (38.89%)
     - 
     - 
   * - R44
     - 1936ae8: wire figures from sign-off's rules, repair margins, repair at global routing in the project's hook, CT4's local groups, the ECO in two rounds
     - GDS, whole sign-off run (``make signoff``, then ``--record``)
     - +0.047 (sign-off)
     - 0
     - met in both modes at ss, tt and ff (+0.013 at tt)
     - 0 (37.60%)
     - 0 (sign-off DRC), 0 antenna nets
     - 605,667 (taps and buffers in)
   * - R45
     - f2fcb37 (from an empty folder): trunk rule in global routing, CT9's tree, spares in every square, vias inside pins
     - GDS, whole sign-off run
     - +0.188 (sign-off)
     - 0
     - met in both modes at ss, tt and ff (+0.046 at ff)
     - 0 (36.64%)
     - 0 (sign-off DRC), 0 antenna nets; 12 slew pins on one net
     - 603,053 (taps and buffers in)
   * - R45B
     - e3dc414: R45 with the ECO's slew sizing, from R45's routed database
     - GDS, whole sign-off run, ``--record``, the project's checks
     - +0.189 (sign-off)
     - 0
     - met in both modes at ss, tt and ff (+0.046 at ff)
     - 0 (36.64%)
     - 0 (sign-off DRC), 0 antenna nets, no slew pin over
     - 603,075 (taps and buffers in)
   * - SF
     - f5cc5cd: spares FIRM after the top-up, on R45B's global placement
     - global route (after repair and antennas)
     - -0.117 after repair at global route (0.1 ns margin)
     - -0.1
     - +0.225 (fast +0.042)
     - 0 (36.71%)
     - 
     - 602,085 (taps and buffers in)
   * - R46
     - d966e3f (from an empty folder): R45B's flow with the spares held after the top-up
     - GDS, whole sign-off run, ``--record``, the project's checks
     - +0.355 (sign-off)
     - 0
     - met in both modes at ss, tt and ff (+0.048 at ff)
     - 0 (36.71%)
     - 0 (sign-off DRC), 0 antenna nets, no slew pin over
     - 603,658 (taps and buffers in)
   * - R47
     - f17b423: R46's flow with a buf_8 in every spare cluster (synthesis and floorplan copied from R46, equal hashes)
     - GDS, ``signoff run --only slack,electrical`` through variant two
     - +0.254 after the timing ECO (flow's extraction)
     - 0
     - +0.239 at ss, +0.050 at ff
     - 0 (36.79%)
     - 0, 0 antenna nets; 19 slew pins over on two slicer nets
     - 
   * - R47E
     - d2b475c: R47's routed database through the timing ECO with loads split off long nets
     - GDS, whole sign-off run with ``--record``, the project's checks
     - +0.300 (sign-off)
     - 0
     - met in both modes at ss, tt and ff (+0.050 at ff)
     - 0 (36.79%, R47's)
     - 0 (sign-off DRC), 0 antenna nets, no slew pin over
     - 606,643 (taps and buffers in)
   * - M47
     - ``make signoff`` from an empty folder on ce86875, stopped in the base's sign-off and run on at d8bbbbb from the kept stages
     - GDS of the base and three variants, every sign-off run, the project's checks, hand-off views
     - +0.300 (sign-off; variants +0.300, +0.219, +0.221)
     - 0
     - met in both modes at ss, tt and ff (+0.050 at ff)
     - 0 (36.79%)
     - 0 (sign-off DRC), 0 antenna nets; GDS equal to R47E's and its variants' on all 53 layers
     - 606,643 (taps and buffers in)
   * - M48
     - ``make signoff`` from an empty folder on d8bbbbb, without a stop (4 hours 31 minutes)
     - GDS of the base and three variants, every sign-off run, the project's checks, hand-off views
     - +0.300 (sign-off; variants +0.300, +0.219, +0.221)
     - 0
     - met in both modes at ss, tt and ff (+0.050 at ff)
     - 0 (36.79%)
     - 0 (sign-off DRC), 0 antenna nets; GDS equal to R47E's and its variants' on all 53 layers
     - 606,643 (taps and buffers in)
   * - R48
     - 7d05fda (from an empty folder): the four mends; the timing ECO of 8223560, eaea57d, c408230 and 4f6f096
     - detailed routing; the timing ECO's first round fails its check
     - +0.019 routed, before the ECO (flow's extraction); -0.209 after repair at global route
     - 0
     - +0.122 at ss, +0.001 at ff, before the ECO
     - 0 (37.46%)
     - 0 after detailed routing; the ECO round leaves 232 (161 shorts), after a route retried in the session that stopped
     - 46,058 cells at synthesis
   * - R48B
     - 78cbd7d and f00f464: R48's routed database, the ECO's detailed route in sessions of its own
     - timing ECO: first round routed clean, second round stopped (RSZ-0074)
     - -0.018 after the first round (flow's extraction)
     - -0.018
     - +0.207 at ss, +0.052 at ff
     - 0 (37.46%, R48's)
     - 0, 0 antenna nets, no slew or capacitance pin over
     - 
   * - R48C
     - 89da833: R48's routed database, setup repair without margin, one ECO round
     - GDS, whole sign-off run, the project's checks, hand-off views, respin variants V1g, V2q and VB3 on it
     - +0.016 (sign-off)
     - 0
     - met in both modes at ss, tt and ff (+0.052 at ff)
     - 0 (37.46%, R48's)
     - 0 (sign-off DRC), 0 antenna nets, no slew or capacitance pin over
     - 607,100 (taps and buffers in)
   * - M49
     - ``make signoff`` from an empty folder, base stages at de3cbb6, the rest at 0166627
     - GDS of the base and three variants (equal to R48C's and VB4's), base sign-off run; the rest did not finish
     - +0.016 (sign-off)
     - 0
     - met in both modes at ss, tt and ff (+0.052 at ff)
     - 0 (37.46%)
     - 0 (sign-off DRC), 0 antenna nets; GDS equal to R48C's on all 53 layers
     - 607,100 (taps and buffers in)
   * - V1a
     - respin variant one on R46's final database, 57ff4b5
     - metal-only ECO, whole sign-off run
     - +0.355 (sign-off)
     - 0
     - +0.046 (ff)
     - 
     - 0; 5 slew and 2 capacitance pins over
     - R46's cells, 16 base nets rewired
   * - V1b
     - variant one, 1f34eaa (repeaters from drive limits)
     - metal-only ECO, whole sign-off run, ``--record``
     - +0.356 (sign-off)
     - 0
     - +0.046 (ff)
     - 
     - 0, 0 antenna nets, no slew or capacitance pin over
     - R46's cells
   * - V1c
     - variant one, e7a5a45 (global route in the routing session only)
     - metal-only ECO, whole sign-off run, ``--record`` (SIGNOFF OPEN)
     - +0.356 (sign-off)
     - 0
     - +0.047 (ff)
     - 
     - 0, 0 antenna nets, no slew or capacitance pin over
     - R46's cells
   * - V2
     - respin variant two on R46, e7a5a45
     - stopped in the routing session's global route (FLW-0991)
     - 
     - 
     - 
     - 1 gcell
     - 
     - R46's cells
   * - V2b
     - variant two, 3d03981 (room for the via, XOR2 on B)
     - four routing sessions, ECO check not reached
     - 
     - 
     - 
     - 0
     - 32 (old and new wires of nets taken up)
     - R46's cells
   * - V2c
     - variant two, b5e0c67 (old wires taken up, six sessions)
     - routed clean in the third session, ECO check failed
     - 
     - 
     - 
     - 0
     - 0, 2 antenna nets (493 and 413 against 400)
     - R46's cells
   * - V2d to V2h
     - variant two, b49503c to 3e9b94b (trials, runs/respin.rst)
     - stopped in routing sessions or on FLW-0980
     - 
     - 
     - 
     - 0 to 1 gcell
     - 9 to 10, or 2 antenna nets
     - R46's cells
   * - V2i
     - variant two, a1480ae (pinned nets)
     - six routing sessions, ECO check failed
     - 
     - 
     - 
     - 0
     - 4 (one place), 1 antenna net (457 against 400)
     - R46's cells
   * - V2j
     - variant two, 269be5f (segments held to 28 um per fF), not kept
     - stopped in the plan (FLW-0988, twenty repeaters)
     - 
     - 
     - 
     - 
     - 
     - R46's cells
   * - V2k
     - variant two, 6e1923d (antenna rounds below met4)
     - six routing sessions, ECO check failed
     - 
     - 
     - 
     - 0 (one gcell in the fourth session)
     - 9 at three places, 0 antenna nets
     - R46's cells
   * - V2l
     - variant two, 98ba062 (neighbours taken up only beside changed nets), not kept
     - stopped in the fifth routing session
     - 
     - 
     - 
     - 0
     - 9 to 10 from the third session on
     - R46's cells
   * - V1d
     - variant one, a1480ae
     - metal-only ECO, whole sign-off run, ``--record`` (SIGNOFF OPEN)
     - +0.356 (sign-off)
     - 0
     - +0.046 (ff)
     - 
     - 0, 0 antenna nets, no slew or capacitance pin over
     - R46's cells
   * - V2m
     - variant two, 64ec659 (repair with every net in place)
     - metal-only ECO, whole sign-off run (SIGNOFF FAIL)
     - -5.631 (sign-off, overload_3 to the flag)
     - -5.631
     - +0.048 (ff)
     - 0 (one gcell in the fourth session)
     - 0, 0 antenna nets; 4 slew pins and 1 capacitance pin over
     - R46's cells
   * - V2n
     - variant two, 3668bf3 (registers halfway), not kept
     - stopped in the plan (FLW-0960, no spare flop on the busy branch halfway)
     - 
     - 
     - 
     - 
     - 
     - R46's cells
   * - VB1
     - variant both, 64ec659
     - metal-only ECO, whole sign-off run (SIGNOFF FAIL)
     - -5.631 (sign-off, overload_3 to the flag)
     - -5.631
     - +0.045 (ff)
     - 
     - 0, 0 antenna nets; 4 slew pins and 1 capacitance pin over
     - R46's cells
   * - V1e
     - variant one, 64ec659
     - metal-only ECO, whole sign-off run (SIGNOFF OPEN)
     - +0.356 (sign-off)
     - 0
     - +0.046 (ff)
     - 
     - 0, 0 antenna nets, no slew or capacitance pin over
     - R46's cells
   * - V2o
     - variant two on R47 (f17b423 with 0af6cbd's scripts)
     - metal-only ECO, ``signoff run --only slack,electrical``
     - +0.221 (sign-off); flag path +6.639
     - 0
     - +0.050 (ff)
     - 
     - 0, 0 antenna nets; R47's 19 slicer slew pins
     - R47's cells
   * - V1f
     - variant one on R47E (0af6cbd's scripts)
     - metal-only ECO, whole sign-off run (SIGNOFF OPEN)
     - +0.300 (sign-off)
     - 0
     - +0.050 (ff)
     - 
     - 0, 0 antenna nets, no slew or capacitance pin over
     - R47E's cells
   * - V2p
     - variant two on R47E (0af6cbd's scripts)
     - metal-only ECO, whole sign-off run (SIGNOFF OPEN)
     - +0.219 (sign-off); flag path +6.628
     - 0
     - +0.050 (ff)
     - 
     - 0, 0 antenna nets, no slew or capacitance pin over
     - R47E's cells
   * - VB2
     - variant both on R47E (0af6cbd's scripts)
     - metal-only ECO, whole sign-off run with ``--record`` (SIGNOFF OPEN)
     - +0.221 (sign-off); flag path +6.628
     - 0
     - +0.050 (ff)
     - 
     - 0, 0 antenna nets, no slew or capacitance pin over
     - R47E's cells
   * - V1g
     - variant one on R48C (89da833, ``make signoff``)
     - metal-only ECO, whole sign-off run (SIGNOFF FAIL)
     - +0.016 (sign-off, the base's path)
     - 0
     - +0.052 (ff)
     - 
     - 0, 0 antenna nets; 4 slew pins and 1 capacitance pin over (spare_10_11_17_xor2_1)
     - R48C's cells
   * - V2q
     - variant two on R48C (89da833, ``make signoff``)
     - metal-only ECO, whole sign-off run (SIGNOFF FAIL)
     - -0.263 (sign-off, ``m_res_tready`` to the trailer bit)
     - -0.263
     - +0.052 (ff)
     - 
     - 0, 0 antenna nets; 3 slew pins and 1 capacitance pin over (u_res_out/_1966_)
     - R48C's cells
   * - VB3
     - variant both on R48C (89da833, ``make signoff`` and a whole run with ``--record``)
     - metal-only ECO, whole sign-off runs (SIGNOFF FAIL)
     - -0.261 (sign-off, the same path)
     - -0.261
     - +0.052 (ff)
     - 
     - 0 (sign-off DRC), 0 antenna nets; 9 slew pins and 3 capacitance pins over
     - R48C's cells
   * - V1h
     - variant one on R48C (30e1464, repeater chains by Dijkstra)
     - metal-only ECO, whole sign-off run with ``--record`` (SIGNOFF OPEN, 27 passed)
     - +0.016 (sign-off, the base's path)
     - 0
     - +0.052 (ff)
     - 
     - 0 (sign-off DRC), 0 antenna nets, no slew or capacitance pin over
     - R48C's cells
   * - V2r
     - variant two on R48C (30e1464, NOR2 and inverter on the trailer bit)
     - metal-only ECO, whole sign-off run (SIGNOFF OPEN, 28 passed)
     - +0.016 (sign-off, the base's path); trailer bit +0.154
     - 0
     - +0.052 (ff)
     - 
     - 0 (sign-off DRC), 0 antenna nets, no slew or capacitance pin over
     - R48C's cells
   * - VB4
     - variant both on R48C (30e1464)
     - metal-only ECO, whole sign-off run with ``--record`` (SIGNOFF OPEN, 27 passed)
     - +0.016 (sign-off, the base's path)
     - 0
     - +0.052 (ff)
     - 
     - 0 (sign-off DRC), 0 antenna nets, no slew or capacitance pin over
     - R48C's cells

I1 to I4 are recorded in routing.rst, with the pictures ``clock_tree_i2.png`` and
``clock_tree_i4.png``. R1 to R39 are recorded in congestion.rst, with the pictures
``clock_tree_r21.png``, ``clock_tree_r28.png`` and ``routed_r39.png``. C1, R40 to R42
and the tree probes CT1 to CT3 are recorded in closure.rst, with ``routed_r42.png``. R43 to R47E and SF are recorded in closure.rst, with ``routed_r44.png``,
``routed_r45b.png``, ``routed_r46.png`` and ``routed_r47e.png``. R48, R48B, R48C and M49 are
recorded in closure.rst, with ``routed_r48.png`` (R48 routed, before the ECO) and
``routed_r48c.png`` (R48C's final database). The respin's runs, from the first build of variant one on R42E and the builds on
R45B and R46 to V1h, V2r and VB4 on R48C, are recorded in respin.rst, and V1g, V2q
and VB3 also in closure.rst (R48). O46, the third attempt at 46%, is recorded in outline46.rst, with
``congestion_o46.png``. P1 to P3 are recorded under "First placements", P4 to P6 under "RTL timing fixes" and
the width choice under "First synthesis and the choice of DATA_WIDTH". The picture
``placed.png`` is P3 after detailed placement. Hold from P4 on is the worst hold slack
of any clock at the fast corner, from an OpenSTA session on the placed database with
ideal clocks.

The layer comparison of the two revisions and the hand-off of both are recorded in
layer_compare.rst, on altered copies of R42E's GDS and on R42E's database.

``signoff.csv`` is written by ``signoff run ... --record`` (generated, do not edit); its
base figures are from the whole run on R48C's final database and its respin figures
from the whole run on variant both of R48C (run VB4).
