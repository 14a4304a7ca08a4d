# Ouray-MER

Ouray-MER is the MER analyzer of a DOCSIS 3.1 handheld cable field meter. It takes one
OFDM symbol of a 512-subcarrier zoom window from the demodulator, transforms it with a
memory-based radix-2 FFT, decides every subcarrier (4096-QAM data, boosted BPSK
pilots), rebuilds the ideal symbol, splits the error into a smoothed phase-noise term
and an additive residue, and accumulates the power spectrum of both per subcarrier.
Every few symbols it sends a report with both spectra, the last symbol's decisions and
a trailer of counters. It is one flat level, `ouray_mer`, in sky130hd at 75 MHz with
nine OpenRAM macros, at `DATA_WIDTH` = 14 (45,805 standard cells at synthesis of the
frozen RTL, run R41).

![Run R46 routed: nine SRAMs in three columns, logic and wiring in the channels](runs/routed_r46.png)

The picture is run R46's final database (runs/closure.rst).

## Targets and results

Both revisions ship: the base, and the respin with round-half-even rounding and the
slicer-overload flag (doc/respin.rst). Base figures come from run R46, built with
`make signoff` from an empty build folder at 8 threads on commit d966e3f
(runs/closure.rst, section R46), with the whole `signoff run` on its final database and
the project's checks on it. A second `make signoff` from an empty build folder at
64ec659 rebuilt the same GDS, every layer equal, with the same sign-off figures
(runs/closure.rst, section R46 rebuilt at 64ec659). The respin column gives what was measured on R46 at
64ec659, with a whole `signoff run` on each variant: variant one (round-half-even, run
V1e, the figures of run V1d at a1480ae), variant two (the overload flag, run V2m) and
variant both, the revision that ships (runs/respin.rst).

| target (specification) | limit | base, run R46 | respin |
|---|---|---|---|
| core clock at ss, setup | 75 MHz, WNS >= 0 | **met**, +0.355 ns (input budget of `m_res_tready`, runs/worst_paths_r46.txt) | variant one: met, +0.356 ns (V1e); **two and both: -5.631 ns** on the overload flag's set path (V2m) |
| hold, ss, tt and ff | 0 at sign-off | **met** in both modes, worst +0.048 ns (ff) | met: one +0.046 ns, two +0.048 ns, both +0.045 ns (ff) |
| port-register skew (sign-off) | 0.5 ns | met, 0.265 ns at ss | met, 0.264 to 0.265 ns on each variant |
| clock-pin slew at tt (sign-off) | 150 ps | met, 108 ps | met, 108 ps on each variant |
| slew, capacitance (sign-off) | Liberty's and the SDC's | met at ss, tt and ff | variant one: met; **two and both: 4 slew pins and 1 capacitance pin over** (67.06 fF against 45.79 fF on a spare XOR2 repeater) |
| insertion delay, skew at ss | 3.5 ns, 0.7 ns | **clk_core 4.62 ns, skew 0.74 ns** on the routed tree; clk_demod 2.27 ns, 0.30 ns | not measured |
| cycles per symbol | at most 12,000 | 10,673 | not measured |
| datapath width | 14 to 16 | 14, the width nearest 38,000 cells | 14 (same RTL with two patches) |
| size | about 38,000 cells | 45,805 standard cells at synthesis at 14 bits; 603,658 um2 of cells in the final database | not measured |
| measurement floor (plan) | at least 50 dB | 61.5 dB at 14 bits | not measured |
| die area (goal) | at most 3,410,000 um2 (the core at 46%) | **3,940,775 um2**, the core at 30%; three attempts at 46% ran out of routing tracks | same die |
| aspect ratio | at most 1.4 | 1.28 (core 2,199 x 1,716 um, die 2,239 x 1,760 um) | same die |
| signal layers | met1 to met4 | met1 to met4 (sign-off `routing`) | met1 to met4 on each variant |
| routing | no overflow, no DRC | global routing 0 overflow (36.71%), detailed routing 0 violations; sign-off DRC, LVS, antennas pass | each variant: 0 routing violations, 0 antenna nets, sign-off DRC, LVS and antennas pass |
| region density (plan) | at most 51% | met (`make density`) | not measured |
| static IR drop | 2% per rail | 0.81% (estimate: typical-only SRAM views, 4 mW per SRAM) | 0.81% on each variant |
| idle standard-cell power | at most 15% of full load | 6.4% with sign-off's slow extraction | not measured |
| flops behind clock gates | at least 90% | 99.9% of 7,261 flops | not measured |
| spares | 3% of cell area, every type per 150 um square | 4.09%; 128 of 128 squares have every type | not measured |
| scan chains | nine, each shifting | all nine shift in simulation of the final netlist | not measured |
| no unknown control output after reset | none | 0 X samples, RTL and synthesized netlist | not run |
| bench, coverage, mutants | sign-off bars | lines 99.5%, branches 98.7%, **mutants 83%** (25 of 30, bar 85%) | each variant: bench and gate-level simulation pass, coverage passes, **mutants 25 of 30** |
| layers below mcon unchanged (respin) | identical | | each variant: every layer below mcon identical, mcon differs by 1.789, 5.343 and 7.213 um2 (`make layer-compare`, runs/layer_compare.rst) |

