Ouray-MER respin
================

The respin is the next stepping of ``ouray_mer``. It is made from the routed base
by a metal-only change. Every layer through li1 stays as the base built it, so no
cell is added, moved or resized and the clock tree is untouched, and only mcon, met1
to met5 and their vias differ. Its new logic comes from the spare cells that the
base places. It carries two changes, round-half-even rounding in the butterfly and
a sticky slicer overload flag in trailer word 2.

The base RTL is frozen, so ``rtl/`` never changes for the respin. Each change is a
patch against ``rtl/`` in ``eco/``, and ``make eco-rtl`` applies both to a copy in
``build/eco/rtl``. In the layout each change is an OpenROAD script on the base's
routed database (section Layout ECO). We build three variants, change one alone,
change two alone and both, since each change must also go in on its own. Variant
both is the revision that ships. Each variant is signed off against its own patched
RTL with the respin's configuration (section Sign-off).

Round-half-even
---------------

Every output part of the butterfly is rounded at bit 14, or at bit 15 in a halving
stage. The base rounds half up, which takes the rounding bit (the guard) as the
carry-in of the increment. The respin rounds half to even::

    carry_in = guard & (~remainder_zero_7 | truncated[0])

so a tie (guard set, every bit below it zero) rounds up only from an odd truncated
value. The base already keeps the remainder-is-zero bit of each part in stage 7 for
this (plan, section Butterfly pipeline). For example, 2.5 and 3.5 LSB round to 2 and
4, where the base gives 3 and 4.

Round-half-up adds half an LSB at every tie, and the all-sum path of the inverse FFT
grows that bias stage by stage. On a random symbol of 2,000 LSB RMS at 16
bits with ``SCHED_INV`` at 0x055, the model's error on the first eight outputs falls
from 22.3 to 2.4 LSB and its largest error anywhere from 22.3 to 5.1 LSB. The mean
floor over the data subcarriers hardly moves, with 61.5 dB in the base and 61.4 dB in
the respin at 14 bits and 72.5 and 72.8 dB at 16 bits (``model/gen_cases.py --floor``).

Slicer overload
---------------

The flag is set when a data subcarrier's equalized point lies more than one decision
step beyond the outermost grid point, that is abs(Z_re) or abs(Z_im) above 65 d. At
14 bits d is 32 LSB of Z and the limit is 2,080. It is cleared when trailer word 2
moves and read in its bit 0 (interface, section Reports).

The slicer already registers the unclamped grid index i = Z >>> (W-8) in stage 2.
With Z = 2d i + f and f from 0 to 2d, the rule reads::

    Z >  65 d  when  i > 32,  or i = 32 and f > d
    Z < -65 d  when  i < -33, or i = -33 and f < d

so the slicer needs two more bits of Z per part in stage 2, bit W-9 (f of d or more)
and whether any bit below it is set. For example, Z_re = 2,081 gives i = 32 and
f = 33, which is above d, so the flag is set, while 2,080 gives f = 32 and is not.

.. list-table::
   :header-rows: 1

   * - register
     - stage
     - content
   * - ``upper_half_re``, ``upper_half_im``
     - 2
     - bit W-9 of Z
   * - ``remainder_re``, ``remainder_im``
     - 2
     - any of bits W-10 to 0 of Z set
   * - ``overload_3``
     - 3
     - a valid data subcarrier beyond 65 d in either part
   * - ``slicer_overload``
     - top
     - sticky flag, on the ``busy`` branch with an asynchronous reset

The flag flop is on the ``busy`` branch because that branch runs through every EQS
pass and every readout, so it sees both the set and the clear. Since EQS of the
next interval waits for the report's ``tlast``, a set and a clear never meet.

Verification
------------

The reference model has an option for each change (``round_half_even`` and
``overload_flag``). ``model/gen_cases.py`` writes every base case once more for each
variant, with that variant's options on, and the flag's three cases (``overload``,
``no_overload`` and ``boundary``) for the two variants that have the flag. The
testbench has a run for each of the flag's cases, described in the testbench notes.

