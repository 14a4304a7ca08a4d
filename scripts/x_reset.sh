#!/bin/bash
# Four-state start in Icarus, with no control output X after the minimum reset (RTL, or NETLIST)
set -euo pipefail

build=${BUILD:-build}/x_reset
netlist=${NETLIST:-}
rtl=${RTL:-$(ls rtl/*.v)}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

# The harness comes first, so that its timescale covers the RTL files.
if [ -n "$netlist" ]; then
    test -r "$netlist" || { echo "x_reset: cannot read $netlist"; exit 1; }
    design=("$netlist")
    name=netlist
else
    design=($rtl)
    name=rtl
fi
iverilog -g2012 -o "$build/$name.vvp" -s x_reset_tb -DFUNCTIONAL -DUNIT_DELAY=#1 \
    tb/x_reset_tb.v "${design[@]}" tb/models/sky130_sram_*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    > "$build/$name.compile.log" 2>&1 || { tail -20 "$build/$name.compile.log"; echo "x_reset: $name does not compile"; exit 1; }

timeout 1200 vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1 || true
grep -E '^(X at|x_reset:|X_RESET)' "$build/$name.log" || true
if ! grep -qx 'X_RESET PASS' "$build/$name.log"; then
    echo "x_reset: $name FAIL (log $build/$name.log)"
    exit 1
fi
echo "x_reset: $name PASS"
