# Ouray-MER

Ouray-MER is the MER analyzer of a DOCSIS 3.1 handheld cable field meter. It takes one
OFDM symbol of a 512-subcarrier zoom window from the demodulator, transforms it with a
memory-based radix-2 FFT, decides every subcarrier (4096-QAM data, boosted BPSK
pilots), rebuilds the ideal symbol, splits the error into a smoothed phase-noise term
and an additive residue, and accumulates the power spectrum of both per subcarrier.
Every few symbols it sends a report with both spectra, the last symbol's decisions and
a trailer of counters. It is one flat level, `ouray_mer`, in sky130hd at 75 MHz with
nine OpenRAM macros, at `DATA_WIDTH` = 14 (46,058 standard cells at synthesis, run
R48).

![Run R48 routed: nine SRAMs in three columns, logic and wiring in the channels](runs/routed_r48.png)

The picture is run R48's routed database, before its timing ECO (runs/closure.rst,
section R48).

## Targets and results

Both revisions ship: the base, and the respin with round-half-even rounding and the
slicer-overload flag (doc/respin.rst). The RTL and constraints of 7d05fda mend four
faults of release 1.0 (section Status), and run R48 lays them out: `make gds` from an
empty build folder, which reached a routed database with no overflow and no
violation and then stopped in the timing ECO. Its column gives what R48 measured
before the ECO and what the bench, the model and CI give on 7d05fda; nothing in it
is signed off.

The other two columns are release 1.0 (tag `v1.0`), whose layout holds the four
faults. Its base is run R47E (R46's flow with a buf_8 in every spare cluster, its
routed database taken through the timing ECO with loads split off long nets), with
the whole `signoff run --record` on R47E's final database and the project's checks on
it (runs/closure.rst, section R47 and R47E). Its respin column gives a whole `signoff
run` on each variant built on R47E with the scripts of 0af6cbd: variant one
(round-half-even, run V1f), variant two (the overload flag, run V2p) and variant
both, the revision that ships (run VB2, runs/respin.rst). `make signoff` from an empty
build folder rebuilt that base and its three variants twice, in runs M47 and M48,
with every GDS layer equal and the same verdicts and figures (runs/closure.rst, M47
and M48).

