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

![Run R48C: nine SRAMs in three columns, logic and wiring in the channels](runs/routed_r48c.png)

The picture is run R48C's final database (runs/closure.rst, section R48).

## Targets and results

Both revisions ship: the base, and the respin with round-half-even rounding and the
slicer-overload flag (doc/respin.rst). The RTL and constraints of 7d05fda mend four
faults of release 1.0 (section Status). Run R48 laid them out with `make gds` from an
empty build folder to a routed database, and run R48C took that database through the
timing ECO of 89da833 to GDS (runs/closure.rst, section R48). The base's column is the
whole `signoff run --record` on R48C's final database and the project's checks on it,
all at 89da833. The respin's column is the whole sign-off runs of the three variants
built on R48C with the scripts of 30e1464 (runs V1h, V2r and VB4, runs/respin.rst). Release 1.0's figures (run R47E
and its variants) are in runs/README.rst and runs/closure.rst.

| target (specification) | limit | base, run R48C | respin, variants on R48C |
|---|---|---|---|
| core clock at ss, setup | 75 MHz, WNS >= 0 | **met**, +0.016 ns (`eqs_y_word[7]` to `u_eq_slicer/re_re_high[20]`) (estimate: typical-only SRAM views) | met on each variant, +0.016 ns (the base's path); the trailer bit +0.154 ns on two, change one's carry-in +1.898 ns at worst on one (estimate: typical-only SRAM views) |
| hold, ss, tt and ff | 0 at sign-off | **met** in both modes, worst +0.052 ns (ff) (estimate: typical-only SRAM views) | met on each variant, worst +0.052 ns (ff) |
| port-register skew (sign-off) | 0.5 ns | met, 0.272 ns at ss | met, 0.277 ns at ss on both |
| clock-pin slew at tt (sign-off) | 150 ps | met, 112 ps | met, 112 ps on both |
| slew, capacitance (sign-off) | Liberty's and the SDC's | met at ss, tt and ff | met at ss, tt and ff on each variant |
| insertion delay, skew at ss | 3.5 ns, 0.7 ns | **clk_core 4.77 ns, skew 0.90 ns** on the routed tree (release 1.0: 4.79, 0.94); clk_demod 2.22 ns, 0.19 ns | the base's tree |
| cycles per symbol | at most 12,000 | 10,673 | not measured |
| datapath width | 14 to 16 | 14, the width nearest 38,000 cells | 14 (same RTL with two patches) |
| size | about 38,000 cells | 46,058 standard cells at synthesis at 14 bits; 607,100 um2 of cells in the final database | the base's cells |
| measurement floor (plan) | at least 50 dB | 61.5 dB, 54.3 dB at subcarrier 0 (model, tb/README.rst) | 61.4 dB, 61.4 dB at subcarrier 0 (model) |
| die area (goal) | at most 3,410,000 um2 (the core at 46%) | **3,943,200 um2**, the core at 30%; three attempts at 46% ran out of routing tracks | same die |
| aspect ratio | at most 1.4 | 1.27 (die 2,240.66 x 1,759.84 um) | same die |
| signal layers | met1 to met4 | met1 to met4 (sign-off `routing`) | met1 to met4 on both |
| routing | no overflow, no DRC | global routing 0 overflow (37.46%), detailed routing and the timing ECO 0 violations; sign-off DRC, LVS, antennas pass | each variant: ECO check 0 routing violations, 0 antenna nets; sign-off DRC, LVS and antennas pass |
| region density (plan) | at most 51% | met, 47.2% at most (`make density`) | not measured |
| static IR drop | 2% per rail | 0.81% (estimate: typical-only SRAM views, 4 mW per SRAM) | 0.81% on both |
| idle standard-cell power | at most 15% of full load | 6.5% with sign-off's slow extraction | not measured |
| flops behind clock gates | at least 90% | 99.9% of 7,276 flops | not measured |
| spares | 3% of cell area, every type per 150 um square | 4.39%; 128 of 128 squares have every type | not measured |
| scan chains | nine, each shifting | all nine shift in simulation of the final netlist | not measured |
| no unknown control output after reset | none | 0 X samples, RTL and synthesized netlist | not run |
| bench, coverage, mutants | sign-off bars | bench 16 of 16, coverage passes, **mutants 25 of 30** (83%, bar 85%; control 18 of 20) | each variant: bench 16 of 16 items, coverage passes, **mutants 25 of 30** (control 17 of 20) |
| layers below mcon unchanged (respin) | identical | | each variant: every layer below mcon identical, mcon differs by 4.714, 6.326 and 11.199 um2 (`make layer-compare-variants`) |

## Status

**Neither revision is signed off.** The base, run R48C, and each of the respin's three
variants on it meet every timing, electrical and layout target of sign-off and stay
open on the items listed below (`SIGNOFF OPEN`).

The RTL and constraints of 7d05fda mend four faults of release 1.0 (811c2b0):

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
  resets). It is now 7.0 ns with the latencies counted, and sign-off's `constrained`,
  `exceptions` and `crossings` checks pass with it.

