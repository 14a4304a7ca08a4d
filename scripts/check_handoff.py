#!/usr/bin/env python3
"""Hand-off views against each other, the gate netlist and the RTL top."""

import concurrent.futures
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

TOP = "ouray_mer"
HANDOFF = Path(os.environ.get("HANDOFF", "build/handoff"))
RTL = os.environ["RTL"].split()
PDK_LIBERTY = Path(os.environ["PDK_LIBERTY"])
SRAM_LIBERTY = os.environ["SRAM_LIBERTY"].split()
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]
SUPPLIES = {"VPWR": "power", "VGND": "ground"}

results = []


def record(name, passed, detail=""):
    results.append(passed)
    print(f"{name}: {'PASS' if passed else 'FAIL'} {detail}".rstrip(), flush=True)


def differences(ports, reference):
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    turned = sorted(name for name in set(ports) & set(reference) if ports[name] != reference[name])
    return "; ".join(f"{label} {', '.join(names[:5])}{' ...' if len(names) > 5 else ''}"
                     for label, names in (("missing", missing), ("extra", extra), ("other direction", turned)) if names)


# Port lists from yosys
def yosys_ports(commands, log):
    with tempfile.NamedTemporaryFile("r", suffix=".txt") as listing:
        script = commands + [f"hierarchy -top {TOP}", f"tee -q -o {listing.name} portlist {TOP}"]
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", "; ".join(script)],
                                capture_output=True, text=True, timeout=600)
        if result.returncode:
            raise RuntimeError(f"yosys failed, see {log}")
        text = listing.read().splitlines()
    if not text or text[0] != f"module {TOP}":
        raise RuntimeError(f"yosys listed no ports of {TOP}")
    ports = {}
    for line in text[1:]:
        match = re.fullmatch(r"(input|output|inout) \[(\d+):(\d+)\] (\S+)", line)
        if not match:
            raise RuntimeError(f"unparsed port line '{line}'")
        direction, high, low, name = match[1], int(match[2]), int(match[3]), match[4]
        if high == low == 0:
            ports[name] = direction
        else:
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


# LEF pins
def lef_pins(path):
    text = path.read_text()
    macro = re.search(rf"^MACRO {TOP}\s*$(.*?)^END {TOP}\s*$", text, re.M | re.S)
    if not macro:
        raise RuntimeError(f"no MACRO {TOP}")
    body = macro[1]
    blocks = re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S)
    if len(blocks) != len(re.findall(r"^\s*PIN ", body, re.M)):
        raise RuntimeError("a PIN without its END")
    signals, supplies = {}, {}
    for name, block in blocks:
        direction = re.search(r"DIRECTION (\w+) ;", block)
        use = re.search(r"USE (\w+) ;", block)
        if not direction or not use:
            raise RuntimeError(f"pin {name} has no DIRECTION or USE")
        if use[1] in ("POWER", "GROUND"):
            supplies[name] = use[1].lower()
        else:
            signals[name] = direction[1].lower()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise RuntimeError("no SIZE")
    return signals, supplies, (float(size[1]), float(size[2]))


# Liberty groups
TOKEN = re.compile(r'\s*(?:/\*.*?\*/|(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*([^;{}]*?)\s*;'
                   r'|(\w+)\s*\(((?:[^()"]|"[^"]*")*)\)\s*;|(\}))', re.S)