| target (specification) | limit | mended RTL, run R48 (not closed) | release 1.0 base, run R47E | release 1.0 respin on R47E |
|---|---|---|---|---|
| core clock at ss, setup | 75 MHz, WNS >= 0 | +0.019 ns on the routed database before the ECO (flow's extraction); not signed off (estimate: typical-only SRAM views) | **met**, +0.300 ns (runs/worst_paths_r47e.txt) (estimate: typical-only SRAM views) | met: one +0.300 ns (the base's path), two +0.219 ns, both +0.221 ns (`m_res_tready` to the trailer bit); the overload flag's set path +6.628 ns (-5.631 ns on R46) (estimate: typical-only SRAM views) |
| hold, ss, tt and ff | 0 at sign-off | +0.122 ns (ss), +0.001 ns (ff) before the ECO; not signed off (estimate: typical-only SRAM views) | **met** in both modes, worst +0.050 ns (ff) (estimate: typical-only SRAM views) | met: one +0.050 ns, two and both +0.050 ns (ff) (estimate: typical-only SRAM views) |
| port-register skew (sign-off) | 0.5 ns | not measured | met, 0.191 ns at ss | met, 0.191 ns on each variant |
| clock-pin slew at tt (sign-off) | 150 ps | not measured | met, 107 ps | met, 107 ps on each variant |
| slew, capacitance (sign-off) | Liberty's and the SDC's | **59 slew pins and 1 capacitance pin over at ss** before the ECO | met at ss, tt and ff | met on each variant |
| insertion delay, skew at ss | 3.5 ns, 0.7 ns | clk_core 3.95 to 4.60 ns, skew 0.65 ns at the tree stage (R47: 3.86 to 4.46, 0.60); not measured routed | **clk_core 4.79 ns, skew 0.94 ns** on the routed tree (R46: 4.62, 0.74); clk_demod 2.28 ns, 0.27 ns | the base's tree |
| cycles per symbol | at most 12,000 | 10,673 (bench on 7d05fda) | 10,673 | not measured |
| datapath width | 14 to 16 | 14 | 14, the width nearest 38,000 cells | 14 (same RTL with two patches) |
| size | about 38,000 cells | 46,058 standard cells at synthesis at 14 bits | 45,805 standard cells at synthesis at 14 bits; 606,643 um2 of cells in the final database | the base's cells |
| measurement floor (plan) | at least 50 dB | base 61.5 dB, 54.3 dB at subcarrier 0; respin 61.4 dB, 61.4 dB at subcarrier 0 (model, tb/README.rst) | 61.5 dB at 14 bits; 44.3 dB at subcarrier 0 (model with the truncating reduction) | 47.6 dB at subcarrier 0 (model with the truncating reduction) |
| die area (goal) | at most 3,410,000 um2 (the core at 46%) | **3,940,775 um2**, the same outline | **3,940,775 um2**, the core at 30%; three attempts at 46% ran out of routing tracks | same die |
| aspect ratio | at most 1.4 | 1.28, the same outline | 1.28 (core 2,199 x 1,716 um, die 2,239 x 1,760 um) | same die |
| signal layers | met1 to met4 | met1 to met4 (flow setting) | met1 to met4 (sign-off `routing`) | met1 to met4 on each variant |
| routing | no overflow, no DRC | global routing 0 overflow (37.46%), detailed routing 0 violations; **the timing ECO fails with 232 routing violations** | global routing 0 overflow (36.79%), detailed routing 0 violations; sign-off DRC, LVS, antennas pass | each variant: 0 routing violations, 0 antenna nets, sign-off DRC, LVS and antennas pass |
| region density (plan) | at most 51% | not measured | met, 47.2% at most (`make density`) | not measured |
| static IR drop | 2% per rail | not measured | 0.81% (estimate: typical-only SRAM views, 4 mW per SRAM) | 0.81% on each variant |
| idle standard-cell power | at most 15% of full load | not measured | 6.2% with sign-off's slow extraction | not measured |
| flops behind clock gates | at least 90% | not measured | 99.9% of 7,261 flops | not measured |
| spares | 3% of cell area, every type per 150 um square | not measured | 4.39%; 128 of 128 squares have every type | not measured |
| scan chains | nine, each shifting | not measured | all nine shift in simulation of the final netlist | not measured |
| no unknown control output after reset | none | not run | 0 X samples, RTL and synthesized netlist | not run |
| bench, coverage, mutants | sign-off bars | bench 16 of 16 items (base and each respin variant), coverage passes, **mutants 25 of 30** (CI on a0f81f3) | lines 99.5%, branches 98.7%, **mutants 83%** (25 of 30, bar 85%) | each variant: bench and gate-level simulation pass, coverage passes, **mutants 25 of 30** |
| layers below mcon unchanged (respin) | identical | no respin built on R48 | | each variant: every layer below mcon identical, mcon differs by 2.295, 3.109 and 5.404 um2 (runs/layer_compare.rst) |

## Status

**Nothing on main is signed off, and the layout of the mended RTL is not closed.**

The RTL and constraints of 7d05fda mend four faults of release 1.0:

- A twiddle table that holds -1.0 (-32768, legal in Q1.15 at k = 128) made every
  inverse FFT wrong, since the conjugate negated w_im in 16 bits. The inverse pass now
  flips the signs of w_im's Booth digits.
- `rst_demod_n` removed packets that waited in the FIFO without counting them. The
  FIFO's read side now counts the tlast flags of the words it holds, and the clear
  counts one dropped packet for each (doc/interface.rst, Resets).
- The input reduction truncated, which at 14 bits put a floor under subcarrier 0's
  MER (44.3 dB in the base and 47.6 dB in the respin, by the model). It now rounds
  half to even.
- The write pointer's crossing bound, 13.333 ns with the clock latencies ignored,
  was looser than the 7.1 ns that the reset argument leaves (doc/plan.rst, Clocks and
  resets). It is now 7.0 ns with the latencies counted.

