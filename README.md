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

![Run R42 routed: nine SRAMs in three columns, logic and wiring in the channels](runs/routed_r42.png)

The picture is run R42 after detailed routing (runs/closure.rst).

## Targets and results

Figures come from the runs and commits named; runs are described in `runs/`. Run
R42E (commit cfadc80: the frozen RTL 7d4c4aa, R41's placement, the reworked clock
tree, routing and the timing ECO) is the latest layout with a whole `signoff run`.
Run R44 rebuilds the layout from an empty folder with the closure fixes of this page's
commit; it had reached detailed routing when this page was written, and its figures
are those of the stages it has finished.

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock at ss, setup | 75 MHz, WNS >= 0 | **-0.055 ns**, 4 endpoints, TNS -0.101 ns (u_eq_slicer/im_im_high[0] to grid_re[8]) on sign-off's extracted parasitics; R44 after repair at global routing -0.240 ns on estimates with a 0.1 ns margin | run R42E, whole `signoff run`; run R44 |
| hold, ss and ff | 50 ps margin in the flow, 0 at sign-off | met in both modes at ss, tt and ff on R42E's database with the present constraints (shift mode holds both resets high) | R42E, `signoff run --only timing` at 8610c47 |
| cycles per symbol | at most 12,000 | 10,673 | bench run `workload` |
| datapath width | 14 to 16 | 14, the width nearest 38,000 cells | runs/width.rst |
| size | about 38,000 cells | 45,805 standard cells at synthesis at 14 bits (the width table's 45,261 is the RTL of 76bc71c) | run R41 |
| measurement floor (plan) | at least 50 dB | 61.5 dB at 14 bits | `model/gen_cases.py --floor` |
| die area (goal) | at most 3,410,000 um2 (the core at 46%) | **3,940,800 um2**, the core at 30%; three attempts at 46% ran out of routing tracks | runs R42E and R44, runs/congestion.rst, runs/outline46.rst |
| aspect ratio | at most 1.4 | 1.28 (core 2,199 x 1,716 um, die 2,239 x 1,760 um) | run R44 |
| signal layers | met1 to met4 | met1 to met4 (sign-off `routing`) | run R42E |
| routing | no overflow, no DRC | global routing 0 overflow (R44, 37.60%); detailed routing 0 violations, sign-off DRC, LVS and antennas pass (R42E) | runs R42E and R44 |
| insertion delay, skew at ss | 3.5 ns, 0.7 ns | **clk_core 4.908 ns, skew 0.900 ns** on R42E's routed and extracted tree (4.53 and 0.65 ns on placement estimates); R44's tree 4.18 to 4.75 ns on placement estimates; clk_demod 2.249 ns, 0.231 ns | `make clock-tree` on R42E's final database; run R44 |
| clock-pin slew at tt (sign-off) | 150 ps | **372 ps** at six reset synchronizer flops in R42E; 111 ps on the tree of CT4, which R44 uses, on placement estimates | run R42E, probe CT4 |
| port-register skew (sign-off) | 0.5 ns | met | run R42E |
| region density (plan) | at most 51% | met in R42E's final database (`make density`) | run R42E |
| static IR drop | 2% per rail | 0.85% (VPWR), 0.84% (VGND), at twiddle (estimate: typical-only SRAM views, 4 mW per SRAM) | run R42E |
| idle standard-cell power | at most 15% of full load | 5.0% on R42E's final database with sign-off's slow extraction | `make idle-power` |
| flops behind clock gates | at least 90% | 99.9% of 7,212 flops | run R42, `make gated-flops` |
| spares | 3% of cell area, every type per 150 um square | 4.55% at placement; **120 of 121 squares** have every type (square 7,10 has no room for a scan flop) | run R44, `make spares` |
| scan chains | nine, each shifting | all nine shift in simulation on R42E's final database | `make scan-shift` |
| no unknown control output after reset | none | 0 X samples in 544, RTL and netlist | `make x-reset x-reset-netlist` |
| bench, coverage, mutants | sign-off bars | lines 99.5%, branches 98.7%, **mutants 83%** (25 of 30, bar 85%) | run R42E |

The project's own checks on R42E's final database with sign-off's slow extraction
(`make own-checks` with the final database, as `make signoff` now runs them) pass six
of eight; the clock tree and the spares fail.

## Status

The block is **not signed off**. R42E remains the best database with a whole sign-off
run (SIGNOFF OPEN with `--record`, 23 checks passed; runs/closure.rst). Since then:

- The limits were copied again. The scan ports now have a functional budget, which
  the functional SDC derives from the chain clock's period, and the outline is the
  goal `die_area_um2`.
- Shift mode holds both resets high, as the tester does and the scan shift testbench
  drives them (constraints/shift.sdc, doc/interface.rst, Test mode). On R42E's
  database this clears the shift-mode hold and removal misses, and `sdc` passes.
- The flow's wire estimates follow sign-off's extraction (`flow/scripts/set_rc.tcl`):
  with the platform's figures repair saw about a third of the RC of a long met1 or
  met2 net, which is why R42 reached sign-off with 2,346 slew violations. Repair keeps
  0.1 ns of setup and a fifth of the slew and capacitance limits in hand, and repair at
  global routing runs in the project's hook, whose incremental routes must end with no
  overflow.
- The ECO runs two rounds, the second on the first's extraction, so what its antenna
  rounds add is repaired. A second round on R42E's ECO database took setup from
  -0.052 to -0.036 ns and the slew pins from 51 to 25 on its own extraction.
- The ungated registers are split into local groups (probe CT4), which takes the
  reset synchronizers' clock-pin slew from 372 to 111 ps on placement estimates.
- A third attempt at the 46% outline (run O46, the macros arranged by the faces each
  unit uses, `make OUTLINE=46`) did not converge in global routing, so the base stays
  at 30% and the goal is listed with the three attempts.

Open (each stands in `signoff/pending` with its figure):

- R44 is not finished, so the slack, clocks and electrical rows still carry R42E's
  figures, and the fixes above are not yet measured by a whole sign-off run.
- Insertion delay is over 3.5 ns on clk_core, and on R42E's routed tree the skew is
  0.90 ns. Probes CT5 to CT13 (commit c8bb60a, not in R44) moved the spare flops to
  local leaves and reached 4.54 ns and 0.55 ns on R43's placement; the far regions
  need about two fewer buffer stages, which means root gates nearer the die's centre.
- Square 7,10 has no spare scan flop: it is a sliver of rows beside bank0 whose free
  row is in pieces shorter than the flop. A free site must be made there before
  legalization, which needs a new placement.
- The mutant check: 25 of 30 against 26. No specified behaviour, test mode included,
  tells the five survivors from the design (tb/README.rst).
- The die-area goal: 3,940,800 against 3,410,000 um2.
- The respin is not signed off (see Respin below).

The RTL is frozen at 7d4c4aa (doc/plan.rst, section RTL freeze). Later RTL changes
need a reason from a report, a review finding or a failing test.

## Hand-off views

`make handoff` writes the netlist, SPEF and Liberty per corner, SDC per mode, LEF and
GDS of each revision's final database, the base's into `build/handoff/base` and the
respin's into `build/handoff/respin`, and `make handoff-check` checks each folder's
views against each other and the revision's RTL (doc/handoff.rst). On the base views
of R42E `make handoff-check` passes 21 of 21 checks. The views come from a database
that is not signed off, and the SRAMs have a typical view only. The respin's views
have not been written, since its database does not exist yet, so `make handoff` and
`make handoff-check` fail on the respin for now.

## Respin

The respin's two changes (round-half-even in the butterfly, the sticky slicer overload
flag) are patches in `eco/`, applied by `make eco-rtl` to a copy of the RTL, with
their own vectors, bench runs (`make respin-bench`, 16 runs, all passing) and sign-off
configuration (`signoff/ouray_mer_respin.toml`); see doc/respin.rst. In the layout
each change is an OpenROAD script on the base's routed database
(`eco/round_half_even.tcl`, `eco/overload_flag.tcl`) that rewires spare cells found by
query and routes the changed nets with metal alone. `make respin RESPIN=one|two|both`
builds a variant from the base's `6_final.odb`, with the netlist synthesized from its
patched RTL, and `make respin-signoff` runs sign-off on each variant (`-D variant=...`).
On R42E's database the edits of both changes are proved equivalent to the patched RTL,
and a first build of variant one routed clean with no cell added, moved, resized or
removed and used 36 ps of stage 7's 1.5 ns reserve (doc/respin.rst). No variant is
signed off. Rebuilt with the present scripts on R42E, variant one routed with no
routing violation but left three nets over the antenna ratio after three rounds of
jumpers (respin_guard_1, respin_lowest_3 and the untouched u_spec_lo/net8883), which
the ECO check refuses; variant two stopped in its detailed route with a net left open
(DRT-0206 on u_res_out/net9756); variant both depends on it; and no whole
`signoff run` has been made on a variant. The respin has
not yet been built on R44.

