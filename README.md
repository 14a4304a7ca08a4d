# Ouray-MER

Ouray-MER is the MER analyzer of a DOCSIS 3.1 handheld cable field meter. It takes one
OFDM symbol of a 512-subcarrier zoom window from the demodulator, transforms it with a
memory-based radix-2 FFT, decides every subcarrier (4096-QAM data, boosted BPSK
pilots), rebuilds the ideal symbol, splits the error into a smoothed phase-noise term
and an additive residue, and accumulates the power spectrum of both per subcarrier.
Every few symbols it sends a report with both spectra, the last symbol's decisions and
a trailer of counters. It is one flat level, `ouray_mer`, in sky130hd at 75 MHz with
nine OpenRAM macros, at `DATA_WIDTH` = 14 (45,728 cells at synthesis of 898d66d).

![Run R39 routed: nine SRAMs in three columns, logic and wiring in the channels](runs/routed_r39.png)

The picture is run R39 after detailed routing (runs/congestion.rst, First routed run).

## Targets and results

Figures come from the runs and commits named; runs are described in `runs/`. Run R39 is
the flow of fdcc5c1 with the RTL of f3156f3, the first run routed to GDS; R28 is the
same RTL at 40%, through the clock tree and a global routing that did not converge.

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock at ss, setup | 75 MHz, WNS >= 0 | **-3.81 ns**, 26 endpoints, TNS -31.25 ns, on extracted parasitics (flow's final report); -0.320 ns after repair on global-routing parasitics | run R39, fdcc5c1 |
| hold | 50 ps margin | **-1.93 ns**, 234 endpoints in the final report (SRAM clock pins reached 7.67 ns after the pin) | run R39 |
| cycles per symbol | at most 12,000 | 10,673 | bench run `workload`, 898d66d |
| datapath width | 14 to 16 | 14, the width nearest 38,000 cells | runs/width.rst |
| size | about 38,000 cells | 45,261 at synthesis at 14 bits (48,654 at 15, 52,295 at 16) | runs/width.rst |
| measurement floor (plan) | at least 50 dB | 61.5 dB at 14 bits | `model/gen_cases.py --floor` |
| starting utilization | 46% | **29.5%** at floorplan (the plan sizes for 30%, since at 46%, 40% and 32% global routing ran out of tracks); core 2,197 x 1,714 um, 16% more area than at 46% | run R39, runs/congestion.rst |
| aspect ratio | at most 1.4 | 1.28 | run R39 |
| signal layers | met1 to met4 | flow limits routing to met4 | flow/config.mk |
| routing | no overflow, no DRC | global routing 0 overflow (4.26 m), detailed routing 0 violations and 0 antenna nets (3.41 m); sign-off DRC and LVS not yet read | run R39; R1 to R38 |
| insertion delay, skew at ss | 3.5 ns, 0.7 ns | **clk_core 4.12 ns, 1.71 ns**; clk_demod 1.87 ns, 0.39 ns (placement parasitics, after the tree) | run R39, `make clock-tree` |
| region density (plan) | at most 51% | 28.5% west, 36.5% centre, 31.2% east | run R39, `make density` |
| static IR drop | 2% per rail | 0.84% (VGND), 0.81% (VPWR), at twiddle, 4 mW per SRAM (estimate: typical-only SRAM views) | run R39, whole `signoff run` |
| idle standard-cell power | at most 15% of full load | 3.3% at placement with ideal clocks | run R28, `make idle-power` |
| flops behind clock gates | at least 90% | 99.9% of 7,198 flops | run R39, `make gated-flops` |
| spares | 3% of cell area, every type per 150 um square | 4.43%; **107 of 120 squares** have every type (the others lie at the core's edges and corners) | run R39, `make spares` |
| scan chains | nine, each shifting | all nine shift in simulation | run R28, `make scan-shift` |
| no unknown control output after reset | none | 0 X samples in 544, RTL and netlist | `make x-reset x-reset-netlist` |
| bench, coverage, mutants | sign-off bars | lines 99.5%, branches 98.7%, **mutants 83%** (25 of 30, bar 85%) | `signoff run --only ...,coverage,mutants`, f3156f3 |

## Status

The block is **not signed off**. Run R39 is the first to reach GDS: global routing
with no overflow and detailed routing with no violations, at 30% utilization. Its
timing is far from closed. The whole `signoff run` on it (SIGNOFF FAIL) passes
the bench on the netlist, equivalence, crossings, placement, the macros, the power
grid and static IR drop, routing, antennas, DRC and LVS; it leaves open the slack,
the clocks, the electrical limits, the SDC's scan port budgets, the mutants, and the
run record (`runs/signoff.csv`, written by a run with `--record`). The RTL (all review cases built), the
specification, the reference model, the testbench (twelve runs, all passing) and the
layout flow to GDS are in place. Open:

- Utilization is 29.5% against the specification's starting 46% (16% more core
  area). The SRAMs block met1 to met4 over their whole area and met5 carries power, so
  every signal passes through the channels, strips and margins. Half of the overflow
  of the earlier runs came from the global router's tile row along each macro's top
  edge, which lost its vertical tracks; the macro tops now sit 0.6 um above a tile
  line (runs R33 to R38). With that, R28's placement at 40% still leaves 9,310
  overflow and a placement at 32% 235, so the core is sized for 30%
  (runs/congestion.rst). The design review of the 30% outline
  (doc/design_review.rst) keeps the die cost and the clock root open as serious.
- Timing on R39's extracted parasitics misses by 3.81 ns (setup, 26 endpoints, inside
  the slicer's second stage) and 1.93 ns (hold, 234 endpoints, at the SRAM clock pins,
  which the tree reaches 7.67 ns after the clock pin), with 1,438 slew and 110
  capacitance violations on long routed wires. After repair on global-routing
  parasitics setup was -0.320 ns. The timing ECO script on the routed database
  (`make eco`, flow/scripts/eco_timing.tcl) does not work yet: it rerouted no net and
  stopped at the detailed router's deprecated layer options (DRT-0509), so it is kept
  out of the chain.
