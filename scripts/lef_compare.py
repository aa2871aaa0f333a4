#!/usr/bin/env python3
# Hand-off LEF against a reference table
import argparse
import os
import sys
from decimal import Decimal, InvalidOperation

TOOL = "lef_compare"
HEADER_WORDS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR")
SUPPLY_USES = ("POWER", "GROUND")
OUTLINE_LAYER = "OVERLAP"
GRID = Decimal("0.001")
TABLE_FIELDS = {"release": (1,), "version": (1,), "busbitchars": (1,), "dividerchar": (1,), "macro": (1,),
                "class": (1, 2), "origin": (2,), "foreign": (1, 3, 4), "size": (2,), "symmetry": (1, 2, 3),
                "outline": (4,), "pin": (3,), "supply": (3,), "port": (7,), "obstruction": (5,)}


class LefError(Exception):
    pass


def differences_text(count):
    return f"{count} difference" if count == 1 else f"{count} differences"


def length(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise LefError(f"{where}: {text} is not a number") from None
    if not value.is_finite():
        raise LefError(f"{where}: {text} is not a number")
    if value != value.quantize(GRID):
        raise LefError(f"{where}: {text} is finer than 1 nm")
    if value == 0:
        value = Decimal(0)
    return f"{value.quantize(GRID)}"


def rectangle(fields, where):
    if len(fields) != 4:
        raise LefError(f"{where}: a rectangle needs 4 numbers, found {len(fields)}")
    rect = tuple(length(field, where) for field in fields)
    x0, y0, x1, y1 = (Decimal(value) for value in rect)
    if x0 >= x1 or y0 >= y1:
        raise LefError(f"{where}: rectangle {' '.join(rect)} is empty or reversed")
    return rect


def new_macro(name):
    return {"name": name, "class": None, "origin": None, "foreign": None, "size": None,
            "symmetry": None, "pins": [], "obstructions": []}


def new_pin(name):
    return {"name": name, "direction": None, "use": None, "ports": []}


# LEF reading

class Reader:
    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                self.words.extend((word, number) for word in line.split("#", 1)[0].split())
        self.index = 0

    def where(self):
        index = min(self.index, len(self.words)) - 1
        return f"{self.path}:{self.words[index][1] if index >= 0 else 0}"

    def peek(self):
        return self.words[self.index][0] if self.index < len(self.words) else None

    def take(self, inside):
        if self.index >= len(self.words):
            raise LefError(f"{self.path}: the file ends inside {inside}")
        self.index += 1
        return self.words[self.index - 1][0]

    def statement(self, keyword, inside, counts):
        fields = []
        while True:
            word = self.take(inside)
            if word == ";":
                break
            if word.endswith(";") or word in HEADER_WORDS + ("END", "PIN", "PORT", "OBS", "MACRO"):
                raise LefError(f"{self.where()}: unparsed {keyword} statement at {word}")
            fields.append(word)
        if len(fields) not in counts:
            raise LefError(f"{self.where()}: {keyword} with {len(fields)} fields")
        return fields

    def unparsed(self, word, inside):
        raise LefError(f"{self.where()}: unparsed statement {word} in {inside}")


def set_once(record, key, value, where):
    if record[key] is not None:
        raise LefError(f"{where}: a second {key.upper()} statement")
    record[key] = value


def read_geometry(reader, inside):
    shapes = []
    layer = None
    while True:
        word = reader.take(inside)
        if word == "END":
            break
        if word == "LAYER":
            layer = reader.statement(word, inside, (1,))[0]
        elif word == "RECT":
            fields = reader.statement(word, inside, (4,))
            if layer is None:
                raise LefError(f"{reader.where()}: RECT before any LAYER in {inside}")
            shapes.append((layer, rectangle(fields, reader.where())))
        else:
            reader.unparsed(word, inside)
    if not shapes:
        raise LefError(f"{reader.where()}: {inside} has no rectangle")
    return shapes


def read_pin(reader, macro):
    name = reader.take("a PIN statement")
    inside = f"PIN {name}"
    pin = new_pin(name)
    while True:
        word = reader.take(inside)
        if word == "END":
            if reader.take(inside) != name:
                raise LefError(f"{reader.where()}: {inside} is not closed by END {name}")
            break
        if word == "DIRECTION":
            set_once(pin, "direction", " ".join(reader.statement(word, inside, (1, 2))), reader.where())
        elif word == "USE":
            set_once(pin, "use", reader.statement(word, inside, (1,))[0], reader.where())
        elif word == "PORT":
            pin["ports"].append(read_geometry(reader, f"a PORT of {inside}"))
        else:
            reader.unparsed(word, inside)
    if not pin["ports"]:
        raise LefError(f"{reader.where()}: {inside} has no PORT")
    if any(other["name"] == name for other in macro["pins"]):
        raise LefError(f"{reader.where()}: a second {inside}")
    return pin


def read_macro(reader):
    name = reader.take("a MACRO statement")
    inside = f"MACRO {name}"
    macro = new_macro(name)
    while True:
        word = reader.take(inside)
        if word == "END":
            if reader.take(inside) != name:
                raise LefError(f"{reader.where()}: {inside} is not closed by END {name}")
            break
        where = reader.where()
        if word == "CLASS":
            set_once(macro, "class", " ".join(reader.statement(word, inside, (1, 2))), where)
        elif word == "ORIGIN":
            fields = reader.statement(word, inside, (2,))
            set_once(macro, "origin", tuple(length(field, where) for field in fields), where)
        elif word == "FOREIGN":
            fields = reader.statement(word, inside, (1, 3, 4))
            point = tuple(length(field, where) for field in fields[1:3])
            set_once(macro, "foreign", (fields[0],) + point + tuple(fields[3:]), where)
        elif word == "SIZE":
            fields = reader.statement(word, inside, (3,))
            if fields[1] != "BY":
                raise LefError(f"{where}: unparsed SIZE statement")
            set_once(macro, "size", (length(fields[0], where), length(fields[2], where)), where)
        elif word == "SYMMETRY":
            set_once(macro, "symmetry", tuple(reader.statement(word, inside, (1, 2, 3))), where)
        elif word == "PIN":
            macro["pins"].append(read_pin(reader, macro))
        elif word == "OBS":
            macro["obstructions"].extend(read_geometry(reader, f"the OBS of {inside}"))
        else:
            reader.unparsed(word, inside)
    return macro


def read_lef(path):
    reader = Reader(path)
    header = {}
    macro = None
    ended = False
    while reader.peek() is not None:
        if ended:
            raise LefError(f"{reader.where()}: text after END LIBRARY")
        word = reader.take("the library")
        if word in HEADER_WORDS:
            if word in header:
                raise LefError(f"{reader.where()}: a second {word} statement")
            header[word] = reader.statement(word, "the library", (1,))[0]
        elif word == "MACRO":
            if macro is not None:
                raise LefError(f"{reader.where()}: a second MACRO, the block must be the only one")
            macro = read_macro(reader)
        elif word == "END":
            if reader.take("the library") != "LIBRARY":
                raise LefError(f"{reader.where()}: unparsed END at the top level")
            ended = True
        else:
            reader.unparsed(word, "the library")
    if not ended:
        raise LefError(f"{path}: no END LIBRARY, the file may be cut short")
    return check_block(path, header, macro)


def check_block(path, header, macro):
    if macro is None:
        raise LefError(f"{path}: no MACRO section")
    if macro["size"] is None:
        raise LefError(f"{path}: MACRO {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"{path}: MACRO {macro['name']} has no PIN")
    return {"header": header, "macro": macro}


# Table writing and reading

def table_lines(lef, release):
    macro = lef["macro"]
    lines = [f"# Generated by scripts/lef_compare.py --write from the hand-off LEF abstract of release {release}; do not edit",
             "# Lengths in um. A pin's port records follow it in order, by port number.",
             f"release {release}"]
    lines += [f"{word.lower()} {value}" for word, value in lef["header"].items()]
    lines.append(f"macro {macro['name']}")
    if macro["class"] is not None:
        lines.append(f"class {macro['class']}")
    if macro["origin"] is not None:
        lines.append(f"origin {' '.join(macro['origin'])}")
    if macro["foreign"] is not None:
        lines.append(f"foreign {' '.join(macro['foreign'])}")
    lines.append(f"size {' '.join(macro['size'])}")
    if macro["symmetry"] is not None:
        lines.append(f"symmetry {' '.join(macro['symmetry'])}")
    lines += [f"outline {' '.join(rect)}" for layer, rect in macro["obstructions"] if layer == OUTLINE_LAYER]
    for pin in macro["pins"]:
        kind = "supply" if pin["use"] in SUPPLY_USES else "pin"
        lines.append(f"{kind} {pin['name']} {(pin['direction'] or 'none').replace(' ', '_')} {pin['use'] or 'none'}")
        for number, port in enumerate(pin["ports"], 1):
            lines += [f"port {pin['name']} {number} {layer} {' '.join(rect)}" for layer, rect in port]
    lines += [f"obstruction {layer} {' '.join(rect)}" for layer, rect in macro["obstructions"] if layer != OUTLINE_LAYER]
    return lines


def read_table(path):
    header = {}
    macro = None
    release = None
    outline = []
    obstructions = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind, values = fields[0], fields[1:]
            if kind not in TABLE_FIELDS:
                raise LefError(f"{where}: unparsed record {kind}")
            if len(values) not in TABLE_FIELDS[kind]:
                raise LefError(f"{where}: {kind} record with {len(values)} fields")
            if kind not in ("release", "macro") and kind.upper() not in HEADER_WORDS and macro is None:
                raise LefError(f"{where}: {kind} record before the macro record")
            if kind == "release":
                release = values[0]
            elif kind.upper() in HEADER_WORDS:
                header[kind.upper()] = values[0]
            elif kind == "macro":
                if macro is not None:
                    raise LefError(f"{where}: a second macro record")
                macro = new_macro(values[0])
            elif kind == "class":
                set_once(macro, "class", " ".join(values), where)
            elif kind == "origin":
                set_once(macro, "origin", tuple(length(value, where) for value in values), where)
            elif kind == "foreign":
                point = tuple(length(value, where) for value in values[1:3])
                set_once(macro, "foreign", (values[0],) + point + tuple(values[3:]), where)
            elif kind == "size":
                set_once(macro, "size", tuple(length(value, where) for value in values), where)
            elif kind == "symmetry":
                set_once(macro, "symmetry", tuple(values), where)
            elif kind == "outline":
                outline.append((OUTLINE_LAYER, rectangle(values, where)))
            elif kind in ("pin", "supply"):
                if any(pin["name"] == values[0] for pin in macro["pins"]):
                    raise LefError(f"{where}: a second record of pin {values[0]}")
                pin = new_pin(values[0])
                pin["direction"] = None if values[1] == "none" else values[1].replace("_", " ")
                pin["use"] = None if values[2] == "none" else values[2]
                if (kind == "supply") != (pin["use"] in SUPPLY_USES):
                    raise LefError(f"{where}: {kind} record with use {values[2]}")
                macro["pins"].append(pin)
            elif kind == "port":
                pin = macro["pins"][-1] if macro["pins"] else None
                if pin is None or pin["name"] != values[0]:
                    raise LefError(f"{where}: port record of {values[0]} away from its pin record")
                port = int(values[1]) if values[1].isdigit() else 0
                if port == len(pin["ports"]) + 1:
                    pin["ports"].append([])
                elif port != len(pin["ports"]):
                    raise LefError(f"{where}: port {values[1]} of {values[0]} out of order")
                pin["ports"][-1].append((values[2], rectangle(values[3:], where)))
            else:
                obstructions.append((values[0], rectangle(values[1:], where)))
    if release is None:
        raise LefError(f"{path}: no release record")
    if macro is not None:
        macro["obstructions"] = outline + obstructions
        for pin in macro["pins"]:
            if not pin["ports"]:
                raise LefError(f"{path}: pin {pin['name']} has no port record")
    return release, check_block(path, header, macro)


# Outline as a polygon

def outline_corners(rects):
    """Corners of a union of rectangles that meet only at their edges."""
    boxes = [tuple(Decimal(value) for value in rect) for rect in rects]
    for index, a in enumerate(boxes):
        for b in boxes[index + 1:]:
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                raise LefError("outline rectangles overlap")
    counts = {}
    for x0, y0, x1, y1 in boxes:
        for point in ((x0, y0), (x0, y1), (x1, y0), (x1, y1)):
            counts[point] = counts.get(point, 0) + 1
    return sorted(point for point, count in counts.items() if count % 2 == 1)


def describe_outline(macro):
    rects = [rect for layer, rect in macro["obstructions"] if layer == OUTLINE_LAYER]
    if not rects:
        return "no OVERLAP rectangles"
    corners = outline_corners(rects)
    area = sum((Decimal(x1) - Decimal(x0)) * (Decimal(y1) - Decimal(y0)) for x0, y0, x1, y1 in rects)
    points = " ".join(f"({x} {y})" for x, y in corners)
    return f"{len(rects)} OVERLAP rectangles, {len(corners)} corners {points}, {area:.1f} um2"


# Comparison

def describe(lef):
    macro = lef["macro"]
    signals = [pin for pin in macro["pins"] if pin["use"] not in SUPPLY_USES]
    supplies = [pin for pin in macro["pins"] if pin["use"] in SUPPLY_USES]
    straps = sum(len(pin["ports"]) for pin in supplies)
    return (f"macro {macro['name']}, SIZE {' x '.join(macro['size'])}, {len(signals)} signal pins, "
            f"{len(supplies)} supply pins with {straps} ports, {len(macro['obstructions'])} OBS rectangles")


def shown(value):
    if value is None:
        return "none"
    return " ".join(value) if isinstance(value, tuple) else value


def compare_ports(name, ports, reference):
    differences = []
    if len(ports) != len(reference):
        differences.append(f"pin {name} has {len(ports)} ports, reference {len(reference)}")
    for number, (port, expected) in enumerate(zip(ports, reference), 1):
        if len(port) != len(expected):
            differences.append(f"pin {name} port {number} has {len(port)} shapes, reference {len(expected)}")
        for index, (shape, wanted) in enumerate(zip(port, expected), 1):
            if shape[0] != wanted[0]:
                differences.append(f"pin {name} port {number} shape {index} layer {shape[0]}, reference {wanted[0]}")
            if shape[1] != wanted[1]:
                differences.append(f"pin {name} port {number} shape {index} at {' '.join(shape[1])}, "
                                   f"reference {' '.join(wanted[1])}")
    return differences


def compare_pin(pin, reference):
    name = pin["name"]
    differences = []
    for label in ("direction", "use"):
        if pin[label] != reference[label]:
            differences.append(f"pin {name} {label} {pin[label] or 'none'}, reference {reference[label] or 'none'}")
    return differences + compare_ports(name, pin["ports"], reference["ports"])


def compare(lef, reference, release):
    macro = lef["macro"]
    wanted = reference["macro"]
    differences = []

    def field(label, ours, theirs):
        if ours != theirs:
            differences.append(f"{label} {shown(ours)}, reference {shown(theirs)}")

    # Library header and macro statements
    for word in sorted(set(lef["header"]) | set(reference["header"])):
        field(word, lef["header"].get(word), reference["header"].get(word))
    field("macro", macro["name"], wanted["name"])
    field("class", macro["class"], wanted["class"])
    field("origin", macro["origin"], wanted["origin"])
    field("foreign", macro["foreign"], wanted["foreign"])
    if macro["size"] != wanted["size"]:
        differences.append(f"size {' x '.join(macro['size'])}, reference {' x '.join(wanted['size'])}")
    field("symmetry", macro["symmetry"], wanted["symmetry"])
    before = len(differences)
    print(f"{TOOL}: header, CLASS, ORIGIN, FOREIGN, SIZE and SYMMETRY: {differences_text(len(differences))}", flush=True)

    # Outline
    ours = [rect for layer, rect in macro["obstructions"] if layer == OUTLINE_LAYER]
    theirs = [rect for layer, rect in wanted["obstructions"] if layer == OUTLINE_LAYER]
    if ours != theirs:
        differences.append(f"outline {describe_outline(macro)}, reference {describe_outline(wanted)}")
    print(f"{TOOL}: outline {describe_outline(macro)}: {differences_text(len(differences) - before)}", flush=True)

    # Pin names and order
    before = len(differences)
    names = [pin["name"] for pin in macro["pins"]]
    expected = [pin["name"] for pin in wanted["pins"]]
    differences += [f"pin {name} missing" for name in expected if name not in names]
    differences += [f"pin {name} not in release {release}" for name in names if name not in expected]
    common = [name for name in names if name in expected]
    common_expected = [name for name in expected if name in names]
    for position, (name, other) in enumerate(zip(common, common_expected), 1):
        if name != other:
            differences.append(f"pin order: {name} where release {release} has {other} (common pin {position})")
            break
    print(f"{TOOL}: {len(expected)} pin names of release {release} in order: {differences_text(len(differences) - before)}",
          flush=True)

    # Each pin's direction, use and shapes
    pins = {pin["name"]: pin for pin in macro["pins"]}
    before = len(differences)
    signals = [pin for pin in wanted["pins"] if pin["use"] not in SUPPLY_USES]
    for pin_expected in signals:
        pin = pins.get(pin_expected["name"])
        if pin is not None:
            differences += compare_pin(pin, pin_expected)
    print(f"{TOOL}: {len(signals)} signal pins (direction, use, layers, rectangles): "
          f"{differences_text(len(differences) - before)}", flush=True)

    # Supplies, whose straps come from the same power grid stage in both releases
    for pin_expected in wanted["pins"]:
        pin = pins.get(pin_expected["name"])
        if pin_expected["use"] not in SUPPLY_USES or pin is None:
            continue
        before = len(differences)
        differences += compare_pin(pin, pin_expected)
        layers = ", ".join(sorted({layer for port in pin["ports"] for layer, rect in port}))
        print(f"{TOOL}: supply {pin['name']} {pin['direction']} {pin['use']}, {len(pin['ports'])} straps on {layers}, "
              f"reference {len(pin_expected['ports'])}: {differences_text(len(differences) - before)}", flush=True)
    print(f"{TOOL}: the supply straps are compared shape by shape too, because both releases build "
          f"the power grid in the same flow stage", flush=True)

    # Obstructions on the routing layers
    before = len(differences)
    for layer in sorted({layer for layer, rect in macro["obstructions"] + wanted["obstructions"]} - {OUTLINE_LAYER}):
        ours = [rect for other, rect in macro["obstructions"] if other == layer]
        theirs = [rect for other, rect in wanted["obstructions"] if other == layer]
        if len(ours) != len(theirs):
            differences.append(f"obstruction {layer}: {len(ours)} rectangles, reference {len(theirs)}")
        for index, (rect, other) in enumerate(zip(ours, theirs), 1):
            if rect != other:
                differences.append(f"obstruction {layer} rectangle {index} at {' '.join(rect)}, "
                                   f"reference {' '.join(other)}")
    obstructions = sum(1 for layer, rect in wanted["obstructions"] if layer != OUTLINE_LAYER)
    print(f"{TOOL}: {obstructions} routing obstruction rectangles: {differences_text(len(differences) - before)}", flush=True)
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare a hand-off LEF with a reference table, or write the table")
    parser.add_argument("lef")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--reference", help="table to compare the LEF with")
    action.add_argument("--write", help="table to write from the LEF")
    parser.add_argument("--release", help="release whose LEF is written as a table, for example 1.2")
    args = parser.parse_args()

    print(f"{TOOL}: reading {args.lef}", flush=True)
    try:
        lef = read_lef(args.lef)
    except (OSError, LefError) as error:
        print(f"{TOOL}: FAIL cannot read the LEF: {error}")
        return 1
    print(f"{TOOL}: {describe(lef)}", flush=True)

    # Write the table
    if args.write:
        if not args.release:
            print(f"{TOOL}: FAIL --write needs --release")
            return 1
        lines = table_lines(lef, args.release)
        with open(args.write + ".tmp", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        os.replace(args.write + ".tmp", args.write)
        print(f"{TOOL}: wrote {args.write}, {len(lines)} lines, release {args.release}")
        return 0

    # Compare with the table
    try:
        release, reference = read_table(args.reference)
    except (OSError, LefError) as error:
        print(f"{TOOL}: FAIL cannot read the reference table: {error}")
        return 1
    print(f"{TOOL}: reference {args.reference}, release {release}: {describe(reference)}", flush=True)
    try:
        differences = compare(lef, reference, release)
    except LefError as error:
        print(f"{TOOL}: FAIL {error}")
        return 1
    for difference in differences:
        print(f"{TOOL}: FAIL {difference}")
    if differences:
        print(f"{TOOL}: FAIL, {differences_text(len(differences))} from release {release}")
        return 1
    print(f"{TOOL}: PASS, pins, pin order, outline and obstructions equal release {release}'s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