## Status

The figures and this status are from the commits named in each section; CI passed on
64ec659 in 12 minutes (6 of 6 steps), and later commits change records only. Neither revision is signed off, and release 1.0 has not been made. The base's
sign-off is open on the mutants and the die-area goal. The respin's variant one is open
on the same two and on a `tool:` row of the frozen-layer check. Variants two and both
now have layouts that pass the ECO check and the layer comparison, variant both's
hand-off views pass their check, and their sign-off fails on setup and drive on the overload flag's path across the die,
which no spare register of the base can cut.

The base's whole `signoff run` on R46 passes every check but two: setup and hold in
both modes at ss, tt and ff on sign-off's extraction, port-register skew, clock-pin
slew, slew, capacitance and fanout, DRC, LVS, antennas, routing, the power grid, IR
drop, equivalence, the bench on RTL and netlist, gate-level simulation, coverage and
crossings. It ends `SIGNOFF OPEN` with 27 checks passed, and the two open ones are the
mutants and the die-area goal. A second whole run on the same database with
`--record` renewed `runs/signoff.csv`. Of the project's checks on the final database seven of
eight pass, and the final floorplan check and the base's hand-off check (21 of 21)
pass too. The clock tree's insertion delay and skew fail.

What this round of closure changed (runs/closure.rst, R45, R45B and R46):

- The global router does not keep clock nets to the `-clock` layers, and in R44 it
  put a trunk on 2,760 um of met1. Clock trunks now carry a wide non-default rule on
  met1 and met2 during global routing only, which keeps them on met3 and met4; the
  port-register skew went from 2.48 to 0.27 ns.
- The tree of probe CT9: the square clusters' spare flops on local leaves, and region
  balance toward a fixed target (clk_core 4.62 ns, skew 0.74 ns routed in R46, against
  7.49 and 3.23 ns in R44).
- Spare clusters in every square with free rows, spares put over working cells in a
  full square, and every spare held in place after that, so that later legalization
  keeps it in its square (128 of 128 squares in R46).
- Every li1-to-met1 via lands inside its pin's li1, in the base and in the respin, so
  that a metal-only change cannot change the li1 mask.
- The ECO first sizes up the driver of each net that the extraction shows over the
  slew limit, since its `repair_design` reads placement estimates and missed one
  detoured net (12 pins in R45, none in R45B and R46).

Open (each stands in `signoff/pending` with its figure):

- Insertion delay and skew: 4.62 ns and 0.74 ns at ss against 3.5 and 0.7 ns. The far
  regions need about two fewer buffer stages, which means root gates nearer the die's
  centre; this was not tried (runs/closure.rst, Insertion delay).
- The mutant check: 25 of 30 against 26. No specified behaviour, test mode included,
  tells the five survivors from the design (tb/README.rst).
- The die-area goal: 3,940,775 against 3,410,000 um2.
- The respin (see Respin below).