.. list-table::
   :header-rows: 1

   * - folder under ``tests/cases``
     - changes
     - cases stored
   * - ``respin``
     - both
     - the six base cases and the flag's three
   * - ``respin_one``
     - round-half-even
     - clean, fullscale, counters
   * - ``respin_two``
     - overload flag
     - clean, fullscale, counters and the flag's three

Workload, regs and numbers set no overload bit, so the flag alone changes none of
their words. Variant one reads them from ``respin`` and variant two from the base's
folder, and the generator stops with an error if those vectors ever differ. It also
checks, for every case of a variant with the flag, that the flag changes nothing but
bit 0 of trailer word 2. Fullscale and the four overdriven symbols of counters set the
bit. Clean sets none but is stored in every folder, because ``stall`` reads clean and
counters from one folder. Both checks were seen to fail, once with fullscale lent to
variant two from the base and once with the flag check given a block with the rounding
on. The rounding shows in every case. The table compares the committed ``report.hex``
files word by word, as generated at 7d05fda. A variant that borrows a case's vectors
from another folder counts that folder's.

.. list-table:: Report words that differ from the base's
   :header-rows: 1

   * - case
     - variant one
     - variant two
     - variant both
   * - clean
     - 1,420
     - 0
     - 1,420
   * - workload
     - 2,040
     - 0
     - 2,040
   * - fullscale
     - 983
     - 1
     - 984
   * - regs
     - 3,938
     - 0
     - 3,938
   * - numbers
     - 3,056
     - 0
     - 3,056
   * - counters
     - 5,004
     - 4
     - 5,008

Each variant's design file runs the base's bench runs on that variant's vectors, and
variants two and both add the flag's three runs. Sign-off's design check takes at most
twelve runs in a design file, and a list of fifteen fails it ("15 runs (at most 12)").
Variants two and both therefore leave out three base runs, ``clean``, ``fullscale``
and ``reset_core``. We chose them from a scratch coverage run of all fifteen runs on
variant two, in which these three reached no RTL line or branch that another run
missed. ``numbers`` alone reaches the branch of a symbol discarded for a newer
estimate (``sequencer.v``, ``symbol_discard``), which a choice that left it out
instead of ``reset_core`` lost. The clean case is still played by six runs, and
stall's counters case has four overdriven symbols that set the flag and then clear it.

.. list-table:: Cases folder of each run
   :header-rows: 1

   * - run
     - cases read
     - variant one
     - variant two
     - variant both
   * - ``workload``
     - workload
     - ``respin``
     - base
     - ``respin``
   * - ``clean``
     - clean
     - ``respin_one``
     - not run
     - not run
   * - ``fullscale``
     - fullscale
     - ``respin_one``
     - not run
     - not run
   * - ``regs``
     - regs
     - ``respin``
     - base
     - ``respin``
   * - ``reset_core``
     - clean
     - ``respin_one``
     - not run
     - not run
   * - ``reset_demod``, ``reset_both``, ``order``, ``badpkt``, ``chn``
     - clean
     - ``respin_one``
     - ``respin_two``
     - ``respin``
   * - ``stall``
     - clean, counters
     - ``respin_one``
     - ``respin_two``
     - ``respin``
   * - ``numbers``
     - numbers
     - ``respin``
     - base
     - ``respin``
   * - ``overload``, ``no_overload``, ``boundary``
     - their own
     - not run
     - ``respin_two``
     - ``respin``

On 087b606 ``signoff run --only design,bench,coverage`` passes on each variant's
patched copy, with 16 of 16 bench items. Coverage reaches 99.46% of lines and 98.75%
of branches on variant one and 99.46% and 98.91% on two and both, against 99.5% and
98.7% on the base. A scratch design file that listed all fifteen runs passed 19 of 19
bench items on variants two and both, so the three runs left out would pass there
too. A run pointed at the wrong folder fails at trailer word 2. On variant two,
fullscale and stall on the base's vectors read the bit set where the vectors expect
it clear, and on variant one the same two runs on ``respin``'s vectors read it clear.
``make respin-bench`` runs variant both, and ``make bench`` still runs the base's
twelve on ``rtl/``.