Each of the first three has a test in the bench that fails on the release RTL and
passes on 7d05fda, in the base and in each respin variant (tb/README.rst), and the
model and every vector folder round the input. The respin's patches are rebased on
7d05fda and pass their bench. CI passed 6 of 6 steps on a0f81f3 and on 25f2ad7.

Run R48 lays out 7d05fda with `make gds` from an empty build folder. It reached a
routed database with no overflow and no routing violation, at setup +0.019 ns (ss)
and hold +0.001 ns (ff) on the flow's extraction, with 59 slew pins and one
capacitance pin over at ss. The timing ECO's first round then fails its check: the
detailed router leaves 232 violations between the nets that the repair changed and
base nets that it does not move, in every iteration. Taking those nets up again,
from their old guides or with a new global route, brings back the same 232, and with
the tree's root nets off their double-spacing rule the round stops at 219. Given
R48's routed database and no repair, the ECO session's router already counts 17
violations (runs/closure.rst, R48). So the mended RTL has no GDS yet, no sign-off run, no
project checks on a final database and no respin variant built on it. This is the
next work. None of the changes to the ECO script tried on R48 helped, so none is
kept.

Release 1.0 (tag `v1.0`) stays the last closed layout, of the RTL with the four
faults. Neither of its revisions is signed off. The base ends `SIGNOFF OPEN` with 27
checks passed, open on the mutants and the die-area goal, and the respin's three
variants end `SIGNOFF OPEN` with 27 passed, open on the same two and on the `tool:`
row of `frozen` li1. Both revisions meet every timing, electrical and layout target of
sign-off there. Of the project's checks on its base seven of eight pass (the clock
tree's insertion delay and skew fail), and the final floorplan check, both hand-off
checks (21 of 21 each) and the layer comparison of each variant pass (runs/closure.rst,
M47 and M48).

Open (each stands in `signoff/pending` with its figure, from release 1.0's layout):

- Insertion delay and skew: 4.79 ns and 0.94 ns at ss against 3.5 and 0.7 ns (R46:
  4.62 and 0.74 ns). Three kinds of tree change missed 3.5 ns (spare flops on local
  leaves, longer trunk hops, far regions split into trunks of their own), since a far
  region needs a root gate, three trunk buffers over about 2,400 um from the clock pin
  on the west edge and one or two tree levels (runs/closure.rst, Insertion delay). Root
  gates at the die's centre were weighed and not run: with the clock pin on the west
  edge they would move a trunk hop ahead of the gates. On R47E the region that holds
  the latest sink was padded by 0.75 ns at the tree stage, but a probe with the pad
  taken out gains only 0.1 ns, since its sinks spread over more than 1 ns inside its
  two-level tree (runs/closure.rst, M47). R48's tree stage gives 3.95 to 4.60 ns and
  0.65 ns.
- The mutant check: 25 of 30 against 26, on the base and on each variant, and the same
  on 7d05fda. No specified behaviour, test mode included, tells the five survivors
  from the design (tb/README.rst).
- The die-area goal: 3,940,775 against 3,410,000 um2, after three attempts at the 46%
  outline.
- `frozen` li1 on the respin: a fault of the check for a metal-only change, with the
  layer comparison standing in for it.

The RTL was frozen at 7d4c4aa and changed once since, at 7d05fda, for the four faults
above (doc/plan.rst, section RTL freeze). Later RTL changes need a reason from a
report, a review finding or a failing test.

## Hand-off views

`make handoff` writes the netlist, SPEF and Liberty per corner, SDC per mode, LEF and
GDS of each revision's final database, the base's into `build/handoff/base` and the
respin's into `build/handoff/respin`, and `make handoff-check` checks each folder's
views against each other and the revision's RTL (doc/handoff.rst). Each corner's
Liberty and SPEF are written in a session of their own. On release 1.0's views (R47E
and variant both on it) `make handoff-check-base` and `make handoff-check-respin` pass
21 of 21 checks each. R48 has no final database, so the mended RTL has no views yet.
The views come from databases that are not signed off, and the SRAMs have a typical
view only.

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
repeaters planned from the drivers' Liberty limits and the antenna rule, strong
buffers first (doc/respin.rst). The patches are rebased on 7d05fda, and variant both's
bench passes on it, but no variant is built on R48 yet. On R47E, release 1.0's base:

