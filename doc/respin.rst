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
routed database (section Layout ECO). We build three variants, change one alone, change
two alone and both, since each change must also go in on its own. The respin has its
own sign-off configuration, ``signoff/ouray_mer_respin.toml``, with the same locked
limits, a ``[frozen]`` table against the base's final database and goals of no added,
removed, moved or resized cell. Its variable ``variant`` (``one``, ``two`` or
``both``) picks the results folder and the design file
(``designs/ouray_mer_respin_both.json`` and its two siblings), which points at that
variant's patched copy and its test vectors.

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
files word by word, as generated at 7d05fda; a variant that borrows a case's vectors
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
missed. ``numbers`` alone reached the branch of a symbol discarded for a newer
estimate (``sequencer.v``, ``symbol_discard``), and a first choice that left it out
instead of ``reset_core`` lost that branch. The clean case is still played by six
runs, and stall's counters case has four overdriven symbols that set the flag and
then clear it.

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
specified behaviour tells it from the design. ``u_power_acc.sat_count[1]`` stuck at 1
and ``u_cfg_regs.sched_inv[2]`` stuck at 1, which variant one's nine runs on R46 let
through, are now caught by ``stall`` and ``regs`` on every variant. In variants two and
both the draw also takes one mutant in the flag's clear (``m_res_tlast`` stuck at 1),
which ``boundary`` catches.

The ``[power]`` table of the respin's configuration names no run, so sign-off takes
the run named after the workload, whose cases folder follows the variant. With the
database and netlist of variant one read from the build of R46, ``--only power`` took
``test=workload,cases=respin`` and gave 69.61 mW, as the whole run on R46 did.
Variants two and both have no layout, so their workload runs have not been through
the power check.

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
query. A spare is a cell named ``spare_*`` whose logic inputs are still on a tie net
and, for a gate, whose output is free. Each role takes the nearest such cell of the
right type, so a spare used by one change is never taken by the other. The script
moves the pins, cuts the wire of each net that loses a pin back to the pins it keeps,
and writes the design as DEF for a routing session of its own
(``eco/route_changed.tcl``). There every net that the change does not route is held as
a special net, and only the changed nets are routed; their wires then come back to the
change session, which writes ``6_final.odb`` and its DEF (section Routing on R46).
Antennas may be repaired only with metal, never with a diode. Jumpers to a
higher layer go into the changed nets' global routes before detailed routing
(``repair_antennas -jumper_only``), and any net still over the ratio after detailed
routing is routed again in the same way, up to three rounds. ``make respin RESPIN=one|two|both`` builds a variant into
``build/flow/results/sky130hd/ouray_mer/respin_<variant>/`` together with the
netlist synthesized from the variant's patched RTL, and the GDS comes from the flow's
``do-gds``. Variant ``both`` is change one applied to variant two's database.
``flow/scripts/eco_check.tcl``, the timing ECO's own check, then holds each result
against the base for routing violations, antennas, unrouted nets, fill, supplies and
moved cells.

We found the map onto spare gates by hand, from each patch and the base nets that
``eco/base_nets.py`` had found, and checked it before any routing. The edits alone were
written to a scratch database and sign-off's ``equiv`` compared it with the netlist
synthesized from the patched RTL. That passed for both changes, and the unedited base
against the same netlist failed on ``m_res_tdata[0]`` with ``slicer_overload`` left
without a partner, as it should. In the terms of *Automated localization and
correction of design errors* (section Explicit error model), each change is an extra
gate and a few wrong connections, which the spares supply.

Change one moves every load of a part's ``guard`` to an o21a that computes
``guard & (~remainder_zero_7 | lowest)``, and the remainder bit is inverted by the
nearest spare inverter, or a NAND2 or NOR2 with its inputs joined. The carry-in reaches
its loads from the o21a. Change two takes a
resettable spare flop on the ``busy`` branch and on a scan chain for the flag. Its
next state is ``finish ? overload_3 : (flag | overload_3)``, where ``finish`` is
``u_res_out/finish``, the move of trailer word 2, and it is reset from the leaf of
``core_rst_n``'s buffer tree nearest to it. The trailer bit ORs
``flag & tlast_next & ~report_start`` into the D of the register behind
``m_res_tdata[0]``, since that D is 0 whenever ``m_res_tlast``'s D is high and no
report starts. ``overload_3`` stands in the slicer, about 1,940 um from the flag.

Long nets go through spare repeaters, planned by ``repeat_to`` in ``eco/respin.tcl``: a
buffer, an XOR2 with one input tied low, or a MUX2 with the net on A0, A1 and S. An
XOR2 takes the net on A, or on B where its tie net's met1 leaves no room for a via on
A. A MUX2 with A0 and A1 alike follows them whatever S is, and S adds its gate to the
area that the antenna rule counts. S's load (3.3 fF at ss) is left out of the plan,
within the 20% that each segment leaves of its driver's limit, and sign-off's
electrical check measures it. Each segment is estimated at 0.22 fF/um, the wire capacitance that sign-off's
extraction gave the respin's long nets on R46, and may load its driver to 80% of the
driver's max_capacitance in the slow Liberty. It is also held to 300 um, and a
segment into a repeater to 55 um per fF of the repeater's input, for the antenna rule
(section Routing on R46). Each hop goes to the free repeater within those limits that
lies nearest the load. Where none is within them, the hop takes the one that exceeds
them least, and a driver's own loads, when there are one or two, move behind that
repeater if they are what keeps it over. The script prints a warning (``FLW-0987``)
for every such hop. For example, part 3's lowest bit is driven by an o21ai_0 (26.6 fF
limit), 190 um from its o21a, and the nearest spare of any kind is 85 um away. Its
loads therefore move behind a buf_1 93 um away, and a second buf_1 carries the bit on
to the o21a. In change one every other input of the o21a gates is driven straight,
since its driver can carry the wire.

