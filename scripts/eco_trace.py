#!/usr/bin/env python3
"""Compare the worst paths of two databases stage by stage, and name the
neighbours whose coupling moved a net's capacitance.

Reads the path reports of scripts/eco_trace.tcl for the database before and
after an ECO, and the two databases' SPEF files. For each traced endpoint it
lists every stage whose delay or load changed, checks that the stage deltas
add up to the change of arrival, and for each net on the path whose load
changed it splits the SPEF's change into ground capacitance and the coupling
to each neighbour, marking the neighbours that the ECO rerouted.

Any path, row or SPEF net that cannot be read stops the script with FAIL.
"""

import argparse
import os
import re
import sys

DELAY_STEP = 0.0005   # ns: a stage delay that moved by less is not listed
CAP_STEP = 0.0001     # pF: a load that moved by less is not listed
COUPLING_STEP = 0.00005  # pF: a coupling that moved by less is not listed
SUM_TOLERANCE = 0.0002   # ns: stage deltas against the arrival delta


def fail(message):
    print(f"eco_trace: FAIL {message}")
    sys.exit(1)


NUMBER = re.compile(r"^-?\d+(\.\d+)?([eE][-+]?\d+)?$")


def parse_rows(lines, where):
    """Rows of one path: (key, fields) in order, plus slack and arrival."""
    rows = []
    arrival = None
    required = None
    slack = None
    section = "arrival"
    header_seen = False
    last_pin = None
    for line in lines:
        text = line.strip()
        if text.startswith("Fanout") and "Description" in text:
            header_seen = True
            continue
        if not header_seen or not text or set(text) <= set("-"):
            continue
        tokens = text.split()
        numbers = []
        while tokens and NUMBER.match(tokens[0]):
            numbers.append(float(tokens.pop(0)))
        description = " ".join(tokens)
        if description == "data arrival time":
            if len(numbers) != 1:
                fail(f"{where}: unparsed arrival line '{text}'")
            if section == "arrival":
                arrival = numbers[0]
                section = "required"
            continue
        if description == "data required time":
            if len(numbers) != 1:
                fail(f"{where}: unparsed required line '{text}'")
            required = numbers[0]
            continue
        if description.startswith("slack"):
            if len(numbers) != 1:
                fail(f"{where}: unparsed slack line '{text}'")
            slack = numbers[0]
            continue
        if description.endswith("(net)"):
            if numbers or last_pin is None:
                fail(f"{where}: unparsed net line '{text}'")
            rows[-1][1]["net"] = description[:-len("(net)")].strip()
            continue
        fields = {"section": section}
        if len(numbers) == 5:
            fields.update(fanout=int(numbers[0]), cap=numbers[1], slew=numbers[2], delay=numbers[3], time=numbers[4])
        elif len(numbers) == 4:
            fields.update(cap=numbers[0], slew=numbers[1], delay=numbers[2], time=numbers[3])
        elif len(numbers) == 3:
            fields.update(slew=numbers[0], delay=numbers[1], time=numbers[2])
        elif len(numbers) == 2:
            fields.update(delay=numbers[0], time=numbers[1])
        elif len(numbers) == 1 and section == "required":
            fields.update(time=numbers[0])
        else:
            fail(f"{where}: unparsed row '{text}'")
        rows.append((description, fields))
        last_pin = description
    if not header_seen:
        fail(f"{where}: no path table")
    if arrival is None or slack is None:
        fail(f"{where}: no arrival or slack line")
    return rows, arrival, required, slack