def liberty_groups(text):
    root = {"kind": "", "name": "", "attributes": {}, "children": []}
    stack = [root]
    position = 0
    while text[position:].strip():
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise RuntimeError(f"unparsed text at line {line}")
        position = match.end()
        if match[1]:
            group = {"kind": match[1], "name": match[2].strip().strip('"'), "attributes": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif match[3]:
            stack[-1]["attributes"][match[3]] = match[4].strip('"')
        elif match[5]:
            stack[-1]["attributes"][match[5]] = match[6]
        elif match[7]:
            stack.pop()
            if not stack:
                raise RuntimeError("unbalanced braces")
    if len(stack) != 1:
        raise RuntimeError("unbalanced braces")
    return root


def liberty_view(path):
    libraries = liberty_groups(path.read_text())["children"]
    cells = [cell for library in libraries for cell in library["children"] if cell["kind"] == "cell"]
    if len(cells) != 1 or cells[0]["name"] != TOP:
        raise RuntimeError(f"the library holds {[cell['name'] for cell in cells]}, not {TOP} alone")
    pins = [child for child in cells[0]["children"] if child["kind"] == "pin"]
    pins += [pin for bus in cells[0]["children"] if bus["kind"] == "bus" for pin in bus["children"] if pin["kind"] == "pin"]
    signals = {pin["name"]: pin["attributes"].get("direction", "none") for pin in pins}
    supplies = {pin["name"]: pin["attributes"].get("pg_type", "none").replace("primary_", "")
                for pin in cells[0]["children"] if pin["kind"] == "pg_pin"}
    # clock to output: the delay into the smallest load, worst arc of each pin and edge
    delays = {}
    for pin in pins:
        for timing in pin["children"]:
            if timing["kind"] != "timing" or timing["attributes"].get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            for table in timing["children"]:
                if table["kind"] in ("cell_rise", "cell_fall"):
                    first = float(re.search(r"[-\d.eE+]+", table["attributes"]["values"])[0])
                    key = (pin["name"], table["kind"])
                    delays[key] = max(delays.get(key, first), first)
    return signals, supplies, delays


# Netlist, SPEF and SDC in OpenSTA
STA_SCRIPT = """
foreach liberty {{{libraries}}} {{ read_liberty $liberty }}
read_verilog {netlist}
link_design {top}
read_spef {spef}

# Drivers without parasitics are allowed only on nets that reach no other pin.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set section ""
set counts {{}}
set loaded {{}}
foreach line [split $report "\n"] {{
    if {{[regexp {{^Found (\d+) (unannotated|partially unannotated) drivers\.$}} $line -> count section]}} {{
        dict set counts $section $count
    }} elseif {{[regexp {{^ (\S+)$}} $line -> name]}} {{
        set net [get_nets -quiet -of_objects [sta::find_pin $name]]
        if {{$section ne "unannotated" || ($net ni {{"" NULL}} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1)}} {{
            lappend loaded $name
        }}
    }} elseif {{$line ne ""}} {{
        error "unparsed annotation line '$line'"
    }}
}}
puts "ANNOTATION [dict get $counts unannotated] [dict get $counts {{partially unannotated}}] [llength $loaded] [lrange $loaded 0 2]"

read_sdc {sdc}
report_checks -path_delay min_max -format end
puts "STA DONE"
"""


def sta_session(mode, corner, logs):
    libraries = " ".join([str(PDK_LIBERTY / f"sky130_fd_sc_hd__{corner}.lib")] + SRAM_LIBERTY)
    script = logs / f"sta_{mode}_{corner}.tcl"
    log = logs / f"sta_{mode}_{corner}.log"
    script.write_text(STA_SCRIPT.format(libraries=libraries, netlist=HANDOFF / f"{TOP}.v", top=TOP,
                                        spef=HANDOFF / f"{TOP}_{corner}.spef", sdc=HANDOFF / f"{TOP}_{mode}.sdc"))
    with open(log, "w") as output:
        result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(script)],
                                stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    text = log.read_text()
    problems = re.findall(r"^(?:Warning|Error).*$", text, re.M)
    annotation = re.search(r"^ANNOTATION (\d+) (\d+) (\d+)(.*)$", text, re.M)
    if result.returncode or "STA DONE" not in text:
        return False, f"sta stopped (exit {result.returncode}), see {log}"
    if problems:
        return False, f"{len(problems)} warnings or errors, first '{problems[0]}', see {log}"
    if not annotation:
        return False, f"no parasitic annotation figures in {log}"
    unannotated, partial, loaded = (int(annotation[index]) for index in (1, 2, 3))
    if loaded:
        return False, f"{loaded} loaded drivers without full parasitics ({partial} partial), first{annotation[4]}, see {log}"
    return True, f"read cleanly, every loaded driver annotated ({unannotated} unloaded outputs without parasitics)"


def gds_top(path):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(str(path))
    box = layout.top_cell().dbbox() if len(layout.top_cells()) == 1 else None
    return [cell.name for cell in layout.top_cells()], box


