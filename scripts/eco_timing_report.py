#!/usr/bin/env python3
"""Setup and hold before and after the ECO, on touched and untouched endpoints"""

import argparse
import math
import os
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SIDES = ["before", "after"]
COUNTS = ["nets_compared", "nets_rerouted", "nets_reconnected", "nets_added", "nets_removed",
          "cells_added", "cells_removed", "cells_changed", "cells_patch", "pins_touched"]
SHOWN = 20


class ReportError(Exception):
    pass


def slack(text, where):
    if text == "INF":
        return math.inf
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{where}: unparsed slack '{text}'")
    if not math.isfinite(value) or abs(value) > 1000.0:
        raise ReportError(f"{where}: slack '{text}' out of range")
    return value


def read_endpoints(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing {path}")
    endpoints = {}
    database = None
    ended = False
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or not lines[0].startswith("# Endpoint slack of cleavers_cs"):
        raise ReportError(f"{path}: no title line")
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if ended:
            raise ReportError(f"{where}: line after the end line")
        if line.startswith("#"):
            match = re.match(r"# end, (\d+) endpoints, (\d+) spare flip-flop pins left out$", line)
            if match:
                ended = True
                if int(match.group(1)) != len(endpoints):
                    raise ReportError(f"{where}: end line gives {match.group(1)} endpoints, the file holds {len(endpoints)}")
                left_out = int(match.group(2))
            elif line.startswith("# database "):
                database = line[len("# database "):]
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0]:
            raise ReportError(f"{where}: unparsed line '{line}'")
        name = fields[0]
        if name in endpoints:
            raise ReportError(f"{where}: endpoint {name} listed twice")
        endpoints[name] = (slack(fields[1], where), slack(fields[2], where))
    if not ended:
        raise ReportError(f"{path}: no end line, the file is cut short")
    if database is None:
        raise ReportError(f"{path}: no database line")
    if not endpoints:
        raise ReportError(f"{path}: no endpoints")
    return {"endpoints": endpoints, "database": database, "left_out": left_out}


