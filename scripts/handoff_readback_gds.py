#!/usr/bin/env python3
# GDS read-back against the LEF abstract
import argparse
import re
import sys

import klayout.db as db

MEMORY = "RM_IHPSG13_1P_512x64_c2_bm_bist"
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def report(passed, text):
    print(f"handoff_readback_gds: {'PASS' if passed else 'FAIL'} {text}", flush=True)
    return passed


def read_lef(path):
    """The macro's name, size, pins as {name: [(layer, rect)]} and overlap rectangles."""
    tokens = re.findall(r";|[^\s;]+", re.sub(r"#.*", "", open(path).read()))
    macro = None
    size = None
    pins = {}
    overlap = []
    pin = None
    layer = None
    in_obs = False
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO":
            macro = tokens[index + 1]
            index += 2
            continue
        if word == "SIZE":
            size = (float(tokens[index + 1]), float(tokens[index + 3]))
        elif word == "PIN":
            pin = tokens[index + 1]
            pins[pin] = []
            index += 2
            continue
        elif word == "PORT":
            index += 1
            continue
        elif word == "OBS":
            in_obs = True
            index += 1
            continue
        elif word == "LAYER":
            layer = tokens[index + 1]
        elif word == "RECT":
            rect = tuple(float(value) for value in tokens[index + 1:index + 5])
            if in_obs:
                if layer == "OVERLAP":
                    overlap.append(rect)
            elif pin is not None:
                pins[pin].append((layer, rect))
            else:
                raise ValueError(f"{path}: RECT outside a pin or OBS")
        elif word == "END":
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if pin is not None and following == pin:
                pin = None
                index += 2
                continue
            in_obs = False
            index += 1
            continue
        while index < len(tokens) and tokens[index] != ";":
            index += 1
        index += 1
    if macro is None or size is None or not pins:
        raise ValueError(f"{path}: no MACRO, SIZE or PIN")
    return macro, size, pins, overlap


def read_map(path):
    """GDS layer and datatype of each LEF layer's drawing and pin shapes."""
    drawing = {}
    pin = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 4 or line.startswith("#") or not fields[2].isdigit():
            continue
        name, kinds, number, datatype = fields
        kinds = kinds.split(",")
        if "NET" in kinds:
            drawing[name] = (int(number), int(datatype))
        elif "PIN" in kinds:
            pin[name] = (int(number), int(datatype))
    return drawing, pin


def region(layout, top, layer, box=None):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index) if box is None else top.begin_shapes_rec_touching(index, box)
    found = db.Region(shapes)
    found.merge()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF to GDS layer map")
    args = parser.parse_args()

    macro, size, pins, overlap = read_lef(args.lef)
    drawing, pin_layers = read_map(args.map)
    print(f"handoff_readback_gds: reading {args.gds}", flush=True)
    layout = db.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    checks = []

    # Compare the top cell with the LEF's size
    tops = layout.top_cells()
    names = [cell.name for cell in tops]
    checks.append(report(names == [macro], f"top cells {', '.join(names[:4])}{' ...' if len(names) > 4 else ''}"
                         f" ({len(names)}), LEF macro {macro}"))
    top = layout.cell(macro)
    if top is None:
        print(f"handoff_readback_gds: FAIL, no cell {macro}")
        return 1
    box = top.dbbox()
    checks.append(report(abs(box.left) < dbu and abs(box.bottom) < dbu and abs(box.right - size[0]) < dbu
                         and abs(box.top - size[1]) < dbu,
                         f"bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
                         f"LEF SIZE {size[0]:.3f} BY {size[1]:.3f}"))

    # Find each LEF pin rectangle in metal and in a pin shape of its layer
    missing = []
    shapes = 0
    for name, ports in sorted(pins.items()):
        if not ports:
            missing.append(f"{name} has no shape in the LEF")
        for layer, rect in ports:
            if layer not in drawing or layer not in pin_layers:
                missing.append(f"{name} on {layer}, which the layer map lacks")
                continue
            target = db.Box(*(round(value / dbu) for value in rect))
            wanted = db.Region(target)
            metal = region(layout, top, drawing[layer], target) & wanted
            marked = region(layout, top, pin_layers[layer], target) & wanted
            if not (wanted - metal).is_empty():
                missing.append(f"{name} {layer} {rect} not covered by metal")
            elif marked.is_empty():
                missing.append(f"{name} {layer} {rect} has no pin shape")
            shapes += 1
    signals = sum(1 for ports in pins.values() if any(layer != "TopMetal1" for layer, rect in ports))
    checks.append(report(not missing, f"{shapes} pin rectangles of {len(pins)} pins ({signals} signals) "
                         f"found on their layers" + (f"; {len(missing)} not, first: {missing[0]}" if missing else "")))

    # Check that the memory and every cell brought their layouts
    memory = layout.cell(MEMORY)
    memory_shapes = 0
    if memory is not None:
        for index in layout.layer_indexes():
            shapes_in = memory.begin_shapes_rec(index)
            while not shapes_in.at_end():
                memory_shapes += 1
                shapes_in.next()
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == MEMORY)
    empty = sorted({instance.cell.name for instance in top.each_inst() if instance.cell.is_empty()})
    checks.append(report(memory is not None and memory_shapes > 0 and placed > 0 and not empty,
                         f"{MEMORY} holds {memory_shapes} shapes, {placed} placed; "
                         f"{len(empty)} empty cells{': ' + ', '.join(empty[:5]) if empty else ''}"))

    # Keep the notch free of metal
    outline = db.Region()
    for rect in overlap:
        outline.insert(db.Box(*(round(value / dbu) for value in rect)))
    notch = db.Region(db.Box(0, 0, round(size[0] / dbu), round(size[1] / dbu))) - outline
    intruders = []
    for layer in METALS:
        found = region(layout, top, drawing[layer], notch.bbox()) & notch
        if not found.is_empty():
            intruders.append(f"{layer} {found.area() * dbu * dbu:.2f} um2")
    notch_box = notch.bbox()
    checks.append(report(bool(overlap) and not notch.is_empty() and not intruders,
                         f"notch {notch_box.width() * dbu:.3f} x {notch_box.height() * dbu:.3f} um from LEF OVERLAP, "
                         f"metal in it: {', '.join(intruders) if intruders else 'none'}"))

    # Hold TopMetal1 to the supply straps and keep TopMetal2 free
    straps = db.Region()
    for name, ports in pins.items():
        for layer, rect in ports:
            if layer == "TopMetal1":
                straps.insert(db.Box(*(round(value / dbu) for value in rect)))
    loose = region(layout, top, drawing["TopMetal1"]) - straps
    checks.append(report(loose.is_empty(), f"TopMetal1 outside the {straps.count()} LEF straps: "
                         f"{loose.area() * dbu * dbu:.2f} um2"))
    top_metal2 = [index for index in layout.layer_indexes() if layout.get_info(index).layer == drawing["TopMetal2"][0]]
    count = sum(db.Region(top.begin_shapes_rec(index)).count() for index in top_metal2)
    checks.append(report(count == 0, f"{count} TopMetal2 shapes"))

    failed = checks.count(False)
    print(f"handoff_readback_gds: {'PASS' if not failed else 'FAIL'}, {len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, RuntimeError) as error:
        print(f"handoff_readback_gds: FAIL {error}")
        sys.exit(1)