The RTL is frozen at 7d4c4aa (doc/plan.rst, section RTL freeze). Later RTL changes
need a reason from a report, a review finding or a failing test.

## Hand-off views

`make handoff` writes the netlist, SPEF and Liberty per corner, SDC per mode, LEF and
GDS of each revision's final database, the base's into `build/handoff/base` and the
respin's into `build/handoff/respin`, and `make handoff-check` checks each folder's
views against each other and the revision's RTL (doc/handoff.rst). Each corner's
Liberty and SPEF are written in a session of their own. On the base views of R46
`make handoff-check-base` passes 21 of 21 checks, and on the respin's views,
written from variant both at 64ec659, `make handoff-check-respin` passes 21 of 21. The
views come from databases that are not signed off, and the SRAMs have a typical view
only.

## Respin

The respin's two changes (round-half-even in the butterfly, the sticky slicer overload
flag) are patches in `eco/`, applied by `make eco-rtl` to a copy of the RTL, with
their own vectors for each variant, bench runs (`make respin-bench`, variant both's 12
runs, all passing) and sign-off configuration (`signoff/ouray_mer_respin.toml`); see
doc/respin.rst. In the layout
each change is an OpenROAD script on the base's routed database
(`eco/round_half_even.tcl`, `eco/overload_flag.tcl`) that rewires spare cells found by
query and routes the changed nets with metal alone. `make respin-one`, `respin-two`
and `respin-both` build a variant from the base's `6_final.odb`, with the netlist
synthesized from its patched RTL, and `make respin-signoff` runs sign-off on each
variant (`-D variant=...`). No variant is signed off.

Since R45 the base and the respin land every li1-to-met1 via inside its pin's li1, so
that no via can change the li1 mask. The changed nets are routed in a session of their
own in which every other net is held, so that the router cannot move the base's wires,
then checked and repaired with every net in place, and long nets go through spare
repeaters planned from the drivers' Liberty limits and the antenna rule (doc/respin.rst, Routing on R46 and Repeaters and antennas on R46). On
R46:

- Variant one (round-half-even), built by `make respin-one` at a1480ae (run V1d), and
  again at 6e1923d and 64ec659 (run V1e) with the same layer comparison to the last
  um2 and, at 64ec659, the same sign-off figures (`SIGNOFF OPEN`, 27 passed): no
  routing violation, no net over the antenna ratio, no cell added, moved, resized or
  removed. Its whole `signoff run --record` (`-D variant=one`) is given in
  doc/respin.rst, section Sign-off on R46, and renewed the respin's row of
  `runs/signoff.csv`. It ends `SIGNOFF OPEN` with 26 checks
  passed (setup +0.356 ns, hold +0.046 ns, slew, capacitance, DRC, LVS, antennas,
  equivalence with the patched RTL, the bench and gate-level simulation of its 12 runs,
  IR drop 0.81%). It is open on the mutants (25 of 30 against 26, the base's five
  survivors), the die-area goal and `frozen` li1, which counts each new li1-to-met1 via
  as a li1 change (23). That last one is a fault of the check for a metal-only change,
  listed with a `tool:` reason, and the layer comparison stands in for it. Change one
  takes 17 ps of stage 7's slack (3.938 against 3.955 ns).
- The layer comparison of R46 and each variant passes: every layer below mcon is
  identical, and mcon, met1 to met4 and their vias differ (runs/layer_compare.rst).
- Variant two (the overload flag) passes its ECO check since 64ec659 (run V2m). The
  routing sessions, which hold every other net as a special copy of its wire, left 9
  violations that came from those copies. A repair session with every net in place
  (`eco/repair_routes.tcl`) found none in the whole database. Its whole `signoff run`
  passes routing, DRC, LVS, antennas, equivalence, the bench and gate-level
  simulation, and fails on setup (-5.631 ns at ss) and drive (4 slew pins, 1
  capacitance pin). overload_3 crosses 1.9 mm from the slicer to the flag beside the
  trailer through 12 spare repeaters in 16.4 ns. No spare register can cut that path,
  since the only resettable spare flops on the `busy` branch stand beside the slicer
  and the trailer (run V2n). This is a finding for the base (doc/respin.rst, Open
  items).