def read_touched(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing {path}")
    touched = {"counts": {}, "cell_added": set(), "cell_removed": set(), "net_rerouted": set(), "pin": set(),
               "before": None, "after": None}
    ended = False
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if ended:
            raise ReportError(f"{where}: line after the end line")
        if line == "# end":
            ended = True
            continue
        match = re.match(r"# (before|after) (\S+)$", line)
        if match:
            touched[match.group(1)] = match.group(2)
            continue
        if line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        if key in COUNTS and value.isdigit():
            touched["counts"][key] = int(value)
        elif key in ("cell_added", "cell_removed", "net_rerouted", "pin") and value:
            touched[key].add(value)
        else:
            raise ReportError(f"{where}: unparsed line '{line}'")
    if not ended:
        raise ReportError(f"{path}: no end line, the file is cut short")
    for key in COUNTS:
        if key not in touched["counts"]:
            raise ReportError(f"{path}: no {key} line")
    for key, listed in (("cells_added", "cell_added"), ("cells_removed", "cell_removed"),
                        ("nets_rerouted", "net_rerouted"), ("pins_touched", "pin")):
        if touched["counts"][key] != len(touched[listed]):
            raise ReportError(f"{path}: {key} {touched['counts'][key]}, but {len(touched[listed])} {listed} lines")
    if touched["before"] is None or touched["after"] is None:
        raise ReportError(f"{path}: no before or after database line")
    return touched


def instance(endpoint):
    return endpoint.rsplit("/", 1)[0] if "/" in endpoint else None


def worst(values):
    finite = [value for value in values if math.isfinite(value)]
    return min(finite) if finite else math.inf


def figure(value):
    return f"{value:.4f}" if math.isfinite(value) else "-"


def largest_loss(names, before, after, side):
    loss, endpoint = math.inf, "-"
    for name in names:
        old, new = before[name][side], after[name][side]
        if math.isfinite(old) and math.isfinite(new) and new - old < loss:
            loss, endpoint = new - old, name
    if loss >= 0.0:
        endpoint = "-"
    return loss, endpoint


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder with before_MODE_CORNER.txt and after_MODE_CORNER.txt")
    parser.add_argument("--touched", required=True, help="pin list from scripts/eco_touched.tcl")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--touched-out", help="touched endpoint list")
    args = parser.parse_args()

    touched = read_touched(args.touched)
    print(f"eco_timing_report: read {args.touched}, {touched['counts']['nets_rerouted']} nets rerouted, "
          f"{len(touched['pin'])} pins touched")
    text = ["Setup and hold of cleavers_cs before and after the ECO",
            f"Generated by scripts/eco_timing_report.py from {args.dir} and {args.touched}.",
            f"Before: {touched['before']}",
            f"After: {touched['after']}",
            "Slack in ns. An endpoint is touched when the fan-out of a patch cell, of a changed cell or of a net whose",
            "wiring or pins differ reaches it, also through a register's clock pin. Spare flip-flops are left out.",
            "The losses are after minus before on untouched endpoints, the most negative of each mode and corner.",
            "",
            f"Nets compared {touched['counts']['nets_compared']}, rerouted {touched['counts']['nets_rerouted']}, "
            f"reconnected {touched['counts']['nets_reconnected']}, added {touched['counts']['nets_added']}, "
            f"removed {touched['counts']['nets_removed']}",
            f"Cells added {touched['counts']['cells_added']} ({touched['counts']['cells_patch']} patch cells), "
            f"removed {touched['counts']['cells_removed']}, changed or moved {touched['counts']['cells_changed']}",
            ""]
    header = (f"{'mode':<6} {'corner':<16} {'group':<10} {'endpoints':>9} {'setup before':>12} {'setup after':>11} "
              f"{'hold before':>11} {'hold after':>10} {'setup loss':>10} {'hold loss':>10}")
    table = [header]
    notes = []
    one_sided = {}
    touched_endpoints = set()
    for mode in MODES:
        for corner in CORNERS:
            files = {side: read_endpoints(os.path.join(args.dir, f"{side}_{mode}_{corner}.txt")) for side in SIDES}
            for side in SIDES:
                if files[side]["database"] != touched[side]:
                    raise ReportError(f"{side}_{mode}_{corner}.txt times {files[side]['database']}, "
                                      f"the touched list compares {touched[side]}")
            before = files["before"]["endpoints"]
            after = files["after"]["endpoints"]

            # Endpoints on one side only must belong to cells that the ECO added or removed
            unexplained = []
            for name in after.keys() - before.keys():
                if instance(name) in touched["cell_added"]:
                    one_sided.setdefault(("added", name), []).append(f"{mode} {corner}")
                else:
                    unexplained.append(f"{name} is missing before")
            for name in before.keys() - after.keys():
                if instance(name) in touched["cell_removed"]:
                    one_sided.setdefault(("removed", name), []).append(f"{mode} {corner}")
                else:
                    unexplained.append(f"{name} is missing after")
            if unexplained:
                unexplained.sort()
                raise ReportError(f"{mode} {corner}: {len(unexplained)} endpoints on one side only, of cells the ECO "
                                  f"neither added nor removed: " + ", ".join(unexplained[:SHOWN]))

            common = sorted(before.keys() & after.keys())
            groups = {"touched": [name for name in common if name in touched["pin"]]}
            groups["untouched"] = [name for name in common if name not in touched["pin"]]
            groups["all"] = common
            touched_endpoints.update(groups["touched"])
            losses = {}
            for group, names in groups.items():
                row = [worst(before[name][0] for name in names), worst(after[name][0] for name in names),
                       worst(before[name][1] for name in names), worst(after[name][1] for name in names)]
                if group == "untouched":
                    losses = {side: largest_loss(names, before, after, index) for index, side in enumerate(("setup", "hold"))}
                    loss_text = f" {figure(losses['setup'][0]):>10} {figure(losses['hold'][0]):>10}"
                else:
                    loss_text = ""
                table.append(f"{mode:<6} {corner:<16} {group:<10} {len(names):>9} {figure(row[0]):>12} {figure(row[1]):>11} "
                             f"{figure(row[2]):>11} {figure(row[3]):>10}{loss_text}")
            for index, side in enumerate(("setup", "hold")):
                loss, name = losses[side]
                slacks = f"{figure(before[name][index]):>8} {figure(after[name][index]):>8}" if name in before else f"{'-':>8} {'-':>8}"
                notes.append(f"{mode:<6} {corner:<16} {side:<5} {figure(loss):>8} {slacks}  {name}")
            changed = [name for name in groups["untouched"]
                       if any(math.isfinite(before[name][i]) != math.isfinite(after[name][i]) for i in (0, 1))]
            if changed:
                notes.append(f"{mode:<6} {corner:<16} {len(changed)} untouched endpoints gained or lost a constraint, "
                             f"such as {changed[0]}")
            print(f"eco_timing_report: {mode} {corner}: {len(common)} endpoints, {len(groups['touched'])} touched, "
                  f"largest untouched losses setup {figure(losses['setup'][0])} hold {figure(losses['hold'][0])} ns")

    text += table
    text += ["", "Largest loss on an untouched endpoint", f"{'mode':<6} {'corner':<16} {'check':<5} {'loss':>8} {'before':>8} {'after':>8}  endpoint"]
    text += notes
    text += ["", f"Endpoints of cells the ECO added or removed: {len(one_sided)}"]
    for (kind, name), where in sorted(one_sided.items()):
        text.append(f"{kind:<8} {name} ({len(where)} of {len(MODES) * len(CORNERS)} mode and corner pairs)")
    print("\n".join(table))
    print(f"eco_timing_report: {len(one_sided)} endpoints of cells the ECO added or removed, listed in the report")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(text) + "\n")
        print(f"eco_timing_report: wrote {args.out}")
    if args.touched_out:
        with open(args.touched_out, "w") as handle:
            handle.write("# Touched endpoints of cleavers_cs, generated by scripts/eco_timing_report.py\n")
            handle.write("".join(f"{name}\n" for name in sorted(touched_endpoints)))
        print(f"eco_timing_report: wrote {args.touched_out}, {len(touched_endpoints)} touched endpoints")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"eco_timing_report: FAIL {error}")
        sys.exit(1)