`make layer-compare` compares the respin's GDS with the base's layer by layer and
fails unless every layer below mcon is the same and every difference lies on mcon,
met1 to met5 or their vias (`build/respin/layer_compare.txt`). It fails as it should
on a moved cell, a missing and an unnamed layer, and passes added met2 and via2
shapes (`make layer-compare-cases`, runs/layer_compare.rst). It has not been run on
the real pair.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog, one module per file; `ouray_mer.v` is the top |
| `tb/` | self-checking testbench `ouray_mer_tb.sv` and quiet models of the two SRAM macros |
| `model/` | bit-accurate reference model, test-case generator and the model's own tests |
| `tests/cases/` | test vectors written by `model/gen_cases.py` (generated, do not edit), the respin's in `respin/` |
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
is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

## Test

CI runs `bash .ci/run`, which installs the Python packages and runs

    make ci

That is the model's tests, a check that the committed test vectors equal the
generator's output, `signoff run signoff/ouray_mer.toml --only
lock,design,bench,coverage,mutants`, the respin's bench on the patched copy, the flow
through global placement with its constraint checks and `scripts/check_floorplan.tcl`,
and `signoff run --early` on the placed database. It takes about 13 minutes on 8
cores.

`make signoff` rebuilds the layout to GDS from a clean checkout (the timing ECO
included), runs `signoff run signoff/ouray_mer.toml` whole and then the project's own
checks (`make own-checks`: `x-reset`, `x-reset-netlist`, `gated-flops`, `density`,
`scan-shift`, `idle-power`, `clock-tree`, `spares`), `check-floorplan-final` and `handoff-check-base`, and prints each
verdict (R42E's `handoff-check` was run by hand after its `make signoff`). It runs outside CI. On this machine with 8 threads the flow takes
about 15 minutes to the tree, 20 in global routing, 60 to 80 in detailed routing and
about 35 minutes in the ECO; the sign-off run takes about 25 minutes.