- Variant both, the revision that ships, built from variant two at 64ec659, passes its
  ECO check and carries the same misses (SIGNOFF FAIL, 24 passed). Its
  hand-off views pass `make handoff-check-respin`, and stage 7 keeps 3.939 ns of
  setup slack at ss against 3.955 ns in the base.

`make layer-compare` compares the respin's GDS with the base's layer by layer and
fails unless every layer below mcon is the same and every difference lies on mcon,
met1 to met5 or their vias (`build/respin/layer_compare.txt`). It fails as it should
on a moved cell, a missing and an unnamed layer, and passes added met2 and via2
shapes (`make layer-compare-cases`, runs/layer_compare.rst).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog, one module per file; `ouray_mer.v` is the top |
| `tb/` | self-checking testbench `ouray_mer_tb.sv` and quiet models of the two SRAM macros |
| `model/` | bit-accurate reference model, test-case generator and the model's own tests |
| `tests/cases/` | test vectors written by `model/gen_cases.py` (generated, do not edit), the respin's in `respin/` (both changes), `respin_one/` and `respin_two/` |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the files they share |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks, the timing ECO included |
| `eco/` | the respin's RTL patches and the feasibility check against a base netlist |
| `scripts/` | the project's own checks (floorplan, density, scan shift, four-state start, clock gating, clock tree, idle power, spares, hand-off views, layers of the two revisions), make include `checks.mk` |
| `signoff/` | sign-off configurations of the base and the respin, the locked limits and the list of open items |
| `designs/` | the respin's design file for sign-off |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review, hand-off views, respin |
| `runs/` | table of layout runs, a record of each run that decided something, pictures, `signoff.csv` |

## Tools

The project needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with numpy and pytest, the sky130A PDK
with the sky130 SRAM macros (`$PDK_ROOT`), and the machine's `signoff` command, which
is the project's sign-off: only its `SIGNOFF PASS` counts as signed off. One of its
items cannot serve the respin: `frozen` counts every new li1-to-met1 via as a li1
change, though such a via is an mcon with its pads and the specification lets mcon
change. That item stands in `signoff/pending` with a `tool:` reason, and the
project's layer comparison (`make layer-compare`) stands in for it. It was tried again
with signoff 1.6d and counts the same.

## Test

CI runs `bash .ci/run`, which installs the Python packages and runs

    make ci

That is the model's tests, a check that the committed test vectors equal the
generator's output, `signoff run signoff/ouray_mer.toml --only
lock,design,bench,coverage,mutants`, the respin's bench on the patched copy, the flow
through global placement with its constraint checks and `scripts/check_floorplan.tcl`,
and `signoff run --early` on the placed database. It took 8 minutes on 8
cores (940d9d9).

`make signoff` rebuilds the layout to GDS from a clean checkout (the timing ECO
included), runs `signoff run signoff/ouray_mer.toml` whole, then the project's own
checks on the final database with sign-off's slow extraction (`make own-checks`:
`x-reset`, `x-reset-netlist`, `gated-flops`, `density`, `scan-shift`, `idle-power`,
`clock-tree`, `spares`), `check-floorplan-final` and `handoff-check` of both
revisions, and then builds and signs off the respin's variants (`respin-signoff`),
and prints each verdict. It runs outside CI. In run R46 with 8 threads the flow took
about 15 minutes to the tree, 13 in global routing, 60 in detailed routing with its
antenna rounds and 17 in the ECO's two rounds; the sign-off run took about 20
minutes, the project's checks 7 and the base's hand-off views and their check 12.
R46's `make signoff` printed `signoff: OPEN`, `own-checks: FAIL` (the clock tree),
`check-floorplan (final): PASS`, `handoff-check: FAIL` (the respin's views) and
`respin: FAIL`: with the scripts of d966e3f variant one kept two nets over the antenna
ratio, and the other variants were not built. The respin figures above come from
`make respin-one` and its sign-off run afterwards on the same build folder.
