#!/usr/bin/env python3
"""Idle against full-load standard-cell power, from gate-level activity of the bench's workload run."""

import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

LIMIT_PCT = 15.0
RESULTS = "build/flow/results/sky130hd/ouray_mer/base"
ODB = os.environ.get("ODB", f"{RESULTS}/3_place.odb")
SPEF = os.environ.get("SPEF", "")
BUILD = Path(os.environ.get("BUILD", "build")) / "idle_power"
THREADS = os.environ.get("NUM_CORES", "4")
PDK_LIB = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
CELL_LIBERTY = PDK_LIB / "sky130_fd_sc_hd__ss_100C_1v60.lib"
MACRO_LIBERTY = sorted(str(path) for path in Path(os.environ.get("VIEWS", "build/flow/views")).glob("*.lib"))
SCOPE = "power_window/bench/dut"
MIN_ANNOTATED_PCT = 98.0


def fail(message):
    print(f"idle_power: FAIL {message}")
    sys.exit(1)


def run(command, log, env=None, timeout=3600):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                env={**os.environ, **(env or {})}, timeout=timeout)
    return result.returncode, Path(log).read_text()


def figures(text):
    return {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (\d+)$", text, re.M)}


def fix_saif(path, from_ns, to_ns):
    # Verilator's SAIF counts DURATION and T0 from time zero although toggles start at
    # $dumpvars, so the time before the window is taken off both.
    offset = int(round(from_ns * 1000))
    duration = int(round((to_ns - from_ns) * 1000))
    text = path.read_text()
    text, count = re.subn(r"\(DURATION \d+\)", f"(DURATION {duration})", text)
    if count != 1:
        fail(f"{path} has {count} DURATION entries")

    def shorten(match):
        value = int(match.group(1)) - offset
        if value < 0:
            fail(f"{path}: T0 shorter than the time before the window")
        return f"(T0 {value})"

    path.write_text(re.sub(r"\(T0 (\d+)\)", shorten, text))


def window_power(name, saif):
    env = {"ODB": ODB, "SAIF": str(saif), "SCOPE": SCOPE, "SPEF": SPEF,
           "LIBERTY": " ".join([str(CELL_LIBERTY)] + MACRO_LIBERTY)}
    code, text = run(["openroad", "-no_init", "-no_splash", "-threads", THREADS, "-exit",
                      "scripts/window_power.tcl"], BUILD / f"{name}_power.log", env)
    if code != 0:
        fail(f"power of the {name} window did not run (log {BUILD}/{name}_power.log)")
    # Pins that the simulation left out get OpenSTA's default activity, so they must be few.
    annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not annotated or not unannotated:
        fail(f"no activity annotation in the {name} power report")
    share = 100 * int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
    print(f"idle_power: {name} window, {share:.1f}% of pins annotated from SAIF (at least {MIN_ANNOTATED_PCT:.0f}%)")
    if share < MIN_ANNOTATED_PCT:
        fail(f"{share:.1f}% of pins annotated in the {name} window")
    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        row = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not row:
            fail(f"no {group} row in the {name} power report")
        groups[group] = [float(value) for value in row.groups()]
    return text, groups


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    if not Path(ODB).is_file():
        fail(f"cannot read {ODB}")
    if len(MACRO_LIBERTY) != 2:
        fail(f"{len(MACRO_LIBERTY)} SRAM Liberty views found, not 2")

    # Netlist of the database and cells from the corner's Liberty
    netlist = BUILD / "netlist.v"
    netlist.unlink(missing_ok=True)
    code, _ = run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/power_netlist.tcl"], BUILD / "netlist.log",
                  {"ODB": ODB, "NETLIST": str(netlist)})
    if code != 0 or not netlist.is_file():
        fail(f"no netlist from {ODB}")
    cells = BUILD / "cells.v"
    code, _ = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {cells}"],
                  BUILD / "cells.log")
    if code != 0:
        fail("no cell models from Liberty")

    # Bench on the netlist, with the clock gate's model that Liberty leaves out
    code, _ = run(["verilator", "--binary", "--timing", "--trace-saif", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-j", THREADS, "--top-module", "power_window", "--Mdir", str(BUILD / "obj_dir"), "-o", "bench",
                   "tb/ouray_mer_tb.sv", "tb/power_window.v", str(netlist), str(cells),
                   "tb/models/sky130_fd_sc_hd__sdlclkp_4.v", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
                   "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"], BUILD / "verilator.log")
    bench = BUILD / "obj_dir/bench"
    if code != 0 or not bench.is_file():
        fail(f"the gate-level bench does not build (log {BUILD}/verilator.log)")
    arguments = [str(bench), "+test=workload", "+period_ns=13.333"]

    # Whole run first for the windows, then one run a window
    _, text = run(arguments, BUILD / "workload.log")
    windows = figures(text)
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        fail(f"the workload run does not pass on the netlist (log {BUILD}/workload.log)")
    for key in ("busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns"):
        if key not in windows:
            fail(f"the workload run prints no {key}")
    spans = {"busy": (windows["busy_start_ns"], windows["busy_end_ns"]),
             "idle": (windows["idle_start_ns"], windows["idle_end_ns"])}

    def simulate(name):
        start, end = spans[name]
        saif = BUILD / f"{name}.saif"
        saif.unlink(missing_ok=True)
        _, text = run(arguments + [f"+window_from_ns={start}", f"+window_to_ns={end}", f"+saif={saif}"],
                      BUILD / f"{name}.log")
        if "BENCH FAIL" in text or f"WINDOW {start} {end}" not in text or not saif.is_file():
            fail(f"no activity for the {name} window (log {BUILD}/{name}.log)")
        fix_saif(saif, start, end)
        return saif

    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        saifs = dict(zip(spans, pool.map(simulate, spans)))
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        reports = dict(zip(spans, pool.map(lambda name: window_power(name, saifs[name]), spans)))

    # Standard cells are the total less the macros and pads.
    cell_power = {}
    for name, (text, groups) in reports.items():
        cell_power[name] = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
        print(f"idle_power: {name} {spans[name][0]} to {spans[name][1]} ns, standard cells {cell_power[name] * 1e3:.3f} mW"
              f" (sequential {groups['Sequential'][3] * 1e3:.3f}, combinational {groups['Combinational'][3] * 1e3:.3f},"
              f" clock {groups['Clock'][3] * 1e3:.3f}, leakage {(groups['Total'][2] - groups['Macro'][2]) * 1e3:.3f}),"
              f" SRAMs apart {groups['Macro'][3] * 1e3:.3f} mW")
    if cell_power["busy"] <= 0:
        fail("no full-load power")
    share = 100 * cell_power["idle"] / cell_power["busy"]
    print(f"idle_power: idle {share:.1f}% of full load (limit {LIMIT_PCT:.0f}%) on {ODB}")
    if share > LIMIT_PCT:
        fail(f"idle power {share:.1f}% over {LIMIT_PCT:.0f}%")
    print("idle_power: PASS")


if __name__ == "__main__":
    main()