def main():
    logs = HANDOFF / "check"
    logs.mkdir(parents=True, exist_ok=True)

    def guarded(name, check):
        try:
            check()
        except Exception as error:
            record(name, False, f"could not run: {error}")

    ports = {}
    guarded("rtl ports", lambda: ports.update(rtl=yosys_ports([f"read_verilog -sv {' '.join(RTL)}"], logs / "yosys_rtl.log")))
    cell_libraries = [str(PDK_LIBERTY / "sky130_fd_sc_hd__tt_025C_1v80.lib")] + SRAM_LIBERTY
    guarded("netlist ports", lambda: ports.update(netlist=yosys_ports(
        [f"read_liberty -lib {library}" for library in cell_libraries] + [f"read_verilog {HANDOFF / f'{TOP}.v'}"],
        logs / "yosys_netlist.log")))
    if "rtl" in ports and "netlist" in ports:
        detail = differences(ports["netlist"], ports["rtl"])
        record("netlist ports = rtl ports", not detail, detail or f"{len(ports['rtl'])} port bits")
    if "netlist" not in ports:
        record("views against the netlist", False, "no netlist ports to compare with")
        reference = {}
    else:
        reference = ports["netlist"]

    lef = {}

    def check_lef():
        signals, supplies, size = lef_pins(HANDOFF / f"{TOP}.lef")
        lef.update(supplies=supplies, size=size)
        detail = differences(signals, reference)
        record("lef pins = netlist ports", bool(reference) and not detail, detail or f"{len(signals)} signal pins")
        record("lef supply pins", supplies == SUPPLIES, ", ".join(f"{name} {use}" for name, use in sorted(supplies.items())))
    guarded("lef pins", check_lef)

    delays = {}
    for corner in CORNERS:
        def check_liberty(corner=corner):
            signals, supplies, corner_delays = liberty_view(HANDOFF / f"{TOP}_{corner}.lib")
            detail = differences(signals, reference)
            record(f"liberty {corner} pins = netlist ports", bool(reference) and not detail, detail or f"{len(signals)} pins")
            record(f"liberty {corner} supply pins", supplies == SUPPLIES,
                   ", ".join(f"{name} {kind}" for name, kind in sorted(supplies.items())))
            outputs = {name for name, direction in reference.items() if direction == "output"}
            timed = {name for name, _ in corner_delays}
            record(f"liberty {corner} clock-to-output arcs", bool(outputs) and timed == outputs,
                   f"{len(timed)} of {len(outputs)} outputs; missing {sorted(outputs - timed)[:5]}" if timed != outputs
                   else f"{len(timed)} outputs")
            delays[corner] = corner_delays
        guarded(f"liberty {corner}", check_liberty)

    if len(delays) == len(CORNERS):
        keys = set.intersection(*(set(found) for found in delays.values()))
        slow, typical, fast = (delays[corner] for corner in CORNERS)
        disordered = sorted(key for key in keys if not fast[key] < typical[key] < slow[key])
        worst = {corner: max(delays[corner].values(), default=0.0) for corner in CORNERS}
        uneven = any(set(found) != keys for found in delays.values())
        record("clock-to-output ff < tt < ss", bool(keys) and not disordered and not uneven,
               "the corners time different arcs" if uneven else
               f"{len(disordered)} of {len(keys)} arcs out of order, first {disordered[0]}" if disordered else
               "worst " + ", ".join(f"{corner} {value:.3f} ns" for corner, value in worst.items()))
    else:
        record("clock-to-output ff < tt < ss", False, "a Liberty view could not be read")

    with concurrent.futures.ThreadPoolExecutor(max_workers=int(os.environ.get("NUM_CORES", "2"))) as pool:
        sessions = {(mode, corner): pool.submit(sta_session, mode, corner, logs) for mode in MODES for corner in CORNERS}
        for (mode, corner), session in sessions.items():
            try:
                passed, detail = session.result()
            except Exception as error:
                passed, detail = False, f"could not run: {error}"
            record(f"sdc {mode} on netlist and spef {corner}", passed, detail)

    def check_gds():
        tops, box = gds_top(HANDOFF / f"{TOP}.gds")
        record("gds top cell", tops == [TOP], ", ".join(tops))
        if "size" in lef:
            size = (round(box.width(), 3), round(box.height(), 3)) if box else None
            record("gds outline = lef size", box is not None and box.left == 0 and box.bottom == 0 and size == lef["size"],
                   f"gds {size}, lef {lef['size']}")
    guarded("gds", check_gds)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
