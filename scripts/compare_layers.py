#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of ouray_mer, for the metal-only respin."""

import argparse
import collections
import os
import re
import sys
import time
from pathlib import Path

import klayout.db as db

TOP = "ouray_mer"

# Layers that the respin may change, by the layer part of the kit's name
METAL_LAYERS = {"mcon", "met1", "met2", "met3", "met4", "met5", "via", "via2", "via3", "via4"}

# The flow's DEF reader puts placement blockages on a layer without a GDS number
# (PLACEMENT_BLK in the platform's KLayout technology), and the stream-out gives it 14/0,
# which the kit's table leaves free. Placement is frozen, so the layer is too.
FLOW_LAYERS = {(14, 0): "PLACEMENT_BLK"}


class CompareError(Exception):
    pass


# Layer names from the kit's KLayout layer properties
def kit_layer_names(path):
    text = Path(path).read_text()
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>\s*(\d+)/(\d+)@\d+\s*</source>", block)
        if not name or not source:
            continue
        number = (int(source[1]), int(source[2]))
        label = name[1].split(" - ")[0].strip()
        if number in names and layer_of(names[number]) != layer_of(label):
            raise CompareError(f"{number[0]}/{number[1]} is both {names[number]} and {label} in {path}")
        names.setdefault(number, label)
    if not names:
        raise CompareError(f"no layer names in {path}")
    for number, label in FLOW_LAYERS.items():
        if number in names:
            raise CompareError(f"{number[0]}/{number[1]} is {names[number]} in {path}, not the flow's {label}")
        names[number] = label
    return names


def layer_of(label):
    return label.split(".")[0]


def read_layout(path):
    if not Path(path).is_file():
        raise CompareError(f"{path} does not exist")
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        raise CompareError(f"{path} has the top cells {tops}, not {TOP} alone")
    return layout


# Layers with any shape or text below the top cell
def used_layers(layout):
    top = layout.top_cell()
    used = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            used[(info.layer, info.datatype)] = index
    return used


def text_keys(shapes):
    return collections.Counter((text.string, str(text.trans)) for text in db.Texts(shapes).each())


def instance_key(layout, instance):
    array = instance.cell_inst
    return (layout.cell(array.cell_index).name, str(array.trans) if not array.is_complex() else str(array.cplx_trans),
            str(array.a), str(array.b), array.na, array.nb)


def instances(layout, cell):
    return collections.Counter(instance_key(layout, instance) for instance in cell.each_inst())


# Cells whose content differs, with every cell above them
def changed_cells(base, respin, layers):
    changed = set()
    for name in {cell.name for cell in base.each_cell()} | {cell.name for cell in respin.each_cell()}:
        cell_base = base.cell(name)
        cell_respin = respin.cell(name)
        if cell_base is None or cell_respin is None:
            changed.add(name)
            continue
        if name == TOP:
            continue
        if instances(base, cell_base) != instances(respin, cell_respin):
            changed.add(name)
            continue
        for index_base, index_respin in layers:
            shapes_base = cell_base.shapes(index_base) if index_base is not None else None
            shapes_respin = cell_respin.shapes(index_respin) if index_respin is not None else None
            if shapes_base is None or shapes_respin is None:
                if (shapes_base is not None and not shapes_base.is_empty()) or \
                        (shapes_respin is not None and not shapes_respin.is_empty()):
                    changed.add(name)
                    break
                continue
            if shapes_base.is_empty() and shapes_respin.is_empty():
                continue
            if not (db.Region(shapes_base) ^ db.Region(shapes_respin)).is_empty() or \
                    text_keys(shapes_base) != text_keys(shapes_respin):
                changed.add(name)
                break
    # a parent of a changed cell has changed too
    for layout in (base, respin):
        for index in layout.each_cell_bottom_up():
            cell = layout.cell(index)
            if any(layout.cell(child).name in changed for child in cell.each_child_cell()):
                changed.add(cell.name)
    return changed


# Top instances that are in one file only or whose cell changed
def changed_instances(base, respin, changed):
    found = {}
    for side, layout in (("base", base), ("respin", respin)):
        found[side] = collections.defaultdict(list)
        for instance in layout.top_cell().each_inst():
            found[side][instance_key(layout, instance)].append(instance)
    # grouped by cell, so that a layer skips the cells that have nothing on it
    result = {"base": collections.defaultdict(list), "respin": collections.defaultdict(list)}
    for side, other in (("base", "respin"), ("respin", "base")):
        for key, group in found[side].items():
            surplus = len(group) - len(found[other].get(key, ()))
            if key[0] in changed:
                chosen = group
            elif surplus > 0:
                chosen = group[:surplus]
            else:
                continue
            for instance in chosen:
                result[side][instance.cell_index].append(instance)
    return result


def instance_name(instance):
    name = instance.property(1)
    return str(name) if name is not None else "(no name)"