- Every variant passes its ECO check: no routing violation, no net over the antenna
  ratio, no cell added, moved, resized or removed. Variant two routed in four
  sessions and variant both, change one's script on variant two's database, in two.
- Variant one (round-half-even, V1f): `SIGNOFF OPEN`, 27 passed, open on the
  mutants, the die-area goal and `frozen` li1 (23 new li1-to-met1 vias).
- Variant two (the overload flag, V2p): `SIGNOFF OPEN`, 27 passed. overload_3 reaches
  the flag beside the trailer through nine spare buf_8 in 4.1 ns, with 6.63 ns of
  slack at ss. `frozen` li1 counts 34 vias.
- Variant both, the revision that ships (VB2): `SIGNOFF OPEN`, 26 passed, with
  `--record`, which renewed the respin's rows of `runs/signoff.csv`. `frozen` li1
  counts 57 vias. Stage 7 keeps 3.954 ns of setup slack at ss against 3.982 ns in the
  base (the plan reserves 1.5 ns), and its hand-off views pass their check.
- The `frozen` li1 count is a fault of the check for a metal-only change, listed with
  a `tool:` reason; the layer comparison stands in for it. On each pair every layer
  below mcon is identical (runs/layer_compare.rst).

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
| `scripts/` | the project's own checks (floorplan, density, scan shift, four-state start, clock gating, clock tree, idle power, spares, hand-off views, layers of the two revisions), a setup path report between two pins (`path_timing.tcl`), make include `checks.mk` |
| `signoff/` | sign-off configurations of the base and the respin, the locked limits and the list of open items |
| `designs/` | the respin's design file for sign-off |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review, hand-off views, respin |
| `runs/` | table of layout runs, a record of each run that decided something, pictures, `signoff.csv` |

## Tools

The project needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, OpenROAD,
Verilator, Icarus Verilog, KLayout, ImageMagick (`convert`, for the layout picture only),
Python 3 with numpy and pytest, the sky130A PDK
with the sky130 SRAM macros (`$PDK_ROOT`), and the machine's `signoff` command, which
is the project's sign-off: only its `SIGNOFF PASS` counts as signed off. One of its
items cannot serve the respin: `frozen` counts every new li1-to-met1 via as a li1
change, though such a via is an mcon with its pads and the specification lets mcon
change. That item stands in `signoff/pending` with a `tool:` reason, and the
project's layer comparison (`make layer-compare`) stands in for it. It was tried again
with signoff 1.6d, last on the three variants of run M47, and counts the same.

## Test

CI runs `bash .ci/run`, which installs the Python packages and runs

    make ci

That is the model's tests, a check that the committed test vectors equal the
generator's output, `signoff run signoff/ouray_mer.toml --only
lock,design,bench,coverage,mutants`, the respin's bench on the patched copy, the flow
through global placement with its constraint checks and `scripts/check_floorplan.tcl`,
and `signoff run --early` on the placed database. It passed 6 of 6 steps on
a0f81f3 (18 minutes, beside a layout run) and on 25f2ad7 (12 minutes).

`make signoff` rebuilds the layout to GDS from a clean checkout (the timing ECO
included), runs `signoff run signoff/ouray_mer.toml` whole, then the project's own
checks on the final database with sign-off's slow extraction (`make own-checks`:
`x-reset`, `x-reset-netlist`, `gated-flops`, `density`, `scan-shift`, `idle-power`,
`clock-tree`, `spares`), `check-floorplan-final` and `handoff-check` of both
revisions, then signs off the respin's variants (`respin-signoff`) and compares each
variant's GDS with the base's (`layer-compare-variants`), and prints each verdict.
The variants are built while the base's sign-off runs, and their three sign-off runs
go side by side (since a0f81f3; that form has not yet run whole). It ends with a
non-zero status unless every verdict is a pass. It runs outside CI. Run M48 with
`NUM_CORES=7` (the flow at 8 threads) took 4 hours 31 minutes on release 1.0's RTL,
1 hour 59 minutes of it to the base's GDS (runs/closure.rst, M48). On 7d05fda the
flow stops in the timing ECO (run R48).
