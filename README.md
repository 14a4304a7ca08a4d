# Ouray-MER

Ouray-MER is the MER analyzer of a DOCSIS 3.1 handheld cable field meter. It takes one
OFDM symbol of a 512-subcarrier zoom window from the demodulator, transforms it with a
memory-based radix-2 FFT, decides every subcarrier (4096-QAM data, boosted BPSK
pilots), rebuilds the ideal symbol, splits the error into a smoothed phase-noise term
and an additive residue, and accumulates the power spectrum of both per subcarrier.
Every few symbols it sends a report with both spectra, the last symbol's decisions and
a trailer of counters. It is one flat level, `ouray_mer`, in sky130hd at 75 MHz with
nine OpenRAM macros, about 38,000 standard cells at `DATA_WIDTH` = 15.

![Placed layout, run P3: nine SRAMs in three columns, logic in the channels](runs/placed.png)

The picture is run P3 after detailed placement (runs/placement.rst).

## Targets and results

Figures come from the commits named; runs are described in `runs/`.

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock at ss, setup | 75 MHz, WNS >= 0 | WNS -1.28 ns, TNS -42.2 ns at detailed placement | run P3, RTL d6830c2, flow 0f8fd87 |
| hold (fast corner) | 50 ps margin | +0.40 ns at placement, ideal clocks | run P3 |
| cycles per symbol | at most 12,000 | 10,662 | bench run `workload`, d6830c2 |
| datapath width | 14 to 16 | 15 | runs/width.rst |
| size | about 38,000 cells | 37,834 at the first synthesis; 54,915 with the present synthesis settings | runs/width.rst, run P3 |
| measurement floor (plan) | at least 50 dB | 67.1 dB at 15 bits | `model/gen_cases.py --floor` |
| starting utilization | 46% | 45.9% at floorplan; core 2,076 x 1,553 um | run P3 |
| aspect ratio | at most 1.4 | 1.34 | run P3 |
| signal layers | met1 to met4 | flow limits routing to met4 | flow/config.mk |
| insertion delay, skew at ss | 3.5 ns, 0.7 ns | not measured: no clock tree yet | |
| static IR drop | 2% per rail | not measured: no routed grid analysis yet | |
| idle standard-cell power | at most 15% of full load | not measured | |
| flops behind clock gates | at least 90% | not measured by a script yet | |
| spares | 3% of cell area, every type per 150 um square | not placed yet | |
| bench, coverage, mutants | sign-off bars | pass (lines 99.0%, branches 97.1%) | `make ci`, 0f8fd87 |

## Status

The block is **not signed off**. The RTL, the specification, the reference model, the
testbench (eleven runs, all passing) and the layout flow through detailed placement
are in place. Open:

- Setup timing misses by 1.28 ns at placement (the issue's placement target was
  -0.67 ns). The remaining paths are RTL depth in the separator's divider and the
  butterfly's partial products; runs/placement.rst gives the cause and the next fix.
- The Booth mapping that brought timing from -3.38 to -1.28 ns raised the count to
  54,915 cells; the width is to be reviewed against the count of the settings that
  close timing.
- Clock tree, routing, GDS, the hand-off views, the whole sign-off run (every item in
  `signoff/pending`), the project's own scripts for scan shift, four-state start,
  clock gating, idle power and spares, and the respin are still to come.
- The early check leaves the functional delays on the scan ports open: the
  specification budgets those ports in shift mode only, so no limit covers the
  functional SDC's delays on them (`signoff/pending`, rows `early/`).
- Six surviving mutants are explained as invisible at the ports (a power-only
  clock-gate change, flops whose reset value is never used, and reads that no output
  uses). One of them shows that the hold of FWD2's last stage for the report's
  spectra can never act, since EQS already waits for the decision words that the
  report reads after the spectra; the RTL keeps it for now.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog, one module per file; `ouray_mer.v` is the top |
| `tb/` | self-checking testbench `ouray_mer_tb.sv` and quiet models of the two SRAM macros |
| `model/` | bit-accurate reference model, test-case generator and the model's own tests |
| `tests/cases/` | test vectors written by `model/gen_cases.py` (generated, do not edit) |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the files they share |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | the project's own checks (floorplan and scan targets) |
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
generator's output, `signoff run signoff/ouray_mer.toml --only lock,design,bench,mutants`
(coverage too), the flow through global placement with its constraint checks,
`signoff run --early` on the placed database, and `scripts/check_floorplan.tcl`.
The flow stops after detailed placement (`make place`), so there is no `make signoff`
yet: the whole sign-off run needs the routed layout and GDS, which come next.
