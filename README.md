# Ouray-MER

Ouray-MER is the MER analyzer of a DOCSIS 3.1 handheld cable field meter. It takes one
OFDM symbol of a 512-subcarrier zoom window from the demodulator, transforms it with a
memory-based radix-2 FFT, decides every subcarrier (4096-QAM data, boosted BPSK
pilots), rebuilds the ideal symbol, splits the error into a smoothed phase-noise term
and an additive residue, and accumulates the power spectrum of both per subcarrier.
Every few symbols it sends a report with both spectra, the last symbol's decisions and
a trailer of counters. It is one flat level, `ouray_mer`, in sky130hd at 75 MHz with
nine OpenRAM macros, at `DATA_WIDTH` = 14 (45,728 cells at synthesis of 898d66d).

![Run R28 after the clock tree: nine SRAMs in three columns, logic in the channels](runs/clock_tree_r28.png)

The picture is run R28 after the clock tree (runs/congestion.rst).

## Targets and results

Figures come from the runs and commits named; runs are described in `runs/`. Run R28 is
the flow of 645eb3e with the RTL of f3156f3, through the clock tree and a global
routing that did not converge; R21 is the same flow with the RTL of 898d66d, and runs
I2 to I4 are the earlier flow at 46%.

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock at ss, setup | 75 MHz, WNS >= 0 | **-0.193 ns** on one endpoint (`u_eq_slicer/grid_im[12]`) after the tree and repair, placement parasitics; no routed parasitics yet | run R28, f3156f3 |
| hold (fast corner) | 50 ps margin | met with 0.051 ns margin after 179 hold buffers | run R28 |
| cycles per symbol | at most 12,000 | 10,673 | bench run `workload`, 898d66d |
| datapath width | 14 to 16 | 14, the width nearest 38,000 cells | runs/width.rst |
| size | about 38,000 cells | 45,261 at synthesis at 14 bits (48,654 at 15, 52,295 at 16) | runs/width.rst |
| measurement floor (plan) | at least 50 dB | 61.5 dB at 14 bits | `model/gen_cases.py --floor` |
| starting utilization | 46% | **39.4%** at floorplan (the plan now sizes for 40%, since at 46% global routing ran out of tracks); core 2,115 x 1,605 um | run R21, runs/congestion.rst |
| aspect ratio | at most 1.4 | 1.32 | run R28 |
| signal layers | met1 to met4 | flow limits routing to met4 | flow/config.mk |
| routing | no overflow, no DRC | **global routing does not converge**: 19,720 overflow after the tree at 40% (69,424 at 46% before the fixes, 7,781 at 36%) | run R28; R1 to R27 |
| insertion delay, skew at ss | 3.5 ns, 0.7 ns | **clk_core 3.93 ns, 1.73 ns**; clk_demod 1.72 ns, 0.35 ns | run R28, `make clock-tree` |
| region density (plan) | at most 51% | 38.2% west, 47.0% centre, 41.8% east | run R28, `make density` |
| static IR drop | 2% per rail | not measured: no routed database | |
| idle standard-cell power | at most 15% of full load | 3.3% at placement with ideal clocks | run R28, `make idle-power` |
| flops behind clock gates | at least 90% | 99.9% of 7,147 flops | run R28, `make gated-flops` |
| spares | 3% of cell area, every type per 150 um square | 3.78%; **92 of 98 squares** have every type (the six lie in the side margins) | run R28, `make spares` |
| scan chains | nine, each shifting | all nine shift in simulation | run R28, `make scan-shift` |
| no unknown control output after reset | none | 0 X samples in 544, RTL and netlist | `make x-reset x-reset-netlist` |
| bench, coverage, mutants | sign-off bars | lines 99.5%, branches 98.7%, **mutants 83%** (25 of 30, bar 85%) | `signoff run --only ...,coverage,mutants`, f3156f3 |

## Status

The block is **not signed off**, and no run has reached detailed routing, so there is
no GDS and no whole sign-off run yet. The RTL (all review cases built), the
specification, the reference model, the testbench (twelve runs, all passing) and the
layout flow through the clock tree are in place. Open:

- Global routing does not converge (runs/congestion.rst). The SRAMs block met1 to
  met4 over their whole area and met5 carries power, so every signal passes through
  the channels, and the placer, which counts a wire across a macro at its straight
  length, puts connected cells on both sides of a macro. The flow now sizes the core
  for 40% instead of the specification's 46%, with 2 um halos, pins in the channel
  mouths, partial blockages on the pockets beside the macros, read capture registers
  beside their pins, no repair buffers on lines across macros and clock trunks along
  the channels. That took the overflow after the tree from 69,424 to 19,720 (run R28);
  at 36% it is 7,781. What remains is the engine's and the slicer's nets round bank0,
  twiddle, decision and recip. The 40% outline departs from the specification's
  starting utilization and is listed as open. Its design review (doc/design_review.rst,
  section "Review of the 40% outline") found two serious faults that stay open: the
  outline itself, and a clock root on the west edge, from which no tree has met 3.5 ns
  of insertion delay. No setting tried routes yet. The placer spreads the butterfly
  over the north strip and the separator (a third of the cell area) over the whole
  die. Turning the outer rows' read edges to the channels did not help (runs R23 and
  R24), and fences stop the placer (R25, GPL-0305), see runs/congestion.rst.
- The project's clock tree misses the insertion delay and skew targets on clk_core
  (3.93 and 1.73 ns, run R28). Every root-gate enable is an OR of flops, at most two
  gate levels deep, with no other unit's logic on the way (plan, section Clock gating).
  Since f3156f3 the chn_ingest root gate stays open while `s_chn_tready` is high
  instead of waking on `s_chn_tvalid`, whose 6 ns budget reached the early gate clock
  too late (-0.131 ns in R21). After the tree and repair, setup now misses by 0.193 ns
  on one endpoint inside the slicer (run R28); routed parasitics are not known yet.
- Six squares of 150 um in the side margins hold a root gate or a few cells but lack
  some spare types.
- RTL freeze is not declared. Routing may still call for RTL changes (registers on the
  long buses across the die, as the plan intends).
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
`clock-tree`, `spares`), and prints each verdict. It runs outside CI and today stops
at global routing.