``signoff run --only mutants`` on the patched RTL of each variant (4 threads, about 5
minutes each) gave the same figures for variants two and both with the first choice
of runs (d15abbc, without ``numbers``) and with the present one.

.. list-table::
   :header-rows: 1

   * - variant
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
     - survivors of the 30
   * - one
     - 25
     - 17
     - 3, 5, 15, 17, 27
   * - two
     - 25
     - 17
     - 3, 5, 15, 17, 27
   * - both
     - 25
     - 17
     - 3, 5, 15, 17, 27

The survivors are the base's five, and the testbench notes give for each why no
specified behaviour tells it from the design. ``stall`` and ``regs`` catch
``u_power_acc.sat_count[1]`` stuck at 1 and ``u_cfg_regs.sched_inv[2]`` stuck at 1 on
every variant (a design file of nine runs let both through, run V1a). In variants two
and both the draw also takes one mutant in the flag's clear (``m_res_tlast`` stuck at
1), which ``boundary`` catches.

On 07a4997 we also built the bench by hand on ``rtl/`` and on a copy with the
rounding patch alone. On ``rtl/`` the respin's clean, fullscale, workload,
overload, no_overload and boundary runs each fail at the first report, and with the
rounding alone fullscale, overload and boundary fail at trailer word 2. Three faults
planted by hand in the flag logic are each caught: i >= 32 in place of i > 32 (by
``overload`` and ``no_overload``), the remainder bit left out of the case i = 32 (by
``no_overload``), and a flag that never clears (by ``overload``). These copies were
scratch work and are not kept.

Feasibility on the base netlist
-------------------------------

``make eco-feasibility`` writes the netlist of a base floorplan, after the
dead-logic sweep, and looks for every net that the patched logic reads
(``eco/base_nets.py``). It simulates the combinational logic on 4,096 random
patterns, with register outputs and ports as inputs, and finds a net by its values.
A net that is missing this way is missing for certain. It also checks that the edit
of each change gives the patched RTL's next state, and maps each edit to the spare
types (``eco/spare_logic.v``). Run R40 (main at 5015b6c, RTL f3156f3) gave these
results on its ``2_floorplan.odb``.

