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

![Run R44 routed: nine SRAMs in three columns, logic and wiring in the channels](runs/routed_r44.png)

The picture is run R44's final database (runs/closure.rst).

## Targets and results

Figures come from the runs and commits named; runs are described in `runs/`. Run
R44 is the layout of commit 1936ae8, built with `make signoff` from an empty build
folder at 8 threads (its stages from global routing on were run again as the commits
named in runs/closure.rst fixed them), with the whole `signoff run` on it and the
project's checks on its final database.

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock at ss, setup | 75 MHz, WNS >= 0 | **met**, +0.047 ns (s_chn_tvalid to a clock gate of u_chn_ingest, runs/worst_paths_r44.txt); shift mode +4.71 ns | run R44, whole `signoff run` |
| hold, ss, tt and ff | 0 at sign-off | **met** in both modes, worst +0.013 ns (tt) | run R44 |
| cycles per symbol | at most 12,000 | 10,673 | bench run `workload` |
| datapath width | 14 to 16 | 14, the width nearest 38,000 cells | runs/width.rst |
| size | about 38,000 cells | 45,805 standard cells at synthesis at 14 bits; 605,667 um2 of cells in the final database | run R44 |
| measurement floor (plan) | at least 50 dB | 61.5 dB at 14 bits | `model/gen_cases.py --floor` |
| die area (goal) | at most 3,410,000 um2 (the core at 46%) | **3,940,775 um2**, the core at 30%; three attempts at 46% ran out of routing tracks | run R44, runs/congestion.rst, runs/outline46.rst |
| aspect ratio | at most 1.4 | 1.28 (core 2,199 x 1,716 um, die 2,239 x 1,760 um) | run R44 |
| signal layers | met1 to met4 | met1 to met4 (sign-off `routing`) | run R44 |
| routing | no overflow, no DRC | global routing 0 overflow (37.60%), detailed routing 0 violations; sign-off DRC, LVS, antennas pass | run R44 |
| insertion delay, skew at ss | 3.5 ns, 0.7 ns | **clk_core 7.49 ns, skew 3.23 ns** on the routed tree (one trunk on met1, see Status); 4.18 to 4.75 ns on placement estimates; clk_demod 2.34 ns, 0.33 ns | `make clock-tree` on R44's final database with sign-off's SPEF |
| clock-pin slew at tt (sign-off) | 150 ps | met, 105.6 ps | run R44 |
| port-register skew (sign-off) | 0.5 ns | **2.48 ns** at ss (the same trunk) | run R44 |
| slew, capacitance (sign-off) | Liberty's and the SDC's | **69 slew pins** at ss, worst 4.31 ns on the same trunk; capacitance met | run R44 |
| region density (plan) | at most 51% | met (`make density`) | run R44 |
| static IR drop | 2% per rail | 0.86% (estimate: typical-only SRAM views, 4 mW per SRAM) | run R44 |
| idle standard-cell power | at most 15% of full load | 5.1% with sign-off's slow extraction | run R44, `make idle-power` |
| flops behind clock gates | at least 90% | 99.9% of 7,219 flops | run R44, `make gated-flops` |
| spares | 3% of cell area, every type per 150 um square | 3.62%; **117 of 128 squares** have every type | run R44, `make spares` |
| scan chains | nine, each shifting | all nine shift in simulation of the final netlist | run R44, `make scan-shift` |
| no unknown control output after reset | none | 0 X samples, RTL and synthesized netlist | run R44, `make x-reset x-reset-netlist` |
| bench, coverage, mutants | sign-off bars | lines 99.5%, branches 98.7%, **mutants 83%** (25 of 30, bar 85%) | run R44 |

## Status

The block is **not signed off**. The whole `signoff run` on R44 passes 23 checks, and
in slack every timing item passes (setup and hold in both modes at ss, tt and ff on
sign-off's extraction; the check failed only on the pending row that it asked to be
removed, which is now gone). The checks passed include sdc, constrained, exceptions, equivalence, the bench on RTL and netlist,
gate-level simulation, coverage, crossings, DRC, LVS, antennas, routing, the power
grid and IR drop. It leaves open the clocks (port-register skew), electrical (slew),
the mutants and the die-area goal; `record` failed because the figures moved, and
`signoff run --record` on the same database renewed `runs/signoff.csv`. Of the
project's checks on the final database six of eight pass; the clock tree and the
spares fail, as does the final floorplan check on the spares.