def read_paths(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not re.search(r"^# end, \d+ paths$", text, re.M):
        fail(f"{path}: no end line")
    paths = {}
    for match in re.finditer(r"^=== path (\S+) (max|min)\n(.*?)^=== end \1 \2$", text, re.M | re.S):
        name, side, body = match.group(1), match.group(2), match.group(3)
        paths[(name, side)] = parse_rows(body.splitlines(), f"{path} {name} {side}")
    count = int(re.search(r"^# end, (\d+) paths$", text, re.M).group(1))
    if len(paths) != count:
        fail(f"{path}: {len(paths)} paths read of {count}")
    return paths


def unescape(name):
    return name.replace("\\", "")


def read_spef_nets(path, wanted):
    """Total, ground and coupling capacitance of the wanted nets."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    names = {}
    nets = {}
    current = None
    in_cap = False
    in_map = False
    with handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and not line.startswith("*D_NET") and " " in line.strip():
                    key, value = line.split(None, 1)
                    names[key] = unescape(value.strip())
                    continue
                if line.strip() == "":
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                parts = line.split()
                name = names.get(parts[1], unescape(parts[1]))
                if name in wanted:
                    current = {"total": float(parts[2]), "ground": 0.0, "coupling": {}, "index": parts[1], "conn": set()}
                    nets[name] = current
                else:
                    current = None
                in_cap = False
                continue
            if current is None:
                continue
            if line.startswith("*CAP"):
                in_cap = True
                continue
            if line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
                in_cap = False
                continue
            if line.startswith("*I ") or line.startswith("*P "):
                current["conn"].add(line.split()[1])
                continue
            if in_cap:
                parts = line.split()
                if len(parts) == 3:
                    current["ground"] += float(parts[2])
                elif len(parts) == 4:
                    # One node is this net's own (an internal node, or a pin
                    # in its connection list); the other names the neighbour,
                    # by net for an internal node and by pin otherwise.
                    own = [node for node in parts[1:3] if node.split(":")[0] == current["index"] or node in current["conn"]]
                    others = [node for node in parts[1:3] if node not in own]
                    if len(own) != 1 or len(others) != 1:
                        fail(f"{path}: coupling line '{line.strip()}' of {name} has no single neighbour")
                    prefix, _, suffix = others[0].partition(":")
                    other = names.get(prefix, unescape(prefix))
                    if not suffix.isdigit():
                        other = f"pin {other}/{suffix}"
                    current["coupling"][other] = current["coupling"].get(other, 0.0) + float(parts[3])
                else:
                    fail(f"{path}: unparsed capacitance line '{line.strip()}' of {name}")
    missing = sorted(set(wanted) - set(nets))
    if missing:
        fail(f"{path}: no D_NET for {', '.join(missing[:5])}")
    return nets


def read_list(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return {line.strip() for line in lines if line.strip() and not line.startswith("#")}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="path report of the database before")
    parser.add_argument("--after", required=True, help="path report of the database after")
    parser.add_argument("--spef-before", required=True)
    parser.add_argument("--spef-after", required=True)
    parser.add_argument("--rerouted", nargs="+", required=True,
                        help="lists of the nets that the ECO rerouted (touched, released)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = read_paths(args.before)
    after = read_paths(args.after)
    if set(before) != set(after):
        fail(f"the reports trace different endpoints: {sorted(set(before) ^ set(after))}")
    # Each rerouted net is tagged with the stem of its list's file name
    rerouted = {}
    for path in args.rerouted:
        stem = path.rsplit("/", 1)[-1].rsplit(".", 1)[0]
        for net in read_list(path):
            rerouted[net] = stem
    if not rerouted:
        fail("the rerouted lists are empty")

    out = []
    changed_nets = {}
    for key in sorted(before):
        rows_b, arrival_b, required_b, slack_b = before[key]
        rows_a, arrival_a, required_a, slack_a = after[key]
        name, side = key
        check = "setup" if side == "max" else "hold"
        out.append(f"Endpoint {name}, {check}")
        out.append(f"  slack {slack_b:.4f} -> {slack_a:.4f} ns ({(slack_a - slack_b) * 1000:+.1f} ps); "
                   f"arrival {arrival_b:.4f} -> {arrival_a:.4f} ns ({(arrival_a - arrival_b) * 1000:+.1f} ps)"
                   + ("" if required_b is None or required_a is None else
                      f"; required {required_b:.4f} -> {required_a:.4f} ns ({(required_a - required_b) * 1000:+.1f} ps)"))
        keys_b = [(row[0], row[1]["section"]) for row in rows_b]
        keys_a = [(row[0], row[1]["section"]) for row in rows_a]
        if keys_b != keys_a:
            out.append("  the path differs between the databases; stages are not compared")
            out.append("")
            continue
        out.append(f"  {'stage':54} {'section':8} {'load pF':>17} {'delay ns':>17} {'change':>8}")
        total = 0.0
        for (description, fb), (_, fa) in zip(rows_b, rows_a):
            if "delay" not in fb or "delay" not in fa:
                continue
            delta = fa["delay"] - fb["delay"]
            if fb["section"] == "arrival":
                total += delta
            cap_b = fb.get("cap")
            cap_a = fa.get("cap")
            cap_moved = cap_b is not None and cap_a is not None and abs(cap_a - cap_b) >= CAP_STEP
            if abs(delta) < DELAY_STEP and not cap_moved:
                continue
            load = f"{cap_b:.4f}->{cap_a:.4f}" if cap_b is not None and cap_a is not None else ""
            out.append(f"  {description[:54]:54} {fb['section']:8} {load:>17} "
                       f"{fb['delay']:.4f}->{fa['delay']:.4f} {delta * 1000:+7.1f}ps")
            if cap_moved:
                net = fa.get("net") or fb.get("net")
                if not net:
                    fail(f"{name} {side}: no net named after {description}")
                changed_nets.setdefault(net, []).append(f"{name} {check}")
        arrival_delta = arrival_a - arrival_b
        if abs(total - arrival_delta) > SUM_TOLERANCE:
            fail(f"{name} {side}: the stage deltas add up to {total * 1000:.2f} ps, the arrival moved {arrival_delta * 1000:.2f} ps")
        out.append(f"  the arrival stages add up to {total * 1000:+.1f} ps")
        out.append("")

    if changed_nets:
        spef_b = read_spef_nets(args.spef_before, set(changed_nets))
        spef_a = read_spef_nets(args.spef_after, set(changed_nets))
        out.append("Nets on the paths whose load moved, from the SPEF (nominal pF)")
        for net in sorted(changed_nets):
            b, a = spef_b[net], spef_a[net]
            mark = f"rerouted, {rerouted[net]}" if net in rerouted else "wiring held"
            out.append(f"Net {net} ({mark}; on {', '.join(sorted(set(changed_nets[net])))})")
            out.append(f"  total {b['total']:.5f} -> {a['total']:.5f} ({(a['total'] - b['total']) * 1000:+.2f} fF), "
                       f"ground {b['ground']:.5f} -> {a['ground']:.5f} ({(a['ground'] - b['ground']) * 1000:+.2f} fF)")
            neighbours = set(b["coupling"]) | set(a["coupling"])
            moved = []
            for other in neighbours:
                cb = b["coupling"].get(other, 0.0)
                ca = a["coupling"].get(other, 0.0)
                if abs(ca - cb) >= COUPLING_STEP:
                    moved.append((ca - cb, other, cb, ca))
            moved.sort(key=lambda item: -abs(item[0]))
            for delta, other, cb, ca in moved:
                tag = rerouted.get(other, "held")
                out.append(f"  coupling to {other:40} {tag:14} {cb * 1000:6.2f} -> {ca * 1000:6.2f} fF ({delta * 1000:+.2f})")
            if not moved:
                out.append("  no coupling moved by 0.05 fF or more")
        out.append("")

    text = "\n".join(out)
    with open(args.out, "w") as handle:
        handle.write("Worst paths of the traced endpoints before and after the ECO, "
                     "generated by scripts/eco_trace.py\n")
        handle.write(f"Before: {os.path.relpath(args.before)}\nAfter: {os.path.relpath(args.after)}\n\n")
        handle.write(text + "\n")
    print(text)
    print(f"eco_trace: wrote {args.out}")


if __name__ == "__main__":
    main()