On R46 the scripts chose these spares (``make respin-one`` and ``make respin-two`` at
1f34eaa). The names come from the query and will change with the base.

.. list-table::
   :header-rows: 1

   * - change
     - role
     - spares on R46
   * - one
     - carry-in, parts 0 to 3
     - ``spare_stage7_4_o21a_1``, ``spare_stage7_7_o21a_2``,
       ``spare_stage7_5_o21a_2``, ``spare_stage7_1_o21a_1``
   * - one
     - remainder inverters, parts 0 to 3
     - ``spare_stage7_13_inv_2``, ``spare_stage7_9_nand2_1``,
       ``spare_stage7_10_nand2_1``, ``spare_stage7_14_inv_2``
   * - one
     - repeaters of part 3's lowest bit and guard
     - ``spare_9_8_20_buf_1`` and ``spare_9_8_6_buf_1``, ``spare_9_8_13_buf_2``
   * - two
     - flag flop (reset from ``u_res_out/net12126``)
     - ``spare_trailer_1_sdfrtp_1``
   * - two
     - flag's next state (NOR2, NOR2 as inverter, MUX2)
     - ``spare_trailer_8_nor2_1``, ``spare_trailer_7_nor2_1``,
       ``spare_trailer_3_mux2_1``
   * - two
     - trailer bit (NAND2, NOR2, MUX2)
     - ``spare_trailer_6_nand2_1``, ``spare_14_7_16_nor2_1``,
       ``spare_trailer_4_mux2_1``
   * - two
     - twelve repeaters on ``overload_3``, from the slicer
     - ``spare_5_4_3_xor2_1``, ``spare_5_4_6_buf_1``, ``spare_5_5_17_xor2_1``,
       ``spare_5_6_4_mux2_1``, ``spare_5_7_3_xor2_1``, ``spare_6_7_4_mux2_1``,
       ``spare_7_7_4_mux2_1``, ``spare_8_7_4_mux2_1``, ``spare_9_7_3_xor2_1``,
       ``spare_10_7_4_mux2_1``, ``spare_11_7_10_xor2_1``, ``spare_12_7_4_mux2_1``

Change one uses 11 spare gates and change two 18 gates and one flop, of which 12 are
repeaters on the 1.9 mm from the slicer to the trailer. In change one two NAND2 with
joined inputs stand in for inverters, since they lie nearer. The o21a gates stand only
in the stage-7 group, 60 to 220 um from the parts. Before the repeaters were planned
from the drive limits, the script drove the o21a gates straight from the parts' own
small gates (sign-off on R42E found 2.48 ns of slew at ss on part 3's guard, an
o21ai_0), and then through the nearest spare that could pass a bit on, whatever its
drive (an XOR2 drove 63.6 fF against 45.8 fF on part 1 of R46, section Sign-off on
R46).

Results on R42E
---------------