.. list-table::
   :header-rows: 1

   * - change
     - base nets read
     - in run R40
   * - round-half-even
     - ``scale_7``, ``remainder_zero_7[3:0]``, bits 16 to 14 of ``upper_re``,
       ``upper_im``, ``lower_re`` and ``lower_im``
     - present
   * - round-half-even
     - each part's carry-in (the guard) and truncated bit 0
     - missing, synthesis folded them into the increment and clip of each part
   * - overload
     - ``grid_re``, ``grid_im`` (the unclamped index), ``class_2``, ``valid_2``,
       ``core_rst_n``, trailer word 2 moving, trailer word 2 loading
       (``m_res_tlast``'s D), ``m_res_tdata[0]``'s D
     - present
   * - overload
     - bit W-9 of Z_re and Z_im, and whether bits W-10 to 0 are zero
     - missing, and no net or XOR of two nets gives any of bits 5 to 1

Round-half-even can still be made on the frozen base, though not as the carry-in
change that the plan expects. The two roundings differ only at a tie whose truncated
value is even, and there only in bit 0 of the result, which becomes 1 if the part
clips high and 0 otherwise. The base has each part's clip-high net, so replacing the
D input of each result register's bit 0 gives round-half-even on all 56 result bits.
That takes 10 gates a part (40 in all) against the specification's 10 to 20, more
than the 16 gates of the spare group beside stage 7, and each edit lies in front of a
stage-7 flop on the engine's tightest path.

The overload flag cannot be made from what the frozen base keeps. Bits 5 to 0 of Z
are sum bits below the grid index that synthesis dropped, so the edit would have to
rebuild bits 17 to 12 of both equalizer sums from the low 18 bits of the stage-1
product registers, and register them in four more spare flops.

.. list-table::
   :header-rows: 1

   * - edit (spare types: NAND2, NOR2, XOR2, MUX2, inverter)
     - frozen base
     - with the base change at RTL freeze
   * - round-half-even, four parts
     - 40 gates
     - 16 gates (8 NOR2, 8 inverters), or four o21a and four inverters
   * - overload, bits of Z below the index
     - 468 gates and 4 flops
     - kept in the base
   * - overload, the 65 d rule
     - 70 gates
     - kept in the base
   * - overload, sticky flag and trailer bit
     - 7 gates and 1 flop
     - 7 gates and 1 flop

Base change at RTL freeze
-------------------------

The findings above were the reason for the last RTL change before the freeze (plan,
section RTL freeze). The butterfly keeps each part's guard and truncated bit 0 as nets
of their own (``guard`` and ``lowest``), so that round-half-even moves the carry-in's
loads to one AND-OR gate a part, as the plan intends. The slicer registers the two
bits of Z and the overload rule into ``overload_3``, which nothing reads in the base,
and the floorplan keeps that flop through the dead-logic sweep as it keeps
``remainder_zero_7``. The flag itself then needs one spare flop and a few gates beside
the trailer mux, within the specification's 15 gates and the resettable flops of the
slicer and trailer groups. Round-half-even fits the stage-7 group, whose two
inverters and two NAND2 give the four inverters. The two patches in ``eco/`` are
written against this base.

Before the change was made, the base with it was synthesized and floorplanned with
the flow of main at 5015b6c in a scratch copy. It added 85 cells and 2,451 um2 at
synthesis over run R40 (129 cells and 2,590 um2 in the slicer, which holds the five
new flops, and 44 fewer in the butterfly, where the change is in ABC's choices). On
that floorplan ``make eco-feasibility`` found every net, the carry-in edit matched
round-half-even on all 56 result bits, and the kept bits and ``overload_3`` matched
their rules on every pattern.

Layout ECO
----------

Each change is an OpenROAD script on the base's final database,
``eco/round_half_even.tcl`` and ``eco/overload_flag.tcl``, with the procedures they
share in ``eco/respin.tcl``. A script finds the base nets by name and the spares by
query, moves the pins onto the new logic, and routes the changed nets with metal
alone. ``make respin RESPIN=one|two|both`` (or ``make respin-one``, ``respin-two``
and ``respin-both``) builds a variant into
``build/flow/results/sky130hd/ouray_mer/respin_<variant>/`` together with the
netlist synthesized from the variant's patched RTL, and the GDS comes from the flow's
``do-gds``. Variant both is change one's script run on variant two's database.
``flow/scripts/eco_check.tcl``, the timing ECO's own check, then holds each result
against the base for routing violations, antennas, unrouted nets, fill, supplies and
moved cells.

We found the map onto spare gates by hand, from each patch and the base nets that
``eco/base_nets.py`` had found, and checked it before any routing. The edits alone
were written to a scratch database and sign-off's ``equiv`` compared it with the
netlist synthesized from the patched RTL. That passed for both changes, and the
unedited base against the same netlist failed on ``m_res_tdata[0]`` with
``slicer_overload`` left without a partner, as it should. In the terms of *Automated
localization and correction of design errors* (section Explicit error model), each
change is an extra gate and a few wrong connections, which the spares supply.

Spare cells
~~~~~~~~~~~

A spare is free when it is a cell named ``spare_*`` whose logic inputs are still on a
tie net and, for a gate, whose output drives nothing. ``take_spare`` takes the free
spare of the right type nearest a point. Given a second point as well, it takes the
spare with the shortest path from the first point through it to the second, which
keeps a gate on the way of the path that it joins. A spare used by one change is never
free for the other. The names that the query returns change with the base.

Change one moves every load of a part's ``guard`` to an o21a that computes
``guard & (~remainder_zero_7 | lowest)``, and the remainder bit is inverted by a spare
inverter, or by a NAND2 or NOR2 with its inputs joined. The carry-in reaches the
guard's old loads from the o21a. The guard, ``lowest`` and ``remainder_zero_7`` come
from small cells sized for their loads beside the part (R42E), so each reaches its
gate, and the carry-in reaches its loads, through ``repeat_to``.

Change two takes a resettable spare flop on the ``busy`` branch and on a scan chain
for the flag. It is reset from the leaf of ``core_rst_n``'s buffer tree nearest to it.
Its next state is ``finish ? overload_3 : (flag | overload_3)``, where ``finish`` is
``u_res_out/finish``, the move of trailer word 2. ``overload_3`` stands in the slicer,
about 2 mm from the trailer, and reaches the flag through ``repeat_to``.

The trailer bit ORs ``flag & tlast_next & ~report_start`` into the D of the register
behind ``m_res_tdata[0]``, since that D is 0 whenever ``m_res_tlast``'s D is high and
no report starts. The OR lies on the path from ``m_res_tready``, so it is made of a
NOR2, with the D on its input B (the faster one), and an inverter. Both are taken on
the way from the D's driver to the register, ahead of the other gates, because a
MUX2_1 there missed setup by 0.26 ns at ss (variant two on R48C). The NAND2 of the
flag and ``m_res_tlast``'s next state is taken beside that next state's driver, which
is a small gate. The flag's Q runs straight to the NAND2, and both base nets that the
new gates read (``m_res_tlast``'s next state and ``report_start``) go through
``repeat_to``.

.. list-table:: Spares of each change
   :header-rows: 1

   * - change
     - function
     - spare
     - taken
   * - one
     - carry-in of each part
     - o21a
     - nearest the centroid of the guard's cells
   * - one
     - inverted remainder bit
     - inverter, or NAND2 or NOR2 with joined inputs
     - nearest the o21a
   * - two
     - flag
     - resettable scan flop on the ``busy`` branch
     - nearest ``m_res_tdata[0]``'s register
   * - two
     - OR into ``m_res_tdata[0]``'s D
     - NOR2 (the D on B), then an inverter
     - on the shortest path from the D's driver to the register
   * - two
     - flag and ``m_res_tlast``'s next state
     - NAND2
     - nearest that next state's driver
   * - two
     - and not ``report_start``
     - NOR2
     - nearest the OR's NOR2
   * - two
     - flag or ``overload_3``
     - NOR2, then an inverter, NAND2 or NOR2
     - nearest the flag
   * - two
     - next state (S from ``finish``)
     - MUX2
     - nearest the flag
   * - both
     - repeaters
     - buffer, XOR2, MUX2
     - by ``repeat_to``

Repeaters
~~~~~~~~~

A net whose driver cannot reach its load goes through spare repeaters, planned by
``repeat_to`` in ``eco/respin.tcl``. A repeater is a free buffer, an XOR2 with one
input tied low, or a MUX2 with the net on A0, A1 and S, since with A0 and A1 alike its
output follows them whatever S is. An XOR2 takes the net on A, or on B where its tie
net's met1 leaves no room for a via on A (variant two on R46).

The chain is the quickest one that Dijkstra's algorithm finds over the free spare
repeaters within 300 um around the driver and the load, that is in the box that holds
both, widened by 300 um on each side. A hop counts 0.4 ns through a buf_4 or larger
and 1.3 ns through any other repeater, which is about what they take at ss (a MUX2_1
or XOR2_1 takes 1 to 1.6 ns). Every segment must keep within these limits:

- 80% of its driver's max_capacitance in the slow Liberty. The wire is counted at
  0.30 fF/um of half-perimeter (R48C's three variants gave 0.18 to 0.37 fF/um, 0.24
  on average, over 70 nets longer than 40 um), plus the input loads. A MUX2 repeater
  counts A0, A1 and S.
- 300 um of half-perimeter.
- For a segment into a repeater, 55 um per fF of the repeater's inputs, for the
  antenna rule. No diode may be added, and where met3 reaches a small gate before a
  met4 run joins the driver, met3's side-area ratio of 400 binds. The routes of R46
  gave about 5.8 of ratio per um per fF of the gate's input.

The last segment ends on the change's own gate, so only the first two limits apply
to it. For example, a buf_8's 6.9 fF input lets a segment into it reach the full
300 um, while a buf_2, the strongest buffer of the sets, keeps a segment into it to
about 90 um.

A segment over those limits costs 1,000 ns per unit of excess, so such a chain is
taken only where no chain keeps within them, and the script then warns
(``FLW-0987``). A driver's own loads, when there are one or two, may move behind the
first repeater (part 3's lowest bit, an o21ai_0, R46), and they then count that
repeater's delay as well. The log prints each hop with the share of its limits that it
uses, and the last segment with its length.

Routing of the changed nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change session first trims the base's wires. A net that only loses pins keeps its
wire less the stubs to those pins. A net that gains pins is routed again whole, and so
is a net whose remaining shapes no longer join its pins (``FLW-0977``). A tie net
often runs its met1 on over a spare's input to reach the next spare, so it is routed
again whole where the met1 that it keeps leaves no place, on a 5 nm grid, for the new
net's via inside the lost pin's li1 (``FLW-0982``). The change session makes no global
route, since its incremental global route took up the wires of nets that no change
touches (variant two on R46).

The changed design then goes out as DEF to a routing session of its own
(``eco/route_changed.tcl``), since the detailed router crashed with the other nets
held in the change session's database (variant one on R45B). That session takes the
fillers out, holds no routing capacity back, and holds every signal net that the
change does not route as a special net, a copy of its wire with the router's patches
read from the DEF. The held nets are never released, because the router takes up the
wires of special nets when it writes its result. The global router routes the changed
nets alone. Where it overflows, the held signal nets over that gcell and the eight
around it join the routed nets and the global route runs again, up to three rounds.
The detailed router lands every li1-to-met1 via inside its pin's li1, as the base
does, so that the li1 mask stays as it is, takes eight access points a pin, and
stops at its 24th iteration. Only the changed nets' wires and patches go back to the
change session.

The change session runs up to six routing sessions. These nets join the routed nets
of the next session, with their old wires taken up first:

- the nets in the router's violations, except clock nets, whose wires stay as built
- nets of the base with met1 over a pin that the router did not reach
- the net of a pin without an access point (``DRT-1231``)

The routing session never routes again after ``DRT-1231``. ``route_held`` ends it with
``FLW-0967`` naming the net, since a route called again in the same session keeps the
router's own copy of the design and cannot clear its violations (the timing ECO on
R48).

Where the router leaves a pin of a net that gains pins unreached, or such a net meets
a pinned net, the net keeps its wire and is held, and its new pins are routed as a
branch from its driver, or from its nearest load where the driver is not reached (the
reset net of change two, R46). A net of the base that joined the routed nets for a
violation and then breaks the antenna ratio, or stands in an overflow that taking up
held nets does not clear, goes back to its own wire and stays held from then on. A
tie net never goes back to its cut wire (run V2i).

Repair with every net in place
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A held copy is not a faithful obstacle, and the violations that the last sessions
report can lie between nets of the base that they took up (run V2m). So whenever the
last routing session leaves violations, the change session ends with a repair session
(``eco/repair_routes.tcl``). It reads the change session's whole database, which keeps
the global routes that the router needs, takes the fillers out, clears the tree
builder's double-spacing rule (``CTS_NDR_*``) from the six clock root nets, and runs
the detailed router with no net held. The router checks every net and reroutes only
where it finds a violation. The wires of each net whose DEF entry changed go back to
the change session, whose report the ECO check then reads. The root rule is cleared
because the base's router left nine places where a neighbour or a rail stands closer
than double spacing, which the kit's rules allow.

Antennas
~~~~~~~~

Antennas may be repaired only with metal, never with a diode. Besides the segment
limits of ``repeat_to``, the routing session puts jumpers to a higher layer into the
changed nets' global routes before detailed routing (``repair_antennas -jumper_only``),
with a margin of 60% because the global router underrates what the detailed router
builds. A jumper put in after detailed routing changes nothing, since the router keeps
the wires it has. So after a clean detailed route, or in the last session, any changed
net still over the ratio is routed again in an antenna round, up to three rounds. In
a round the nets over the ratio lose their wires and are routed with met4's capacity
taken away in the global route, so that their metal meets the driver's diffusion by
met3, and every other changed net is held for the round. A layer range of met1 to met3
cannot be used, since the SRAM pins of held nets lie on met4 (``GRT-0029``). A held net
over the ratio stops the session (``FLW-0975``).

Sign-off
--------

The respin's configuration, ``signoff/ouray_mer_respin.toml``, includes the base's
locked limits and reads each variant's database, GDS and netlist from its results
folder. Its variable ``variant`` (``one``, ``two`` or ``both``, ``both`` by default)
picks the folder and the design file (``designs/ouray_mer_respin_both.json`` and its
two siblings), which points at that variant's patched copy and its test vectors.
``make respin-signoff`` runs it on each variant with ``-D variant=...``, the three side
by side, and ``make signoff`` runs that after the base's sign-off.

The ``[frozen]`` table holds each variant to the base's final database on the ports,
pins, pin order, outline, placement, base layers, clock tree and li1, and the goals
allow no added, removed, moved or resized cell. The ``frozen`` item counts every new
li1-to-met1 via as a li1 change, though such a via is an mcon with its pads and the
specification lets mcon change. Its li1 row therefore stands in ``signoff/pending``
with a ``tool:`` reason, and ``make layer-compare`` stands in for it (``make
layer-compare-variants`` for all three). The comparison reads the variant's GDS and
the base's layer by layer and fails unless every layer below mcon is the same and
every difference lies on mcon, met1 to met5 or their vias.

The ``[power]`` table names no run, so sign-off takes the run named after the
workload, whose cases folder follows the variant. The ``record`` check compares a run
with the respin's rows of ``runs/signoff.csv``, which a run with ``--record`` writes.
``make handoff-check-respin`` checks the hand-off views of variant both.

Open items
----------

- No variant is signed off. On R48C, the base of the mended RTL, the three variants
  built with the scripts described here end ``SIGNOFF OPEN`` (runs V1h, V2r and VB4),
  open on the items below and the die-area goal, with every timing and electrical
  target met.
- ``frozen`` li1 stays open as a fault of the check, with the layer comparison
  standing in for it (section Sign-off).
- The mutant check gives 25 of 30 against 26 on each variant, with the base's five
  survivors, and the die-area goal is the base's.
- The first segment from two base gates of change one's part 3 (o21ai_0 cells that
  drive its guard and lowest bit) stays over its plan, since no spare lies near
  enough (``FLW-0987``). On the variants of R47E and R48C sign-off's ``electrical``
  check found both within their Liberty limits, and it measures them on each build.
- The bench checks Z = 65 d in ``no_overload`` and 65 d plus one LSB in ``boundary``
  at 14 bits only. The model's tests check both at 14 and 16 bits.
- Variants two and both leave out the base's ``clean``, ``fullscale`` and
  ``reset_core`` runs, since sign-off's design check takes at most twelve runs and
  the flag needs three of its own. Their mutant figures match variant one's, which
  runs all twelve, and the three runs pass on them in a scratch design file.
