# Ouray-MER

Ouray-MER is the MER analyzer of a DOCSIS 3.1 handheld cable field meter. It takes one
OFDM symbol of a 512-subcarrier zoom window from the demodulator, transforms it with a
memory-based radix-2 FFT, decides every subcarrier (4096-QAM data, boosted BPSK
pilots), rebuilds the ideal symbol, splits the error into a smoothed phase-noise term
and an additive residue, and accumulates the power spectrum of both per subcarrier.
Every few symbols it sends a report with both spectra, the last symbol's decisions and
a trailer of counters. It is one flat level, `ouray_mer`, in sky130hd at 75 MHz with
nine OpenRAM macros, at `DATA_WIDTH` = 14 (45,728 cells at synthesis of 898d66d).

![Run I4 after the clock tree: nine SRAMs in three columns, logic in the channels](runs/clock_tree_i4.png)

The picture is run I4 after the clock tree (runs/routing.rst).

## Targets and results

Figures come from the runs and commits named; runs are described in `runs/`. Run I4 is
the committed flow with the project's clock tree script; runs I2 and I3 used the stock
tree builder on the same placement.

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock at ss, setup | 75 MHz, WNS >= 0 | **-2.18 ns** after the project's tree (root-gate enables), placement parasitics; -0.083 ns with the stock tree | run I4, 987585f; run I2 |
| hold (fast corner) | 50 ps margin | met with 0.05 ns margin after 322 hold buffers | run I4 |
| cycles per symbol | at most 12,000 | 10,673 | bench run `workload`, 898d66d |
| datapath width | 14 to 16 | 14, the width nearest 38,000 cells | runs/width.rst |
| size | about 38,000 cells | 45,261 at synthesis at 14 bits (48,654 at 15, 52,295 at 16) | runs/width.rst |
| measurement floor (plan) | at least 50 dB | 61.5 dB at 14 bits | `model/gen_cases.py --floor` |
| starting utilization | 46% | 45.9% at floorplan; core 2,080 x 1,559 um | run I2 |
| aspect ratio | at most 1.4 | 1.33 | run I2 |
| signal layers | met1 to met4 | flow limits routing to met4 | flow/config.mk |
| routing | no overflow, no DRC | **global routing does not converge** (overflow over the macros) | runs I2, I3 |
| insertion delay, skew at ss | 3.5 ns, 0.7 ns | **clk_core 4.41 ns, 1.77 ns**; clk_demod 2.03 ns, 0.55 ns | run I4, `make clock-tree` |
| region density (plan) | at most 51% | 46.7% west, **55.1% centre**, 50.5% east | run I2, `make density` |
| static IR drop | 2% per rail | not measured: no routed database | |
| idle standard-cell power | at most 15% of full load | 2.1% at placement with ideal clocks | placement of 9be35af, `make idle-power` |
| flops behind clock gates | at least 90% | 99.9% of 7,166 flops | run I2, `make gated-flops` |
| spares | 3% of cell area, every type per 150 um square | 4.12%; **100 of 106 squares** have every type | run I2, `make spares` |
| scan chains | nine, each shifting | all nine shift in simulation | run I2 with 987585f's renaming, `make scan-shift` |
| no unknown control output after reset | none | 0 X samples in 544, RTL and netlist | `make x-reset x-reset-netlist` |
| bench, coverage, mutants | sign-off bars | lines 99.5%, branches 98.7%, **mutants 83%** (25 of 30, bar 85%), control 85% | `signoff run --only ...,coverage,mutants`, f6e5788 |

## Status

The block is **not signed off**, and no run has reached detailed routing, so there is
no GDS and no whole sign-off run yet. The RTL (all review cases built), the
specification, the reference model, the testbench (twelve runs, all passing) and the
layout flow through the clock tree are in place. Open:

- Global routing does not converge (runs/routing.rst). The SRAMs block met1 to met4
  over their whole area and met5 carries power, so every signal passes through the
  channels; the router lays nets that cross the middle row of macros straight over
  them. Wider channels (36% utilization, run I3) cut the channel overflow but not
  this. The next step is in the floorplan and the RTL: the two long buses pipelined
  through registers in the strips, as the plan intends, and pins at the channel mouths.
- The project's clock tree (run I4) misses the insertion delay and skew targets on
  clk_core (4.41 and 1.77 ns). Its root gates see the clock 5 ns before the registers
  that wake them, and in I4 their enables failed setup by up to 2.18 ns. Since
  898d66d every root-gate enable is an OR of flops, at most two gate levels deep,
  with no other unit's logic on the way (plan, section Clock gating). The FFT start
  and the estimate release now act a cycle later, which adds four cycles to a
  symbol. No layout run has timed the new enables yet.
- The centre region is over the plan's 51%, and six squares of 150 um lack some spare
  types.
- Apart from the root-gate enables, setup after the tree misses by at most 0.2 ns
  (runs I2, I3); routed parasitics are not known yet.
- RTL freeze is not declared, since routing and the clock tree call for the RTL changes
  above.
- The respin (round-half-even and the overload flag) is not started. Its stage-7
  remainder-is-zero bits are in the layout. The overload flag needs low bits of Z and
  an unclamped slicer index that the base revision does not keep, more than the
  requirement's 15 gates; this must be settled before the spare groups are final.
- The mutant check fails, with 25 of the 30 mutants drawn over all modules caught, one
  fewer than the bar (`signoff run --only mutants`, f6e5788), and is listed among the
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