Sign-off ran on the first build of variant one (the script before the repeaters),
with ``--only`` equivalence, structure, crossings, frozen, size, the layout checks
(placement, grid, routing, antenna) and the timing checks, at two threads in 34
minutes. Equivalence, structure, crossings, size, placement, grid, routing, antennas,
parasitics, corners, constraints and the SDC passed, and the goals of no added,
removed, moved or resized cell held. ``frozen`` failed on li1 alone (18 nets with a
new mcon, see the configuration's comment), and ``slack``, ``clocks`` and
``electrical`` failed with the base's own misses (setup -0.055 ns on the same four
slicer endpoints, the reset synchronizers' clock slew). ``electrical`` also had five
new slew pins and two new capacitance pins on part 3 of change one, which the
repeaters now address. The worst setup slack of stage 7 at ss was 2.972 ns against
3.008 ns in the base (sign-off's setup figures for the result registers), so change
one takes 36 ps of the 1.5 ns that the plan reserves. The worst path of stage 7 still
starts at ``scale_7``, not at the carry-in.

The edits of each change, written to a scratch database before routing, passed
sign-off's ``equiv`` against the netlist synthesized from the variant's patched RTL.
``make respin-bench`` passes 16 of 16 items on the patched copy. The detailed routing
of each build left no violation. The first build of variant one had no antenna
violation, and change two had four on its changed nets, which a jumper put in after
detailed routing did not change.

Results on R45B
---------------

The base is routed with every li1-to-met1 via inside its pin's li1 from R45 on, and
the respin's detailed route asks for the same, so a via that the respin takes up,
moves or adds leaves the li1 mask as it is. On R44, without that, the layer
comparison of variant one failed on li1 (0.137 um2, runs/layer_compare.rst).

Variant one on R45B's final database routed with no routing violation and no cell
added, moved, resized or removed. Its layer comparison with the base passes (li1
identical, mcon 9.957 um2 different), and sign-off's ``frozen`` passes every item but
li1, which counts each new li1-to-met1 via as a li1 change (a ``tool:`` row in
``signoff/pending``). Five nets stay over the antenna ratio after three rounds of
jumpers: three stage-7 result nets of change one (``u_fft_butterfly/rounded[45]``,
``[50]`` and ``[53]``, 423 to 426 against 400 on met2) and two base nets that the
router moved (``rx_rd_data1[11]`` and ``u_spec_lo/net13762``). The ECO check refuses
that database, so its GDS was written by hand for the comparison.

Variant two on R45B stopped in its detailed route with ``DRT-0206`` on
``u_res_out/net12126``, after the router found no access point on the select pins of
``spare_6_4_4_mux2_1`` and ``spare_14_7_18_mux2_1`` and the script routed those
clusters' tie nets again. Variant ``both`` starts from it and was not built.

Routing on R46
--------------

On R46 both variants first stopped in the routing session with ``DRT-0206``, as on
R45B. Probes on the session's DEF found three causes.

- A tie net that loses a spare's input keeps its met1 over that pin when the wire runs
  on across the pin or turns on it to reach the next spare (``spare_9_8_low`` over
  ``spare_9_8_20_buf_1/A``, ``spare_stage7_low`` with a via on
  ``spare_stage7_14_inv_2/A``). Cutting the via leaves that metal, held, over the only
  place for the new net's via inside the pin's li1, and the router shorts to it or does
  not reach the pin. Such a tie net is now routed again whole.
- The branch ports drawn over a held wire were not reached, nor the spare pins behind
  them (``spare_stage7_13_inv_2/A``, ``spare_stage7_14_inv_2/A`` and
  ``spare_stage7_15_buf_2/A``), with the tie nets held or routed. Routed whole with
  every other net held, the same nets reached those pins. A net that gains pins is now
  routed again whole. Only where the router then leaves one of its pins unconnected
  does the net keep its wire, with its new pins routed as a branch from its driver.
- The detailed router takes up the wires of special nets when it writes its result
  (all 51,621 held nets), and the incremental global route took up every held net's
  wire. The antenna rounds of the routing session therefore ran without any held net.
  The session now holds the nets once and never releases them, and global routing
  there is no longer incremental.

The nets that the router's report names are routed in the next session, at most four
sessions in all. Stopped at the twelfth iteration, variant one kept two violations
after four sessions, so the router first ran its 64 iterations (24 from 01e66cb, see
below).

Variant one passes the ECO check: no routing violation, no net over the antenna ratio,
no cell added, moved, resized or removed, after two routing sessions and 10 minutes at
three threads. Sixteen nets of the base have other wires than in the base: the twelve
nets that the change rewires, the three tie nets routed again whole and one neighbour
(``u_fft_butterfly/_00038_``).

Variant two did not route at 57ff4b5. Routed whole, the reset net that change two
joins (``u_res_out/net12126``) leaves its driver ``u_res_out/place12127`` apart from
the rest, and the branch from that driver to the flag's reset pin is not reached
either (``DRT-0206``).

Repeaters and antennas on R46
-----------------------------

Sign-off of variant one at 57ff4b5 failed ``electrical`` on part 1 (section Sign-off
on R46). The script then took the nearest spare that could pass a bit on, an XOR2 86
um from the guard's driver but on the far side from the o21a, which left it 310 um of
wire. The repeaters are now planned from the drive limits (section Layout ECO), and on
the same base variant one's only repeaters are the three on part 3, whose drivers are
o21ai_0 cells. Part 1's guard and lowest bit now run straight, 223 um, from a nand2_1
and a mux2_1.

That made part 1's guard the first antenna violation of the respin: 575 against met3's
side-area ratio of 400 on the o21a's B1, with 85 um of met3 on the gate before a met4
run. The global router's own check had found nothing there, so no jumper went in. The
overload net of variant two, cut first into pieces of up to 687 um, broke the ratio on
three repeaters (met3 435 and 1,000, met4 4,729 against 2,778), and at up to 268 um on
two more (met3 514 onto a MUX2's A0 and 631 onto a buf_1). These are the figures behind
the segment limits of ``repeat_to``. We tried three more remedies.

- Jumpers found with a margin of 60% (``repair_antennas -jumper_only -ratio_margin
  60``). The global router then finds 3 nets on variant one and 8 on variant two and
  puts in jumpers on 2 of variant two's. It is kept, though it cured none of the nets
  above.
- The changed nets on met1 to met3 alone, so that each is whole at met3 under its
  driver's diffusion. The global router stops on the SRAM pins below met4
  (``GRT-0029``), and with no room left on met4 it overflows (``GRT-0116``), so this
  was withdrawn.
- The next routing session. Part 1's guard came under the ratio when the second
  session routed it together with its neighbour ``u_fft_butterfly/_00038_``, which the
  router's report named. This is a result of the router's choices, not of a rule.

Three more faults of the routing session were fixed on the way. The held copies of the
base nets left out the router's patches, which the router then counted as min-area
violations of held nets and answered by taking their neighbours up, so the patches are
now read from the session's DEF for the held nets too. A branch whose driver end is
not reached now starts from the base net's nearest load instead. And a clock net that
the router's report names is never taken up, since the clock tree's wires stay as built
(``clk_power_acc_east_north_tree1_4_out`` was, on variant two at 2c38181).

On variant two the router left 32 to 38 violations from its twentieth iteration to its
64th, which took 45 minutes, and each antenna round is another such route. Pairs of
``u_power_acc`` nets stood in about a dozen of them, with the patches held too. The
cause was in the change session: its incremental global route (``global_route
-end_incremental``) took up the wires of nets that no change touches, a clock net
(``clk_power_acc_east_north_tree1_4_out``, which the router then could not route
again) and nets of ``u_power_acc`` among them, so that the routing session routed them
anew among held wires. The change session now makes no global route, since the routing
session makes its own. The router also stops at its 24th iteration, the nets in its
report are routed in the next session, and the antenna rounds run only on a clean route
or in the last session.

With those wires kept, variant two's routing session stops in its global route. The
tie net of the 11,7 cluster (``spare_11_7_low``), which is routed again whole because
its met1 runs on over the input of ``spare_11_7_10_xor2_1``, the overload net's eleventh
repeater, needs a vertical track in the gcell at (1738.8, 1152.3) um, where a met4
VGND strap and its via stack stand. The global router finds none there (``GRT-0116``),
and with its overflow let stand the detailed router refuses the guides (``DRT-0352``).
We gave the session's global route the whole capacity of every layer, and took up
every held signal net over that gcell and the eight around it (87 nets), and the
gcell still had no track. A probe that took up the held clock nets there as well (two,
not kept, since the clock tree's wires stay as built) found none either, so what
fills the gcell is the power grid. That is where variant two stands (``FLW-0991``,
e7a5a45).

Variant two, second round on R46
--------------------------------

The next round of variant two started from the tie net of the 11,7 cluster, which the
routing session could not route again whole (section Repeaters and antennas on R46).
Each change below answers one stop of the run before it, with the script at the
commit named.

- Room for the via (3d03981). A tie net used to be routed again whole whenever any
  of its met1 lay within a spacing of a pin that it lost. The script now looks for a
  place for the new net's via inside the pin's li1, on a 5 nm grid and with the pad
  of the via that the pin had, turned either way, clear of the met1 that the tie net
  keeps. Where there is one, the tie net keeps its wire. An XOR2 repeater takes the
  net on B where A has no such place. On R46 this left 4 tie nets of variant two to
  be routed whole instead of 13, and ``spare_11_7_10_xor2_1`` took the overload net
  on B. The session's global route then passed.
- Old wires of nets taken up (b5e0c67). A net of the base that joins the routed nets
  after a session kept its wire in the next, and the router left spacing violations
  between its old and new wire (``spare_7_7_low``, 16 violations after four sessions,
  of 3,377 at the start of the session). The routing session now takes that wire
  up first, and the change session may run six routing sessions instead of four.
  The third session then routed clean, and two nets stayed over the antenna ratio
  after three rounds: the overload net's segment into the sixth repeater (``respin_overload_5``, 493
  against met3's 400 onto the MUX2's A0 and A1) and a net of the base that had been
  taken up for a violation (``net14390``, 53 clock-gate SCE pins, 413 against met2's
  400).
- The MUX2 repeaters take S as well (fdce86d), for ``respin_overload_5``, which the router
  took 280 um around held wires between cells 145 um apart.
- Pinned nets (c8a140c, 3e9b94b and a1480ae). A net of the base that was taken up for a violation and then breaks
  the antenna ratio goes back to its own wire and stays held, since no diode can be
  added; so does one that stands in an overflow of a later global route. A net that
  gains pins and meets a pinned net keeps its own wire, and its new pins go as a
  branch (``u_res_out/finish`` beside ``net14390``).

- Antenna rounds below met4 and no tie net back on its cut wire (6e1923d), for run
  V2i's two misses. In an antenna round the nets over the ratio are routed again
  with met4's capacity taken away in the global route, and every other changed net is
  held for the round with its wire and patches. A route on met1 to met3 joins the
  gate's metal to the driver's diffusion by met3. A layer range of met1 to met3 is
  refused, since the SRAM pins of held nets lie on met4 (``GRT-0029``). One round on
  V2i's last routed session, with ``respin_overload_6`` named, gave it no violation
  and no ratio over the limit (it kept 36 um of met4 from a jumper). A tie net no
  longer goes back to its cut wire after an overflow.

Three trials were withdrawn. Perturbing each antenna round's global route by a seed
of its own gave both nets the same route three times. A limit of 16 pins on the nets
that may be taken up kept the MUX2 clusters' tie nets held beside the new vias, with 9
violations left after four sessions. Counting S's load in the plan made the chain
sixteen repeaters long, with a buffer in the 11,7 cluster, whose tie net then had to
be routed whole again.

At a1480ae (run V2i) variant two ran all six routing sessions. The sixth left one
violation, a met1 spacing at (1609.3, 1151.9) um between the via of
``respin_overload_9`` on ``spare_10_7_4_mux2_1`` and the cut wire of that cluster's
tie net ``spare_10_7_low``, which had gone back to its own wire after an overflow
beside ``bfly_x0_re[3]``. Its three antenna rounds left ``respin_overload_6`` at 457
against met3's 400 onto the seventh repeater's A0, A1 and S.

At 6e1923d (run V2k) the antenna misses are gone, and the routing is not clean. The
sixth session ended its own route with 3 violations, and one antenna round routed its
two nets over the ratio under it, which raised the violations to 9. The ECO check
refuses the database::

    ECO check: 9 routing violations, 0 antenna nets, 0 unrouted nets, 131165 fillers, 0 cells without supply
    ECO cells: 0 added, 0 resized, 0 removed, 0 unchanged cells moved, 79772 in place

The violations lie at three places, each between two nets of the base that the
sessions took up or gave back: ``bfly_x0_re[3]``, back on its own wire, beside the tie
net ``spare_10_7_low``, routed whole, in the gcell at (1587.0, 1159.2) um where the
two overflowed in the fourth session, and two pairs of ``u_fft_agu`` nets taken up in
the fifth. Variant two therefore has no GDS, and variant both, which starts from it,
was not built. Each session takes up the neighbours that the router names, and from
the fourth session on that chain spreads to nets that the change never touched
(sessions ending with 26, 7, 4, an overflow, 10 and 3 violations).

Repair with every net in place
------------------------------

The violations that V2k left were reported by the routing session, in which every net
outside the change is held as a special copy of its own wire. Such a copy is not a
faithful obstacle. With only the clock nets held that way, the detailed router found
2,848 spacing violations on R46's base, most of them between two other nets. With
nothing held it finds nine there, all on the root rule described below, and none once
that rule is cleared. So the last sessions were taking up neighbours for violations
that the copies made.

Since 64ec659 the change session ends with a repair session
(``eco/repair_routes.tcl``) whenever the last routing session leaves violations. It
reads the change session's whole database, takes the fillers out, clears the tree
builder's double-spacing rule from the six clock root nets, and runs the detailed
router with no net held. The router checks every net and reroutes only where it finds
a violation. The wires of each net whose DEF entry changed go back to the change
session, whose report the ECO check then reads. The root rule is cleared because the
base's router left nine places where a neighbour or a rail stands closer than double
spacing, which the kit's rules allow; under the rule the repair had rerouted three
clock nets and two signal nets on the clean base.

In run V2m (64ec659) the six routing sessions ended as in V2k (26, 7, 4, an overflow,
10 and 9 violations). The repair session's first iteration found no violation in the
whole database, so the router moved no wire, and the variant passed its ECO check::

    Violations left by the sessions 9, nets rerouted in the repair 26
    ECO check: 0 routing violations, 0 antenna nets, 0 unrouted nets, 131165 fillers, 0 cells without supply

The 26 nets in the first line are those whose DEF entry differs, the six root nets by
their rule and the rest by the router's encoding of the same shapes, so their wires
went back unchanged. The same commit files the router's patches under the database's
net names. Filed under the DEF's escaped names, the patches of bus bits (1,725 of the
4,482 nets with patches on variant two) were missing from the held copies and from the
wires sent back.

The whole sign-off run of V2m passes routing, DRC, LVS, antennas, equivalence with the
patched RTL and the bench, and fails on the flag's set path::

    fail setup/func/ss_100C_1v60: -5.6314 ns, u_eq_slicer/overload_3$_DFF_PN0_/Q to spare_trailer_1_sdfrtp_1/D
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst spare_5_7_3_xor2_1/X 67.06 fF (at most 45.79)

The flag stands beside the trailer, and overload_3 reaches it through the 12 spare
repeaters of the table in section Layout ECO, 0.89 to 1.90 ns each at ss, 16.4 ns in
all. A register halfway along would cut the path in two (run V2n). With a reset, as
the flag has, the nearest free spare was beside the slicer, since the only resettable
spare flops on the ``busy`` branch are those of the slicer and trailer groups. Without
one, the flag moved beside the slicer and the flag and the report's last beat crossed
through registers of their own, and the patched RTL passed the bench, but no spare
flop halfway hangs on the ``busy`` branch, which the last beat's single cycle needs.
The squares' 385 free spare flops stand on 259 clock gates of the logic around them.
That is a finding for the base (section Open items).

Sign-off on R46
---------------

``make respin-one`` on R46 built variant one four times, at 57ff4b5, 1f34eaa,
e7a5a45 and a1480ae, each in two routing sessions and each passing its ECO check (no routing
violation, no net over the antenna ratio, no cell added, moved, resized or removed). A
whole ``signoff run`` of the respin's configuration with ``-D variant=one`` followed
each (19 to 24 minutes at 7 to 13 threads), with ``--record`` on the last three. The
build at a1480ae, with the routing session of variant two's second round, is the
variant one of record (run V1d), and its row is the respin's in ``runs/signoff.csv``.
Built again at 6e1923d, whose antenna rounds it never enters, variant one gives the
same layer comparison to the last um2. The first run on the merge before 57ff4b5 (7458b4f) had also found
8 met3 areas under the minimum on ``respin_lowest_*``, because the wire's path
iterator, which takes the routing session's wires back, leaves out the router's
patches. They are read from a DEF of that session since 57ff4b5.

At 64ec659 ``make respin-two`` and ``make respin-both`` built the other two variants
on R46, variant two in six routing sessions and the repair session (run V2m, 38
minutes at 8 threads), and variant both, change one's script on variant two's
database, in two routing sessions (10 minutes). Both passed their ECO checks, and a
whole ``signoff run`` followed each. Variant one was built again there too (run V1e).

.. list-table::
   :header-rows: 1

   * - checks
     - variant one, 57ff4b5
     - variant one, 1f34eaa, e7a5a45, a1480ae and 64ec659
     - variant two, 64ec659 (run V2m)
     - variant both, 64ec659
   * - design, size, structure, crossings, equivalence, rtl, placement, macros, grid,
       routing, antenna, DRC, LVS, power, IR drop, parasitics, corners, constraints,
       SDC, exceptions, clocks, coverage
     - pass
     - pass
     - pass
     - pass
   * - slack
     - 42 of 42, setup +0.355 ns (the base's ``m_res_tready`` path), hold +0.046 ns
     - 42 of 42, setup +0.356 ns, hold +0.046 to +0.047 ns
     - 41 of 42, setup -5.631 ns at ss (``overload_3`` to the flag), +3.195 ns at tt;
       hold +0.048 ns
     - 41 of 42, setup -5.631 ns at ss on the same path; hold +0.045 ns
   * - bench on RTL, gate-level simulation of the netlist
     - 13 of 13, 18 of 18 (9 runs)
     - 16 of 16, 24 of 24 (12 runs)
     - 16 of 16, 24 of 24 (12 runs)
     - 16 of 16, 24 of 24 (12 runs)
   * - electrical
     - 5 slew pins and 2 capacitance pins over at ss
     - every pin within its limits; on 1f34eaa the worst capacitance was 24.66 fF
       against 26.56 fF on part 3's guard driver (``u_fft_butterfly/_07462_``), on
       e7a5a45 no respin pin is among the worst (22.85 fF on a base cell, as in R46)
     - 4 slew pins (2.11 ns against 1.486 ns) and 1 capacitance pin (67.06 fF against
       45.79 fF) at ss, on ``spare_5_7_3_xor2_1`` and its load
     - the same as variant two
   * - frozen
     - 7 of 8, li1 counts 28 new li1-to-met1 vias (``tool:`` row)
     - 7 of 8, li1 counts 23 on each (``tool:`` row)
     - 7 of 8, li1 counts 46 (``tool:`` row)
     - 7 of 8, li1 counts 69 (``tool:`` row)
   * - mutants
     - 23 of 30 against 26
     - 25 of 30 against 26, the base's five survivors
     - 25 of 30 against 26
     - 25 of 30 against 26
   * - goals
     - the base's die area
     - the base's die area
     - the base's die area
     - the base's die area
   * - verdict
     - SIGNOFF FAIL, 24 passed
     - 1f34eaa: SIGNOFF FAIL, 25 passed (``electrical`` failed only because its
       pending row had nothing left to hold, and the row is gone), then 26 with
       ``--record``; e7a5a45 and a1480ae: SIGNOFF OPEN, 26 passed, open on
       mutants, frozen and goals; 64ec659: SIGNOFF OPEN, 27 passed
     - SIGNOFF FAIL, 24 passed, failed on slack, electrical and ``record`` (setup
       against the recorded figure)
     - SIGNOFF FAIL, 24 passed, failed on slack, electrical and ``record``

Stage 7's worst setup slack at ss is 3.938 ns against 3.955 ns in the base on
a1480ae and on 64ec659 (3.939 ns on e7a5a45, 3.937 ns on 1f34eaa, 3.938 ns on
57ff4b5; sign-off's figures for the ``result_x*`` registers, worst path from
``scale_7``), so change one takes 17 ps of the 1.5 ns that the plan reserves. On
variant both at 64ec659 it is 3.939 ns, and on variant two, which leaves the butterfly
as it is, 3.955 ns.

On 57ff4b5 the electrical misses were on part 1. Its o21a is
``spare_stage7_7_o21a_2``, 219 um from the guard's loads, and the XOR2 with B tied low
that repeated the guard (``spare_9_9_10_xor2_1``) drove 63.6 fF against 45.8 fF with
2.0 ns of slew against 1.49 ns. Part 3's lowest-bit driver (``u_fft_butterfly/_06145_``)
saw 28.7 fF against 26.6 fF. On 1f34eaa both are gone (section Repeaters and antennas
on R46), and that driver's loads sit behind a buf_1.

The layer comparison passes on the 1f34eaa, e7a5a45 and a1480ae pairs (``make
layer-compare``): every layer below mcon is identical, mcon differs by 1.675, 1.549
and 1.789 um2, and met1 to met4 by 56 to 495 um2 (runs/layer_compare.rst).

Strong repeaters in the base (R47E)
-----------------------------------

The finding of V2m and V2n went to the base (f17b423): every square cluster of spares
holds one buf_8 on top of its sets, and ``repeat_to`` takes a strong buffer (buf_4 and
up) within its limits before any other repeater. At ss a buf_8 passes a net on in
about 0.4 ns at 60 fF, where the sets' MUX2_1, XOR2_1 and buf_1 took 0.9 to 1.9 ns a
hop on R46, and its 6.9 fF input lets a segment into it reach 300 um under the plan's
antenna rule (section Repeaters and antennas on R46). A buf_2, the strongest buffer of
the sets, keeps a segment into it to about 90 um by that rule. The base was then built
again, run R47, and its timing ECO changed once more, run R47E (runs/closure.rst).

On R47 the overload net took nine buf_8 hops from the slicer to the trailer::

    spare_5_4_22_buf_8    244 um from overload_3
    spare_5_5_22_buf_8    179 um
    spare_5_6_22_buf_8    153 um
    spare_5_7_22_buf_8    200 um
    spare_7_7_22_buf_8    282 um
    spare_8_7_22_buf_8    136 um
    spare_9_7_22_buf_8    212 um
    spare_11_7_22_buf_8   296 um
    spare_12_7_22_buf_8   151 um, then the flag's next-state gates beside the trailer

The first routing session of variant two on R47 stopped with a crash: the DEF writes
a router patch of a net with a non-default rule as ``met1 TAPER ( x y ) RECT ...``,
``def_patches`` took the word TAPER for the layer, and the held copy got a box on no
layer. The tree's root nets carry such a rule, and R46 had no patch on them. Since
0af6cbd the layer is the word before TAPER, and a patch on a layer that the technology
lacks stops the session with FLW-0959. Variant two then routed clean in four sessions
(run V2o, 14 minutes at 8 threads), with no repair session needed, and passed its ECO
check. On sign-off's slow extraction ``scripts/path_timing.tcl`` reads +6.639 ns of
setup slack from overload_3 to the flag (-5.631 ns on R46), and ``signoff run --only
slack,electrical`` passed slack (42 of 42, worst setup +0.221 ns) and failed
electrical only on R47's own 19 slicer pins, which R47E mends.

On R47E the three variants were built by ``make respin-one``, ``respin-two`` and
``respin-both`` at 0af6cbd's scripts (the commit of the records names them), with the
same spares as on R47 for change two and R46's names for change one
(``spare_stage7_*``, ``spare_9_8_20_buf_1`` and ``spare_9_8_13_buf_2``).

Each variant passed its ECO check (0 routing violations, 0 antenna nets, no cell
added, moved, resized or removed). Variant two routed in four sessions, as V2o, and
variant both, change one's script on variant two's database, in two. A whole ``signoff
run`` followed each, the one of variant both with ``--record``, which renewed the
respin's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - checks on R47E
     - variant one (run V1f)
     - variant two (run V2p)
     - variant both (run VB2)
   * - design, size, structure, crossings, equivalence, rtl, placement, macros, grid,
       routing, antenna, DRC, LVS, power, IR drop, parasitics, corners, constraints,
       SDC, exceptions, clocks, coverage, bench, gate-level simulation
     - pass
     - pass
     - pass
   * - slack
     - 42 of 42, setup +0.300 ns (the base's worst path), hold +0.050 ns
     - 42 of 42, setup +0.219 ns (``m_res_tready`` to the trailer bit), hold +0.050 ns;
       overload_3 to the flag +6.628 ns
     - 42 of 42, setup +0.221 ns on the same path, hold +0.050 ns; overload_3 to the
       flag +6.628 ns
   * - electrical
     - every pin within its limits
     - every pin within its limits
     - every pin within its limits
   * - frozen
     - 7 of 8, li1 counts 23 (``tool:`` row)
     - 7 of 8, li1 counts 34 (``tool:`` row)
     - 7 of 8, li1 counts 57 (``tool:`` row)
   * - mutants
     - 25 of 30 against 26, the base's five survivors
     - 25 of 30 against 26
     - 25 of 30 against 26
   * - goals
     - the base's die area
     - the base's die area
     - the base's die area
   * - verdict
     - SIGNOFF OPEN, 27 passed
     - SIGNOFF OPEN, 27 passed
     - SIGNOFF OPEN, 26 passed (``record`` not applicable in a run that writes it)

The overload flag's set path figures are from ``scripts/path_timing.tcl`` on each
variant's database with sign-off's slow SPEF and the functional SDC. Stage 7 keeps
3.954 ns of setup slack at ss on variants one and both, against 3.982 ns in the base,
so change one takes 28 ps of the plan's reserve of 1.5 ns. The layer comparison
passes on all three pairs, with mcon different by 2.295, 3.109 and 5.404 um2
(runs/layer_compare.rst), and ``make handoff-check-respin`` passes 21 of 21 on
variant both's views.

Variants on R48C (the mended RTL)
---------------------------------

The RTL of 7d05fda mends four faults of release 1.0 (README, section Status), and the
patches are rebased on it (offsets only). Its base is run R48C (runs/closure.rst,
section R48). ``make signoff`` at 89da833 built the three variants on it with the
same scripts as on R47E and signed each off, and a whole ``signoff run --record`` of
variant both followed in a folder of its own.

Each variant passed its ECO check (0 routing violations, 0 antenna nets, no cell
added, moved, resized or removed); variant two left violations after three routing
sessions, which its repair session cleared on 18 nets. Each then failed sign-off:

.. list-table::
   :header-rows: 1

   * - checks on R48C
     - variant one
     - variant two
     - variant both
   * - slack
     - 42 of 42, setup +0.016 ns (the base's worst path)
     - 41 of 42: setup -0.263 ns at ss, ``m_res_tready`` to
       ``u_res_out/m_res_tdata[0]`` through ``spare_trailer_4_mux2_1``
     - 41 of 42: setup -0.261 ns on the same path; hold +0.052 ns at ff
   * - electrical
     - 15 of 19: at ss, ``spare_10_11_17_xor2_1/X`` drives 48.45 fF against
       45.79 fF, and 1.547 ns of slew reach ``spare_9_11_4_mux2_1/S``
     - 15 of 19: at ss, ``u_res_out/_1966_/Y`` (``m_res_tlast``'s next state)
       drives 45.55 fF against 27.48 fF, 2.315 ns of slew at
       ``spare_14_6_1_nand2_1/B``
     - 15 of 19: both faults; ``spare_10_11_3_xor2_1/X`` at 48.39 fF as well
   * - frozen
     - 7 of 8, li1 counts 52 (``tool:`` row)
     - 7 of 8, li1 counts 30 (``tool:`` row)
     - 7 of 8, li1 counts 80 (``tool:`` row)
   * - every other check
     - pass, but the mutants (25 of 30), the die-area goal and ``record``, which compared it with the figures of variant both's failing ``--record`` run, written just before
     - pass, but the mutants (25 of 30) and the die-area goal
     - pass, but the mutants (25 of 30, control 17 of 20) and the die-area goal

What the variants' logs and databases show (read, not yet mended):

- Variant one: ``repeat_to`` took ``spare_10_11_17_xor2_1`` as a repeater and carried
  its net ``respin_remainder_zero_3_1`` 146 um west to ``spare_9_11_4_mux2_1``, a
  MUX2 used as a repeater with A0, A1 and S on the net. The plan allows each segment
  80% of its driver's limit on its wire estimate, and the routed net takes 48.45 fF,
  106% of the XOR2_1's 45.79 fF.
- Variant two: the trailer's NAND2, NOR2 and MUX2 are spares taken nearest
  ``m_res_tdata[0]``'s register, and none was free nearer than 76 to 88 um. The NAND2
  so taken, ``spare_14_6_1_nand2_1`` at (2191.9, 998.2), reads ``m_res_tlast``'s next
  state from ``u_res_out/_1966_``, a NOR3B_1 at (2141.3, 1169.6), about 220 um away
  with no repeater, and that net takes 45.55 fF against the NOR3B_1's 27.48 fF.
- The trailer bit's path from ``m_res_tready``, +0.221 ns through the spare MUX2 on
  R47E, misses by 0.26 ns on R48C: its arrival at ``u_res_out/place8925`` (a buf_2,
  126 um west of the MUX2) is 15.78 ns at ss, and the wire and ``spare_trailer_4_mux2_1``
  (a MUX2_1) add 0.87 ns before the register.

Mending the planning and that path on R48C is the next work. The ``--record`` run of
variant both wrote the respin's figures of a failing run, so they were not kept in ``runs/signoff.csv``, whose
respin rows stay VB2's (R47E's), and the respin's ``record`` check fails until a
variant on the mended base passes and is recorded. The layer comparison passes on all
three pairs of R48C, with mcon different by 4.786, 3.137 and 7.464 um2, and ``make
handoff-check-respin`` passes 21 of 21 on variant both's views.

Open items
----------

- No variant is signed off. On R48C, the mended base, each variant fails sign-off on
  ``electrical``, and variants two and both on ``slack`` as well (section Variants on
  R48C). On R47E each variant passes every check of a whole sign-off run but three: the mutant check (25 of 30 against 26, as on the base),
  ``frozen`` li1 (a ``tool:`` row) and the die-area goal (section Strong repeaters
  in the base).
- The figures on R47E come from builds on a folder whose base stages were copied from
  R46's (equal hashes) and then run at 8 threads; one ``make signoff`` from an empty
  build folder has not yet reproduced them.
- Variant two on R46 (run V2m) missed setup by 5.63 ns on the flag's set path, through
  12 weak spare repeaters, and no spare register of R46 could cut it (run V2n). The
  base's buf_8 in every spare cluster closed that path with 6.63 ns of slack; the
  other way that was considered, a flag beside the slicer read over a multicycle
  path, was not needed and not tried.
- The trailer bit's path from ``m_res_tready`` (+0.300 ns worst setup in the base,
  where another path binds) is the worst path of variants two and both, +0.219 and
  +0.221 ns, now behind a MUX2.
- The bench checks Z = 65 d in ``no_overload`` and 65 d plus one LSB in ``boundary``
  at 14 bits only. The model's tests check both at 14 and 16 bits.
- Variants two and both leave out the base's ``clean``, ``fullscale`` and
  ``reset_core`` runs, since sign-off's design check takes at most twelve runs and
  the flag needs three of its own. Their mutant figures match variant one's, which
  runs all twelve, and the three runs pass on them in a scratch design file.