# Flat comparison of one layer inside the window where the two tops may differ
def compare_layer(base, respin, index_base, index_respin, moved):
    window = db.Region()
    top_base, top_respin = base.top_cell(), respin.top_cell()
    local = db.Region(top_base.shapes(index_base)) ^ db.Region(top_respin.shapes(index_respin))
    for polygon in local.each():
        window.insert(polygon.bbox())
    texts_base = text_keys(top_base.shapes(index_base))
    texts_respin = text_keys(top_respin.shapes(index_respin))
    for shapes in (top_base.shapes(index_base), top_respin.shapes(index_respin)):
        for text in db.Texts(shapes).each():
            key = (text.string, str(text.trans))
            if texts_base[key] != texts_respin[key]:
                window.insert(text.bbox().enlarged(1, 1))
    for layout, index, side in ((base, index_base, "base"), (respin, index_respin, "respin")):
        for cell_index, group in moved[side].items():
            if layout.cell(cell_index).bbox(index).empty():
                continue
            for instance in group:
                window.insert(instance.cell_inst.bbox_per_layer(layout, index).enlarged(1, 1))
    if window.is_empty():
        return 0.0, 0
    window.merge()

    # Outside the window both tops hold the same cells at the same places and the same
    # shapes of their own, so the flat XOR inside it is the XOR of the whole layer.
    regions, texts = {}, {}
    for side, layout, index in (("base", base, index_base), ("respin", respin, index_respin)):
        shapes = db.RecursiveShapeIterator(layout, layout.top_cell(), index, window, True)
        regions[side] = db.Region(shapes) & window
        shapes = db.RecursiveShapeIterator(layout, layout.top_cell(), index, window, True)
        shapes.shape_flags = db.Shapes.STexts
        texts[side] = collections.Counter((text.string, str(text.trans)) for text in db.Texts(shapes).each())
    area = (regions["base"] ^ regions["respin"]).area() * base.dbu * base.dbu
    differing = (texts["base"] - texts["respin"]) + (texts["respin"] - texts["base"])
    return area, sum(differing.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("respin")
    parser.add_argument("--layer-properties", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.tech/klayout/tech/sky130A.lyp"))
    arguments = parser.parse_args()
    start = time.time()
    failures = []

    try:
        names = kit_layer_names(arguments.layer_properties)
        base = read_layout(arguments.base)
        respin = read_layout(arguments.respin)
    except (CompareError, RuntimeError) as error:
        print(f"layer compare: cannot run: {error}")
        print("LAYER COMPARE FAIL")
        return 1
    if base.dbu != respin.dbu:
        print(f"layer compare: database units differ, {base.dbu} and {respin.dbu} um")
        print("LAYER COMPARE FAIL")
        return 1

    print(f"base   {arguments.base}")
    print(f"respin {arguments.respin}")
    print(f"layer names from {arguments.layer_properties}")
    used_base, used_respin = used_layers(base), used_layers(respin)
    numbers = sorted(set(used_base) | set(used_respin))

    pairs = [(used_base.get(number), used_respin.get(number)) for number in numbers]
    changed = changed_cells(base, respin, pairs)
    moved = changed_instances(base, respin, changed)
    below = sorted(changed - {TOP})
    print(f"cells changed below the top: {len(below)}"
          + (f" ({', '.join(below[:8])}{' ...' if len(below) > 8 else ''})" if below else ""))
    for side in ("base", "respin"):
        instances_moved = [instance for group in moved[side].values() for instance in group]
        listed = ", ".join(f"{instance_name(instance)} ({instance.cell.name} at {instance.dcplx_trans.disp})"
                           for instance in instances_moved[:6])
        print(f"top instances only in the {side} or of a changed cell: {len(instances_moved)}"
              + (f": {listed}{' ...' if len(instances_moved) > 6 else ''}" if instances_moved else ""))
    print()
    print(f"{'layer':<8} {'name':<22} {'class':<7} {'XOR area (um2)':>15} {'texts':>7}  result")

    for number in numbers:
        label = names.get(number)
        kind = "unknown" if label is None else "metal" if layer_of(label) in METAL_LAYERS else "frozen"
        index_base, index_respin = used_base.get(number), used_respin.get(number)
        layer = f"{number[0]}/{number[1]}"
        problems = []
        if kind == "unknown":
            problems.append("not in the kit's layer table")
        area_text = texts = ""
        if index_base is None or index_respin is None:
            problems.append(f"missing in the {'base' if index_base is None else 'respin'}")
            same = False
        else:
            area, texts = compare_layer(base, respin, index_base, index_respin, moved)
            same = area == 0 and texts == 0
            if kind == "frozen" and not same:
                problems.append("frozen layer differs")
            area_text = f"{area:.3f}"
        if problems:
            result = "FAIL, " + ", ".join(problems)
            failures.append(f"{layer} ({label or 'unnamed'}): {', '.join(problems)}")
        else:
            result = "same" if same else "differs, allowed"
        print(f"{layer:<8} {label or '?':<22} {kind:<7} {area_text:>15} {texts:>7}  {result}")

    print()
    print(f"{len(numbers)} layers compared in {time.time() - start:.0f} s")
    for failure in failures:
        print(f"failed: {failure}")
    print("LAYER COMPARE " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"layer compare: stopped: {error!r}")
        print("LAYER COMPARE FAIL")
        status = 1
    sys.exit(status)