Each of the first three has a test in the bench that fails on the release RTL and
passes on 7d05fda, in the base and in each respin variant (tb/README.rst), and the
model and every vector folder round the input. CI passed 6 of 6 steps on df3b0f6.

The layout (runs/closure.rst, section R48): run R48 is `make gds` from an empty build
folder on 7d05fda, which routed clean (setup +0.019 ns at ss and hold +0.001 ns at ff
on the flow's extraction, 59 slew pins and one capacitance pin over) and then stopped
in the timing ECO. Its detailed route had stopped at a pin without an access point
(DRT-1231) and was started again in the same session, where the router kept 232
violations in every iteration. Since 78cbd7d the ECO routes in sessions of its own,
each try from the repaired database. Its first round then routed clean but sized up
a buffer for an endpoint that already passed, which its extraction then failed by
0.018 ns (run R48B); since 89da833 the setup repair takes only endpoints that fail on
the extraction, and a second round runs only when the first leaves something to
repair. Run R48C is `make gds` on 89da833 from R48's routed database: one ECO round,
0 routing violations, setup +0.019 ns, hold +0.052 ns at ff, no pin over a limit,
then GDS.

The base on R48C: the whole `signoff run --record` ends `SIGNOFF OPEN` with 26 checks
passed, open on the mutants and the die-area goal. It ran in a worktree beside the
checkout, where `lock` has nothing to compare (not applicable); `signoff run --only
lock` in the checkout passes. The `make signoff` run before it failed only `record`,
since `runs/signoff.csv` still held R47E's figures (setup +0.300 ns, 12 exceptions);
the `--record` run renewed the file. Of the project's checks seven of eight pass: the
clock tree's insertion delay and skew fail, as in release 1.0. The final floorplan
check passes. The hand-off views of the base and of variant both on R48C pass their
checks, 21 of 21 each. The respin's variants on R48C, built with the scripts of
30e1464, end `SIGNOFF OPEN` with 27, 28 and 27 checks passed (section Respin).

Open (each stands in `signoff/pending` with its figure):

- Insertion delay and skew: 4.77 ns and 0.90 ns at ss on R48C's routed tree against
  3.5 and 0.7 ns (release 1.0: 4.79 and 0.94 ns). Three kinds of tree change missed
  3.5 ns (spare flops on local leaves, longer trunk hops, far regions split into
  trunks of their own), since a far region needs a root gate, three trunk buffers over
  about 2,400 um from the clock pin on the west edge and one or two tree levels
  (runs/closure.rst, Insertion delay). Root gates at the die's centre were weighed and
  not run: with the clock pin on the west edge they would move a trunk hop ahead of the
  gates.
- The mutant check: 25 of 30 against 26, on the base and on each variant. No specified
  behaviour, test mode included, tells the five survivors from the design
  (tb/README.rst).
- The die-area goal: 3,943,200 against 3,410,000 um2, after three attempts at the 46%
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
Liberty and SPEF are written in a session of their own. `make handoff-check-base`
passes 21 of 21 checks on R48C's views (the `make signoff` run at 89da833), and `make
handoff-check-respin` 21 of 21 on those of variant both on R48C (run VB4, 30e1464). The views come from
databases that are not signed off, and the SRAMs have a typical view only.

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
then checked and repaired with every net in place, and long nets go through the
quickest chain of spare repeaters that keeps every segment within its driver's Liberty
limit and the antenna rule (doc/respin.rst, Repeaters). The patches are rebased on 7d05fda.

On R48C, with the scripts of 30e1464, each variant builds and passes its ECO check (no
routing violation, no net over the antenna ratio, no cell added, moved, resized or
removed), and its whole sign-off run ends `SIGNOFF OPEN` (runs V1h, V2r and VB4,
runs/respin.rst):

- Variant one (round-half-even) passes 27 checks, variant two (the overload flag) 28
  and variant both, the revision that ships, 27. Each is open on the mutants (25 of
  30, the base's five survivors), `frozen` li1 (54, 46 and 101 new li1-to-met1 vias,
  the `tool:` row) and the die-area goal. The `--record` runs of one and both have no
  `record` check to pass.
- Setup is +0.016 ns at ss on each, the base's worst path, and hold +0.052 ns at ff.
  No pin is over its slew or capacitance limit.
- Stage 7 keeps 1.898 ns of setup slack at worst on change one's carry-in (against
  the 1.5 ns that the plan reserves), the trailer bit +0.154 ns and the flag's set
  path +2.553 ns (OpenSTA on each run's database and slow SPEF).

The variants built with the scripts of 89da833 on the same base (V1g, V2q and VB3)
failed `electrical` and, on two and both, `slack`: an XOR2_1 repeater drove 48.45 fF
against 45.79 fF, and the trailer bit's MUX2_1 missed setup by 0.26 ns. Since
30e1464 the repeater chains are planned whole (Dijkstra, 0.30 fF/um of wire) and the
trailer bit's OR is a NOR2 and an inverter on the way to its register (doc/respin.rst,
Layout ECO).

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
with signoff 1.6d, last on the three variants on R48C built at 30e1464, where it counts
54, 46 and 101 such vias.

## Test

CI runs `bash .ci/run`, which installs the Python packages and runs

    make ci

That is the model's tests, a check that the committed test vectors equal the
generator's output, `signoff run signoff/ouray_mer.toml --only
lock,design,bench,coverage,mutants`, the respin's bench on the patched copy, the flow
through global placement with its constraint checks and `scripts/check_floorplan.tcl`,
and `signoff run --early` on the placed database. It passed 6 of 6 steps on
df3b0f6 (17 minutes, at low priority beside sign-off runs).

`make signoff` rebuilds the layout to GDS from a clean checkout (the timing ECO
included), runs `signoff run signoff/ouray_mer.toml` whole, then the project's own
checks on the final database with sign-off's slow extraction (`make own-checks`:
`x-reset`, `x-reset-netlist`, `gated-flops`, `density`, `scan-shift`, `idle-power`,
`clock-tree`, `spares`), `check-floorplan-final` and `handoff-check` of both
revisions, then signs off the respin's variants (`respin-signoff`) and compares each
variant's GDS with the base's (`layer-compare-variants`), and prints each verdict.
The variants are built while the base's sign-off runs, and their three sign-off runs
go side by side. It ends with a non-zero status unless every verdict is a pass. It
runs outside CI. Run M48 with `NUM_CORES=7` (the flow at 8 threads) took 4 hours 31
minutes on release 1.0's RTL, 1 hour 59 minutes of it to the base's GDS
(runs/closure.rst, M48). On the mended RTL, run M49 started from an empty build
folder at de3cbb6 and reproduced R48C exactly: the same logs through the timing ECO
and a GDS equal to R48C's on all 53 layers, in 4 hours 3 minutes to GDS beside other
runs. It then went on at 0166627 in the same folder (the base's inputs unchanged),
where the base's sign-off ended `SIGNOFF OPEN` with 27 passed, and its three variants
equal V1h's, V2r's and VB4's GDS on all 53 layers. Its project checks, hand-off checks
and respin sign-off runs did not finish (runs/closure.rst, M49).
