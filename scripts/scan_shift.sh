#!/bin/bash
# Scan shift through every chain of a database's netlist, in Icarus with the kit's cell models
set -euo pipefail

odb=${ODB:-build/flow/results/sky130hd/ouray_mer/base/3_place.odb}
build=${BUILD:-build}/scan_shift
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"
rm -f "$build/netlist.v" "$build/scan_chains.vh" "$build/sim.vvp"

ODB=$odb OUT=$build openroad -no_init -no_splash -threads ${NUM_CORES:-4} -exit scripts/scan_chains.tcl \
    > "$build/chains.log" 2>&1 || { grep scan_chains "$build/chains.log"; echo "scan_shift: FAIL no chain order from $odb"; exit 1; }
grep '^scan_chains:' "$build/chains.log"

# Flops get a unit clock-to-Q delay and all else none, so the clock tree never races the chain.
iverilog -g2012 -o "$build/sim.vvp" -s scan_shift_tb -I "$build" -DFUNCTIONAL -DUNIT_DELAY=#1 \
    tb/scan_shift_tb.v "$build/netlist.v" tb/models/sky130_sram_*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; echo "scan_shift: FAIL the harness does not compile"; exit 1; }

timeout 3600 vvp -n "$build/sim.vvp" > "$build/sim.log" 2>&1 || true
grep -E '^(chain|SCAN_SHIFT)' "$build/sim.log" || true
if ! grep -qx 'SCAN_SHIFT PASS' "$build/sim.log"; then
    echo "scan_shift: FAIL (log $build/sim.log)"
    exit 1
fi
echo "scan_shift: PASS, every chain of $odb"