- The project's clock tree misses the insertion delay and skew targets on clk_core
  (4.12 and 1.71 ns in R39, 3.93 and 1.73 ns in R28 at 40%). Every root-gate enable is
  an OR of flops, at most two gate levels deep (plan, section Clock gating). A root
  nearer the die's centre is the next change to the clock plan.
- Thirteen squares of 150 um at the core's edges and corners hold a root gate, pin
  buffers or a few cells but lack some spare types (run R39).
- RTL freeze is not declared. The slicer's second stage (a three-operand sum and the
  grid index in one cycle) misses on routed parasitics and is the next RTL change.
- The respin (round-half-even and the overload flag) is not started. Its stage-7
  remainder-is-zero bits are in the layout. The overload flag needs low bits of Z and
  an unclamped slicer index that the base revision does not keep, more than the
  requirement's 15 gates; this must be settled before the spare groups are final.
- The mutant check fails, with 25 of the 30 mutants drawn over all modules caught, one
  fewer than the bar (`signoff run --only mutants`, f6e5788 and again on f3156f3), and is listed among the
  open sign-off items. The RTL changes for the root gates redrew part of the sample.
  The survivors are a clock-gate test pin that changes power only (5), a pointer
  synchronizer stage whose reset is never needed (15), the clear's test-mode term in
  the gate enable stuck at 1, which only keeps the FIFO's read gate and the parser's
  gate open (17), `cfg_valid` dropped from the parser's admission guard (3), and a
  butterfly tag bit stuck at 1 in the cycles in which its register holds (27). Mutant
  3 only takes a first beat one cycle earlier after a configuration packet. That guard
  is now redundant, since `fifo_ready` is a flop and `rx_free` stays high through a
  configuration packet. Mutant 27 cannot show, because a tag is read only with its
  valid flag. None of the five changes a port's data, so no bench run can catch them.
  In the control draw, 17 of 20 are caught. The survivors are two SRAM accesses that
  no output uses (102, 108) and `stream_valid_1` without a reset (103), which after a
  reset feeds only `stream_valid_2` while EQS and SEP are off. Earlier, at 6f6798f,
  the draw gave 28 of 30 and 17 of 20. A Yosys induction run on `eq_slicer` alone
  proved that draw's slicer mutant equal to the design; those scripts are not in the
  repository.
- The bench checks the case of a reset crossing into the other domain at the ports
  only; the FIFO's read side inside the block has no assertion.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog, one module per file; `ouray_mer.v` is the top |
| `tb/` | self-checking testbench `ouray_mer_tb.sv` and quiet models of the two SRAM macros |
| `model/` | bit-accurate reference model, test-case generator and the model's own tests |
| `tests/cases/` | test vectors written by `model/gen_cases.py` (generated, do not edit) |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the files they share |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | the project's own checks (floorplan, density, scan shift, four-state start, clock gating, clock tree, idle power, spares), make include `checks.mk` |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review |
| `runs/` | table of layout runs, a record of each run that decided something, pictures |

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
lock,design,bench,coverage,mutants`, the flow through global placement with its
constraint checks and `scripts/check_floorplan.tcl`, and `signoff run --early` on the
placed database.

`make signoff` rebuilds the layout to GDS from a clean checkout, runs
`signoff run signoff/ouray_mer.toml` whole and then the project's own checks
(`make own-checks`: `x-reset`, `gated-flops`, `density`, `scan-shift`, `idle-power`,
`clock-tree`, `spares`), and prints each verdict. It runs outside CI. Run R39 came
from the same flow stages run by `make gds` in the build folder (about 3 h 20 min on
8 threads, 1 h 37 min of it in detailed routing), followed by the whole
`signoff run` by hand.
