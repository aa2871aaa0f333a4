#!/usr/bin/env python3
# Memory and clock-gate remap check

import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")

MEMORY_LIBERTY = ["sky130A/libs.ref/sky130_sram_macros/lib/*.lib", "ihp-sg13g2/libs.ref/sg13g2_sram/lib/*.lib"]
CELL_LIBERTY = ["sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib",
                "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

# RTL wrappers left unmapped in a netlist count as what they wrap
WRAPPERS = {"sram_512x64": "memory", "clock_gate": "clock gate"}

KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor",
            "parameter", "localparam", "defparam", "integer", "genvar", "specify", "endspecify", "initial",
            "always", "function", "task", "begin", "end"}

TABLE_BEGIN = ".. begin generated table"
TABLE_END = ".. end generated table"
HEADINGS = ("sky130 instance", "sky130 cell", "IHP instance", "IHP cell")

IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^" + IDENTIFIER + r"\s+(?:#\s*\(.*?\)\s*)?" + IDENTIFIER + r"\s*\(", re.S)


def say(text):
    print("remap: " + text, flush=True)


def plain(name):
    """Escaped name without its backslash, and the flattener's / as a hierarchy dot."""
    return name.strip().lstrip("\\").replace("/", ".")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def kit_classes():
    """Cell name to class, from the kits' Liberty files."""
    classes = {}
    for pattern in MEMORY_LIBERTY:
        for path in sorted(glob.glob(os.path.join(PDK_ROOT, pattern))):
            with open(path, errors="replace") as handle:
                for line in handle:
                    match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                    if match:
                        classes[match.group(1)] = "memory"
                        break
    for relative in CELL_LIBERTY:
        path = os.path.join(PDK_ROOT, relative)
        with open(path, errors="replace") as handle:
            text = handle.read()
        cells = [(match.start(), match.group(1))
                 for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
        for match in re.finditer(r"clock_gating_integrated_cell\s*:", text):
            owners = [name for start, name in cells if start < match.start()]
            if owners:
                classes[owners[-1]] = "clock gate"
    if not any(kind == "memory" for kind in classes.values()):
        raise SystemExit("remap: FAIL, no memory Liberty found under %s" % PDK_ROOT)
    if not any(kind == "clock gate" for kind in classes.values()):
        raise SystemExit("remap: FAIL, no clock-gating cell found in the kits' Liberty")
    classes.update(WRAPPERS)
    return classes


def read_netlist(path):
    """Leaf instances from the top down, as normalised path and cell."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for block in re.finditer(r"\bmodule\s+" + IDENTIFIER + r"(.*?)\bendmodule\b", text, re.S):
        name = plain(block.group(1))
        instances = []
        for statement in block.group(2).split(";"):
            statement = statement.strip()
            first = statement.split(None, 1)[0] if statement else ""
            if not first or first in KEYWORDS or first.startswith("`"):
                continue
            match = INSTANCE.match(statement)
            if match:
                instances.append((plain(match.group(1)), plain(match.group(2))))
        modules[name] = instances
    if not modules:
        raise SystemExit("remap: FAIL, no module in %s" % path)
    used = {cell for instances in modules.values() for cell, _ in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise SystemExit("remap: FAIL, %s has %d top modules (%s)" % (path, len(tops), ", ".join(tops[:5])))

    leaves = {}
    stack = [(tops[0], "")]
    while stack:
        module, prefix = stack.pop()
        for cell, instance in modules[module]:
            full = prefix + instance
            if cell in modules:
                stack.append((cell, full + "."))
            else:
                leaves[full] = cell
    return tops[0], leaves


def parent(path):
    return path.rsplit(".", 1)[0] if "." in path else ""


def build_rows(sky130, ihp, classes):
    """Pair each sky130 memory or clock gate with the IHP cell of its class under the same wrapper."""
    rows = []
    problems = []
    by_parent = {}
    for path, cell in ihp.items():
        if cell in classes:
            by_parent.setdefault((parent(path), classes[cell]), []).append(path)
    for path in sorted((p for p, c in sky130.items() if c in classes),
                       key=lambda p: (classes[sky130[p]] != "memory", natural(p))):
        kind = classes[sky130[path]]
        matches = by_parent.get((parent(path), kind), [])
        if len(matches) != 1:
            problems.append("%s (%s): %d IHP %s cells under %s" % (path, sky130[path], len(matches), kind,
                                                                     parent(path)))
            continue
        rows.append((path, sky130[path], matches[0], ihp[matches[0]]))
    return rows, problems


def format_table(rows):
    cells = [HEADINGS] + [tuple("``%s``" % value for value in row) for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(4)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    lines += [" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return lines


def read_table(path):
    rows = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith(TABLE_BEGIN):
                inside = True
            elif line.startswith(TABLE_END):
                inside = False
            elif inside:
                values = re.findall(r"``([^`]+)``", line)
                if len(values) == 4:
                    rows.append(tuple(values))
    return rows


def write_table(path, rows):
    with open(path) as handle:
        lines = handle.read().split("\n")
    if TABLE_BEGIN not in lines or TABLE_END not in lines:
        raise SystemExit("remap: FAIL, %s has no '%s' and '%s' lines" % (path, TABLE_BEGIN, TABLE_END))
    first = lines.index(TABLE_BEGIN)
    last = lines.index(TABLE_END)
    lines[first + 1:last] = [""] + format_table(rows) + [""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def check(rows, sky130, ihp, classes):
    problems = []
    if not rows:
        problems.append("the table has no rows")
    seen = set()

    # Every row present with its cells, and paired under one wrapper
    for sky_path, sky_cell, ihp_path, ihp_cell in rows:
        if sky_path in seen:
            problems.append("%s is listed twice" % sky_path)
        seen.add(sky_path)
        for kit, netlist, path, cell in (("sky130", sky130, sky_path, sky_cell), ("IHP", ihp, ihp_path, ihp_cell)):
            if path not in netlist:
                problems.append("%s netlist has no %s" % (kit, path))
            elif netlist[path] != cell:
                problems.append("%s netlist has %s as %s, the table says %s" % (kit, path, netlist[path], cell))
            if cell not in classes:
                problems.append("%s cell %s of %s is neither a memory nor a clock gate" % (kit, cell, path))
        if sky_cell in classes and ihp_cell in classes and classes[sky_cell] != classes[ihp_cell]:
            problems.append("%s: %s %s replaced by %s %s" % (sky_path, classes[sky_cell], sky_cell,
                                                               classes[ihp_cell], ihp_cell))
        if parent(sky_path) != parent(ihp_path):
            problems.append("%s and %s are not in the same wrapper" % (sky_path, ihp_path))

    # No other memory or clock gate in either netlist
    listed = {"sky130": {row[0] for row in rows}, "IHP": {row[2] for row in rows}}
    for kit, netlist in (("sky130", sky130), ("IHP", ihp)):
        for path in sorted(netlist, key=natural):
            if netlist[path] in classes and path not in listed[kit]:
                problems.append("%s netlist has %s %s (%s), which the table does not list" % (
                    kit, classes[netlist[path]], path, netlist[path]))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check the memory and clock-gate remap table against both netlists")
    parser.add_argument("--sky130", required=True, help="synthesized sky130 netlist")
    parser.add_argument("--ihp", required=True, help="routed IHP netlist")
    parser.add_argument("--table", default=os.path.join(ROOT, "doc", "port_remap.rst"))
    parser.add_argument("--write", action="store_true", help="regenerate the table from the netlists first")
    args = parser.parse_args()

    classes = kit_classes()
    netlists = {}
    for kit, path in (("sky130", args.sky130), ("IHP", args.ihp)):
        if not os.path.isfile(path):
            say("FAIL, no %s netlist at %s" % (kit, path))
            return 1
        top, leaves = read_netlist(path)
        kinds = [classes[cell] for cell in leaves.values() if cell in classes]
        say("%s netlist %s: top %s, %d leaf cells, %d memories, %d clock gates" % (
            kit, path, top, len(leaves), kinds.count("memory"), kinds.count("clock gate")))
        netlists[kit] = leaves

    if args.write:
        rows, problems = build_rows(netlists["sky130"], netlists["IHP"], classes)
        for problem in problems:
            say("cannot pair " + problem)
        if problems:
            say("FAIL, table not written")
            return 1
        write_table(args.table, rows)
        say("wrote %d rows into %s" % (len(rows), args.table))

    rows = read_table(args.table)
    say("table %s: %d rows" % (args.table, len(rows)))
    problems = check(rows, netlists["sky130"], netlists["IHP"], classes)
    for problem in problems[:40]:
        say("  " + problem)
    if len(problems) > 40:
        say("  and %d more" % (len(problems) - 40))
    if problems:
        say("FAIL, %d problem%s" % (len(problems), "" if len(problems) == 1 else "s"))
        return 1
    memories = sum(1 for row in rows if classes.get(row[1]) == "memory")
    say("PASS, %d sky130 memories and %d clock gates found with their IHP cells, nothing else in either netlist"
        % (memories, len(rows) - memories))
    return 0


if __name__ == "__main__":
    sys.exit(main())