What this round of closure changed (runs/closure.rst):

- The scan ports' functional budget and the die-area goal came with the limits copied
  again; the functional SDC derives the scan budgets from the chain clock's period.
- Shift mode holds both resets high, as the tester does and the scan shift testbench
  drives them (doc/interface.rst, Test mode), which removed R42E's shift-mode hold and
  removal misses.
- The flow's wire estimates follow sign-off's extraction (`flow/scripts/set_rc.tcl`);
  with the platform's figures repair saw about a third of the RC of a long met1 or
  met2 net. Repair keeps 0.1 ns of setup and a fifth of the slew and capacitance
  limits in hand, and repair at global routing runs in the project's hook, whose
  incremental routes must end with no overflow.
- The ECO runs two rounds on extracted parasitics. On R44 it took setup from -0.761 to
  +0.047 ns and hold from -2.050 to +0.011 ns at ss.
- The ungated registers are split into local groups (probe CT4), which cleared the
  reset synchronizers' clock-pin slew.
- A third attempt at the 46% outline (run O46, `make OUTLINE=46`) did not converge in
  global routing, so the base stays at 30%.

Open (each stands in `signoff/pending` with its figure):

- One clock trunk, `clk_res_out_east_north_trunk2_in`, was routed over 4,308 um with
  2,463 um on met1, since `set_routing_layers -clock met3-met4` does not keep the
  global router's clock nets off met1. It makes the port-register skew (2.48 ns), the
  routed insertion delay and skew (7.49 and 3.23 ns) and most slew pins (worst 4.31
  ns, the trunk and the antenna diodes on it). Clock nets need their own route ahead
  of the signals; this was not tried.
- Insertion delay is over 3.5 ns even without that trunk: 4.18 to 4.75 ns on
  placement estimates, and 4.54 ns in the best probe (CT9, commit c8bb60a, not in
  R44). The far regions need about two fewer buffer stages, which means root gates
  nearer the die's centre.
- Spares: square 7,10 has no free site long enough for a scan flop, 6,10 and 8,1 lack
  one type each, and seven margin squares gained cells after placement without a
  cluster.
- The mutant check: 25 of 30 against 26. No specified behaviour, test mode included,
  tells the five survivors from the design (tb/README.rst).
- The die-area goal: 3,940,775 against 3,410,000 um2.
- The respin is not signed off (see Respin below).

The RTL is frozen at 7d4c4aa (doc/plan.rst, section RTL freeze). Later RTL changes
need a reason from a report, a review finding or a failing test.

## Hand-off views

`make handoff` writes the netlist, SPEF and Liberty per corner, SDC per mode, LEF and
GDS of each revision's final database, the base's into `build/handoff/base` and the
respin's into `build/handoff/respin`, and `make handoff-check` checks each folder's
views against each other and the revision's RTL (doc/handoff.rst). On the base views
of R44 `make handoff-check` passes 21 of 21 checks. The views come from a database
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
`signoff run` has been made on a variant. `make signoff` on R44 went on to build the respin
variants on R44's database. Variant one routed there with no routing or antenna
violation and no cell added, moved, resized or removed, but the layer comparison with
R44's GDS fails on li1: the new li1-to-met1 vias' li1 stands 0.137 um2 outside the
spares' pins, which the respin may not change (runs/layer_compare.rst). Variants two
and both had not finished when this page was written.

`make layer-compare` compares the respin's GDS with the base's layer by layer and
fails unless every layer below mcon is the same and every difference lies on mcon,
met1 to met5 or their vias (`build/respin/layer_compare.txt`). It fails as it should
on a moved cell, a missing and an unnamed layer, and passes added met2 and via2
shapes (`make layer-compare-cases`, runs/layer_compare.rst). On R44 and its variant
one it fails on li1, as above.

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
included), runs `signoff run signoff/ouray_mer.toml` whole, then the project's own
checks on the final database with sign-off's slow extraction (`make own-checks`:
`x-reset`, `x-reset-netlist`, `gated-flops`, `density`, `scan-shift`, `idle-power`,
`clock-tree`, `spares`), `check-floorplan-final` and `handoff-check` of both
revisions, and then builds and signs off the respin's variants (`respin-signoff`),
and prints each verdict. It runs outside CI. In run R44 with 8 threads the flow took
about 15 minutes to the tree, 35 in global routing, 60 in detailed routing and 25 in
the ECO's two rounds; the sign-off run took about 27 minutes and the project's checks
about 30.
