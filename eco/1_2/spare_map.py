#!/usr/bin/env python3
# Release 1.2 patch on spare cell types

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from eco_netlist import Encoder, Graph, compile_function, read_liberty, read_netlist, simulate  # noqa: E402
from eco_patch import BIASES, GROUP_WORDS, leaf_generator  # noqa: E402
from pysat.solvers import Solver  # noqa: E402

# Spare masters and how many of each a cluster holds
CLUSTER = {"nand2": 1, "nor2": 1, "inv": 2, "and_or": 1, "mux2": 1}

# Gates that the mapper may use, and the spare cells that can make each one
# An input held at 0 stays on the cluster's spare_<tag>_lo net, and one held
# at 1 goes to spare_<tag>_hi. So an AND or OR gate is an and-or cell or a
# multiplexer with one tied input, and an inverter can be any of four cells.
GATES = {
    "sg13g2_inv_1": ("inv", [
        ("inv", {"A": "A"}),
        ("nand2", {"A": "A", "B": 1}),
        ("nor2", {"A": "A", "B": 0}),
        ("mux2", {"S": "A", "A0": 1, "A1": 0}),
    ]),
    "sg13g2_nand2_1": ("nand2", [("nand2", {"A": "A", "B": "B"})]),
    "sg13g2_nor2_1": ("nor2", [("nor2", {"A": "A", "B": "B"})]),
    "sg13g2_mux2_1": ("mux2", [("mux2", {"A0": "A0", "A1": "A1", "S": "S"})]),
    "sg13g2_and2_1": ("and2", [
        ("and_or", {"A1": "A", "A2": "B", "B1": 0}),
        ("mux2", {"S": "A", "A0": 0, "A1": "B"}),
    ]),
    "sg13g2_or2_1": ("or2", [
        ("and_or", {"A1": "A", "A2": 1, "B1": "B"}),
        ("mux2", {"S": "A", "A0": "B", "A1": 1}),
    ]),
    "AND_OR": ("and_or", [("and_or", {"A1": "A1", "A2": "A2", "B1": "B1"})]),
}
SPARE_MASTERS = {"inv": "sg13g2_inv_1", "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1", "mux2": "sg13g2_mux2_1"}

# ABC runs tried on the patch logic, each with its own cell weights
# A weight is the cost of one gate to the area mapper, so the mapper counts
# cells. The inverter is cheap because a cluster holds two and any spare can
# be one.
ABC_SCRIPTS = {
    "area": "strash; dch -f; map -a",
    "plain": "strash; map -a",
}
# The grid also makes NAND and NOR gates dear, because a cluster holds one of
# each and an AND or OR gate has two cell types to choose from.
WEIGHTS = {
    f"nand{nand}_nor{nor}_wide{wide}": {"inv": 0.5, "nand2": nand, "nor2": nor, "and_or": wide, "mux2": wide,
                                       "and2": 1.0, "or2": 1.0}
    for nand in (0.9, 1.4, 2.0) for nor in (0.9, 1.4, 2.0) for wide in (0.8, 1.2)
}


# Give each gate a spare cell type, for the fewest clusters
# Fixed gates take their own type. AND and OR gates then take and-or cells
# before multiplexers, and inverters take what is left, inverters first.
def realize(gates):
    total = len(gates)
    for clusters in range(1, total + 1):
        free = {kind: clusters * count for kind, count in CLUSTER.items()}
        plan = {}
        order = sorted(gates.items(), key=lambda item: (len(GATES[item[1]][1]), item[0]))
        for name, cell_type in order:
            for option, (kind, pins) in enumerate(GATES[cell_type][1]):
                if free[kind] > 0:
                    free[kind] -= 1
                    plan[name] = option
                    break
            else:
                break
        if len(plan) == total:
            return clusters, plan
    return None, None


def log(message):
    print(f"spare_map: {message}", flush=True)


def fail(message):
    print(f"spare_map: FAIL {message}", flush=True)
    sys.exit(1)


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def signature(array):
    return hashlib.blake2b(array.tobytes(), digest_size=16).digest()


# Turn a Liberty function into a Verilog expression over named nets
def verilog_function(text, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^&|()]|\s+|1|0", text)
    output = []
    previous_operand = False
    for token in tokens:
        if token.isspace():
            continue
        if previous_operand and (re.match(r"[A-Za-z_(!01]", token) and token != ")"):
            output.append("&")
        if token == "!":
            output.append("~")
        elif token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token in ("^", "(", ")"):
            output.append(token)
        elif token in ("0", "1"):
            output.append(f"1'b{token}")
        else:
            output.append(pins[token])
        previous_operand = re.match(r"[A-Za-z_]\w*$|[01]$|\)$", token) is not None
    return " ".join(output)


# Copy the header and the named cells of a Liberty file, each with a new area
def restricted_liberty(path, weights, out):
    text = open(path).read()
    starts = [m for m in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, flags=re.M)]
    if not starts:
        fail(f"no cell in {path}")
    parts = [text[:starts[0].start()]]
    found = set()
    for match in starts:
        name = match.group(1)
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if name not in weights:
            continue
        body = text[match.start():index + 1]
        body, count = re.subn(r"(\n\s*area\s*:\s*)[0-9.]+", lambda m: f"{m.group(1)}{weights[name]:.3f}", body, count=1)
        if count != 1:
            fail(f"no area line in {name} of {path}")
        parts.append(body + "\n")
        found.add(name)
    missing = set(weights) - found
    if missing:
        fail(f"{path} lacks {sorted(missing)}")
    parts.append("}\n")
    with open(out, "w") as handle:
        handle.write("".join(parts))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="patch from scripts/eco_patch.py")
    parser.add_argument("--old", required=True, help="synthesized netlist of release 1.1")
    parser.add_argument("--new", required=True, help="synthesized netlist of release 1.2")
    parser.add_argument("--layout", required=True, help="netlist of the release 1.1 database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--avoid", required=True, help="nets that keep their wiring, from eco/1_2/high_nets.tcl")
    parser.add_argument("--and-or", default="sg13g2_a21o_1", help="the clusters' and-or master")
    parser.add_argument("--work", required=True, help="folder for the Yosys runs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="cleavers_cs")
    parser.add_argument("--seed", default="cleavers")
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    for path in [args.patch, args.old, args.new, args.layout, args.avoid, *args.liberty]:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # Read the patch and the three netlists
    patch = json.load(open(args.patch))
    if not patch.get("instances") or not patch.get("reconnect"):
        fail(f"{args.patch} holds no cells or no endpoints")
    liberty = read_liberty(args.liberty)
    old = read_netlist(args.old, liberty, args.top)
    new = read_netlist(args.new, liberty, args.top)
    layout = read_netlist(args.layout, liberty, args.top)
    old_graph, new_graph, layout_graph = Graph(old, liberty), Graph(new, liberty), Graph(layout, liberty)
    log(f"read {len(old.instances)}, {len(new.instances)} and {len(layout.instances)} cells "
        f"(1.1 synthesis, 1.2 synthesis, 1.1 layout)")
    log(f"patch: {len(patch['instances'])} cells, {len(patch['reconnect'])} endpoints")

    # Simulate and encode them on shared leaves
    values = leaf_generator(args.seed)
    words = GROUP_WORDS * len(BIASES)
    old_values = simulate(old_graph, values, words)
    layout_values = simulate(layout_graph, values, words)
    solver = Solver(name="cadical153")
    encoder = Encoder(solver, liberty)
    old_literal = encoder.encode(old_graph)
    new_literal = encoder.encode(new_graph)
    layout_literal = encoder.encode(layout_graph)
    log(f"simulated and encoded, {encoder.count} variables, {time.time() - start:.0f} s")

    # Find the 1.1 synthesis bit that each old reference names
    def old_bit(reference):
        for inst, pin in reference["old"]:
            if not inst:
                if pin in old.ports:
                    return old.ports[pin][1]
                continue
            entry = old.instances.get(unescape(inst))
            if entry and pin in entry[1]:
                return entry[1][pin]
        fail(f"no driver of {reference['old']} in {args.old}")

    references = {}
    for entry in patch["instances"]:
        for pin, reference in entry["pins"].items():
            if "old" in reference:
                references.setdefault(old_bit(reference), {"old": reference["old"]})

    # Read the nets whose wiring above Metal4 must stay as it is
    avoided = set()
    ended = False
    with open(args.avoid) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if ended:
                fail(f"{args.avoid}:{number}: line after the end line")
            if line == "# end":
                ended = True
            elif line.startswith("#"):
                continue
            elif not line or " " in line:
                fail(f"{args.avoid}:{number}: unparsed line '{line}'")
            else:
                avoided.add(unescape(line))
    if not ended:
        fail(f"{args.avoid}: no end line, the list is cut short")

    def is_avoided(bit):
        return layout.names.get(bit, "") in avoided

    # Index the layout's driven nets by their signature
    wanted = {}
    for bit in references:
        wanted.setdefault(signature(old_values[bit]), []).append((bit, False))
        wanted.setdefault(signature(~old_values[bit]), []).append((bit, True))
    candidates = {bit: [] for bit in references}
    for bit, array in layout_values.items():
        if bit in (0, 1) or bit not in layout_graph.driver:
            continue
        for old_key, inverted in wanted.get(signature(array), []):
            candidates[old_key].append((bit, inverted))

    # Take a proved equal layout net for each reference
    # The layout keeps the 1.0 names, and a cell name of the 1.1 synthesis can
    # name another gate there, so no name is trusted without a proof. A net
    # that may be rerouted comes first, then one driven by the named cell, its
    # copy from the 1.1 patch, a register output, any other, and a complement
    # only last. A net that already drives eight loads, the Liberty fanout
    # limit, goes after every net with room for one more.
    def rank(old_key, choice):
        bit, inverted = choice
        inst, pin = layout_graph.driver[bit]
        names = [unescape(i) for i, _ in references[old_key]["old"] if i]
        flat = ["eco2_" + n.replace("/", "_") for n in names]
        if inst in names:
            order = 0
        elif inst in flat:
            order = 1
        elif inst and not layout_graph.is_combinational(inst):
            order = 2
        else:
            order = 3
        return (is_avoided(bit), len(layout_graph.loads.get(bit, [])) >= 8, inverted, order, inst)

    resolved = {}
    for bit, entry in sorted(references.items(), key=lambda item: str(item[1]["old"])):
        proved = None
        fallback = None
        tried = 0
        for choice in sorted(candidates[bit], key=lambda c: rank(bit, c)):
            if fallback is not None and is_avoided(choice[0]):
                continue
            tried += 1
            literal = layout_literal[choice[0]]
            if encoder.equal(old_literal[bit], -literal if choice[1] else literal):
                if not is_avoided(choice[0]):
                    proved = choice
                    break
                fallback = choice
            if tried >= 16:
                break
        proved = proved or fallback
        if proved is None:
            fail(f"no layout net proved equal to {entry['old']} ({len(candidates[bit])} with its signature)")
        resolved[bit] = proved
        inst, pin = layout_graph.driver[proved[0]]
        if inst not in [unescape(i) for i, _ in entry["old"] if i]:
            entry["renamed"] = f"{db_name(inst)}/{pin}"
    renamed = [entry for entry in references.values() if "renamed" in entry]
    log(f"{len(references)} old nets resolved in the layout by proof, {len(renamed)} of them on another driver than the "
        f"1.1 synthesis names, {sum(inverted for _, inverted in resolved.values())} as a complement")
    for entry in renamed:
        log(f"  {'/'.join(entry['old'][0])} is {entry['renamed']} in the layout")

    # Name the layout nets that the patch reads
    # A net with wiring above Metal4 cannot be rerouted, so its driver is
    # copied instead, reading the driver's own inputs, down to three levels.
    inputs = {}
    copies = {}
    copy_lines = []

    def layout_operand(bit, depth=0):
        if bit in (0, 1):
            return f"1'b{bit}"
        if not is_avoided(bit):
            if bit not in inputs:
                inst, pin = layout_graph.driver[bit]
                inputs[bit] = {"port": f"in_{len(inputs)}", "driver": [db_name(inst), pin],
                               "net": layout.names.get(bit, ""), "layout_bit": bit}
            return inputs[bit]["port"]
        if bit in copies:
            return copies[bit]
        inst, pin = layout_graph.driver[bit]
        if depth >= 3 or not layout_graph.is_combinational(inst):
            fail(f"{layout.names.get(bit)} keeps its wiring above Metal4 and its driver {inst} cannot be copied")
        cell_type, pins = layout.instances[inst]
        operands = {p: layout_operand(b, depth + 1) for p, b in pins.items() if p != pin}
        name = f"copy_{len(copies)}"
        copies[bit] = name
        copy_lines.append(f"  wire {name};")
        copy_lines.append(f"  assign {name} = {verilog_function(liberty[cell_type]['pins'][pin]['function'], operands)};")
        log(f"  {layout.names.get(bit)} keeps its wiring above Metal4, so its driver {inst} ({cell_type}) is copied")
        return name

    # Index the patch's cells by the net they drive
    driven = {}
    for entry in patch["instances"]:
        cell = liberty[entry["master"]]
        output = [p for p, d in cell["pins"].items() if d["direction"] == "output"]
        if len(output) != 1 or cell["pins"][output[0]]["function"] is None:
            fail(f"patch cell {entry['name']} ({entry['master']}) is no single-output gate")
        driven[entry["pins"][output[0]]["new"]] = (entry, output[0])

    # Simulate and encode the derived patch on the 1.1 synthesis nets
    zeros = np.zeros(words, dtype=np.uint64)
    patch_values = {}
    patch_literals = {}

    def derived(reference, tie=frozenset()):
        if "const" in reference:
            value = reference["const"]
            return (~zeros if value else zeros), (encoder.true if value else -encoder.true)
        if "old" in reference:
            bit = old_bit(reference)
            for tied, value in tie:
                if tied == bit:
                    return (~zeros if value else zeros), (encoder.true if value else -encoder.true)
            return old_values.get(bit, zeros), old_literal[bit]
        name = reference["new"]
        key = (name, tie)
        if key not in patch_values:
            if name not in driven:
                fail(f"patch net {name} has no driver in the patch")
            entry, output = driven[name]
            pin_names, rows = encoder.table(entry["master"], output)
            operands = {p: derived(entry["pins"][p], tie) for p in pin_names}
            patch_values[key] = eval(compile_function(liberty[entry["master"]]["pins"][output]["function"]),
                                      {"v": {p: o[0] for p, o in operands.items()}, "ONES": ~zeros, "ZEROS": zeros})
            literal = encoder.variable()
            for row, result in rows:
                clause = [-operands[p][1] if row[p] else operands[p][1] for p in pin_names]
                clause.append(literal if result else -literal)
                solver.add_clause(clause)
            patch_literals[key] = literal
        return patch_values[key], patch_literals[key]

    # Find a layout net for a patch net, so that its cone need not be built
    # The 1.1 patch and the 1.0 layout can hold a net of the same function,
    # such as a gate of the 1.1 patch that the change leaves without load.
    layout_index = {}
    for bit, array in layout_values.items():
        if bit in (0, 1) or bit not in layout_graph.driver or is_avoided(bit):
            continue
        if layout_graph.leaf_key(bit) in ("const0", "const1"):
            continue
        layout_index.setdefault(signature(array), []).append(bit)

    def layout_equal(name, tie):
        value, literal = derived({"new": name}, tie)
        for inverted in (False, True):
            for bit in sorted(layout_index.get(signature(~value if inverted else value), []),
                              key=lambda b: len(layout_graph.loads.get(b, [])))[:16]:
                if encoder.equal(literal, -layout_literal[bit] if inverted else layout_literal[bit]):
                    return bit, inverted
        return None

    # Write the derived patch, from the endpoints down, as logic on layout nets
    emitted = {}
    assigns = []
    reused = []

    def operand(reference, tie=frozenset()):
        if "const" in reference:
            return f"1'b{reference['const']}"
        if "old" in reference:
            for tied, value in tie:
                if tied == old_bit(reference):
                    return f"1'b{value}"
            bit, inverted = resolved[old_bit(reference)]
            name = layout_operand(bit)
            return f"(~{name})" if inverted else name
        name = reference["new"]
        if (name, tie) in emitted:
            return emitted[(name, tie)]
        value, literal = derived(reference, tie)
        for constant in (0, 1):
            if signature(~zeros if constant else zeros) == signature(value) and \
                    encoder.equal(literal, encoder.true if constant else -encoder.true):
                emitted[(name, tie)] = f"1'b{constant}"
                return emitted[(name, tie)]
        found = layout_equal(name, tie)
        if found is not None:
            bit, inverted = found
            reused.append((name, layout.names.get(bit), inverted))
            emitted[(name, tie)] = f"(~{layout_operand(bit)})" if inverted else layout_operand(bit)
            return emitted[(name, tie)]
        entry, output = driven[name]
        pins = {p: operand(r, tie) for p, r in entry["pins"].items() if p != output}
        emitted[(name, tie)] = f"n_{len(assigns)}"
        assigns.append((emitted[(name, tie)], verilog_function(liberty[entry["master"]]["pins"][output]["function"], pins)))
        return emitted[(name, tie)]

    # Old nets that can be neither rerouted nor copied, such as register outputs
    stuck = set()
    for bit, (layout_bit, inverted) in resolved.items():
        if is_avoided(layout_bit) and not layout_graph.is_combinational(layout_graph.driver[layout_bit][0]):
            stuck.add(bit)

    def support(reference, seen):
        if "old" in reference:
            seen.add(old_bit(reference))
        elif "new" in reference and reference["new"] in driven:
            entry, output = driven[reference["new"]]
            for pin, item in entry["pins"].items():
                if pin != output:
                    support(item, seen)
        return seen

    # Prove a join of an endpoint's present net to its new cone, with some
    # old nets of the cone held at constants, equal to the 1.2 synthesis
    def join_holds(present, net, tie, join, target):
        first, second = layout_literal[present], derived(net, tie)[1]
        result = encoder.variable()
        if join == "|":
            solver.add_clause([-first, result])
            solver.add_clause([-second, result])
            solver.add_clause([first, second, -result])
        else:
            solver.add_clause([first, -result])
            solver.add_clause([second, -result])
            solver.add_clause([-first, -second, result])
        return encoder.equal(result, target)

    # Build each endpoint's new function, or join its present net to a cofactor
    # The join keeps the endpoint's present logic and adds only what the
    # change needs. The new cone is joined by OR or AND, and then every old
    # net of the cone that can be held at 0 or 1 with the join still proved
    # equal to the 1.2 synthesis is held there, so only the change's own
    # inputs stay. A stuck net must be held. The plain cone is kept where it
    # reads fewer nets than the join, or where the present net cannot be read.
    outputs = []
    for index, entry in enumerate(patch["reconnect"]):
        cone = support(entry["net"], set())
        blocked = cone & stuck
        inst = unescape(entry["inst"])
        present = layout.instances[inst][1][entry["pin"]]
        target = new_literal[new.instances[inst][1][entry["pin"]]]
        joined = None
        if not is_avoided(present):
            for value, join in ((0, "|"), (1, "&"), (1, "|"), (0, "&")):
                tie = frozenset((b, value) for b in blocked)
                if not join_holds(present, entry["net"], tie, join, target):
                    continue
                for bit in sorted(cone - blocked, key=lambda b: str(references[b]["old"])):
                    for constant in (0, 1):
                        trial = tie | {(bit, constant)}
                        if join_holds(present, entry["net"], trial, join, target):
                            tie = trial
                            break
                joined = (join, tie)
                break
        if joined is None and blocked:
            fail(f"{inst}/{entry['pin']} reads the stuck nets {', '.join(layout.names.get(resolved[b][0]) for b in blocked)}, "
                 f"and no join of its present net to a cofactor equals the 1.2 synthesis")
        if joined is not None and (blocked or len(cone) - len(joined[1]) + 1 < len(cone)):
            join, tie = joined
            log(f"{inst}/{entry['pin']}: present net {layout.names.get(present)} {join} the new cone with "
                f"{len(tie)} of its {len(cone)} old nets held, proved")
            outputs.append((f"out_{index}", entry, f"{layout_operand(present)} {join} ({operand(entry['net'], tie)})"))
        else:
            log(f"{inst}/{entry['pin']}: the new cone on {len(cone)} old nets")
            outputs.append((f"out_{index}", entry, operand(entry["net"])))
    for name, net, inverted in reused:
        log(f"  patch net {name} is the layout net {net}" + (" inverted" if inverted else ""))
    log(f"the patch builds {len(assigns)} of its {len(patch['instances'])} cells and reads {len(inputs)} layout nets, "
        f"{len(reused)} patch nets found in the layout, {len(copies)} drivers copied")
    ordered = sorted(inputs.values(), key=lambda e: int(e["port"][3:]))
    ports = [e["port"] for e in ordered] + [o[0] for o in outputs]
    lines = [f"module patch ({', '.join(ports)});"]
    lines += [f"  input {e['port']};" for e in ordered]
    lines += [f"  output {name};" for name, _, _ in outputs]
    lines += [f"  wire {name};" for name, _ in assigns]
    lines += copy_lines
    lines += [f"  assign {name} = {expression};" for name, expression in assigns]
    lines += [f"  assign {name} = {source};" for name, _, source in outputs]
    lines.append("endmodule")
    with open(os.path.join(args.work, "patch.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Map it onto the gates that spares can make, under each weighting and script
    gate_masters = {"sg13g2_inv_1": "inv", "sg13g2_nand2_1": "nand2", "sg13g2_nor2_1": "nor2", args.and_or: "and_or",
                    "sg13g2_mux2_1": "mux2", "sg13g2_and2_1": "and2", "sg13g2_or2_1": "or2"}
    if args.and_or != "sg13g2_a21o_1":
        fail(f"the mapping knows the and-or cell sg13g2_a21o_1, not {args.and_or}")
    runs = []
    trials = open(os.path.join(args.work, "trials.txt"), "w")
    for weight_name, weight in WEIGHTS.items():
        lib = os.path.join(args.work, f"spare_{weight_name}.lib")
        restricted_liberty(args.liberty[0], {m: weight[k] for m, k in gate_masters.items()}, lib)
        for script_name, script in ABC_SCRIPTS.items():
            stem = os.path.join(args.work, f"mapped_{weight_name}_{script_name}")
            commands = (f"read_verilog {args.work}/patch.v; hierarchy -top patch; proc; opt; techmap; opt; "
                        f"abc -liberty {lib} -script +{script.replace(' ', ',')}; opt_clean; write_verilog -noattr {stem}.v")
            result = subprocess.run([args.yosys, "-q", "-l", stem + ".log", "-p", commands], capture_output=True, text=True)
            if result.returncode != 0:
                fail(f"yosys with weights {weight_name}, script {script_name}: {result.stderr.strip()[-300:]}")
            mapped = read_netlist(stem + ".v", liberty, "patch")
            gates = {}
            for name, (cell_type, pins) in mapped.instances.items():
                if cell_type not in gate_masters:
                    fail(f"{stem}.v uses {cell_type}, which no spare can make")
                gates[name] = "AND_OR" if cell_type == args.and_or else cell_type
            clusters, plan = realize(gates)
            if clusters is None:
                fail(f"{stem}.v: no spare type plan")
            kinds = {}
            for name, option in plan.items():
                kind = GATES[gates[name]][1][option][0]
                kinds[kind] = kinds.get(kind, 0) + 1
            runs.append((clusters, len(mapped.instances), weight_name, script_name, stem, mapped, gates, plan, kinds))
            print(f"spare_map: weights {weight_name}, script {script_name}: {len(mapped.instances)} cells, "
                  f"{', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))}, {clusters} clusters' worth",
                  file=trials)
    trials.close()
    clusters, count, weight_name, script_name, stem, mapped, gates, plan, kinds = min(runs, key=lambda run: run[:4])
    log(f"{len(runs)} mappings tried, listed in {args.work}/trials.txt")
    log(f"taken: weights {weight_name}, script {script_name}, {count} cells from {len(patch['instances'])}, "
        f"{', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))}, {clusters} clusters' worth")

    # Give each mapped gate its spare cell and pins
    mapped_graph = Graph(mapped, liberty)
    def reference(bit):
        if bit in (0, 1):
            return {"const": bit}
        driver = mapped_graph.driver.get(bit)
        if driver is None:
            fail(f"bit {bit} of {stem}.v has no driver")
        inst, pin = driver
        if not inst:
            entry = [e for e in inputs.values() if e["port"] == pin][0]
            return {"net": entry["net"], "driver": entry["driver"]}
        return {"cell": inst}

    cells = []
    for name, (cell_type, pins) in sorted(mapped.instances.items()):
        output = [p for p, d in liberty[cell_type]["pins"].items() if d["direction"] == "output"][0]
        kind, pin_map = GATES[gates[name]][1][plan[name]]
        master = args.and_or if kind == "and_or" else SPARE_MASTERS[kind]
        spare_output = [p for p, d in liberty[master]["pins"].items() if d["direction"] == "output"][0]
        spare_pins = {}
        for spare_pin, source in pin_map.items():
            spare_pins[spare_pin] = {"const": source} if source in (0, 1) else reference(pins[source])
        cells.append({"name": name, "gate": cell_type, "master": master, "kind": kind, "output": spare_output,
                      "pins": spare_pins})

    # Write the spare cells as a netlist of their own, tied pins included
    def wire_of(reference):
        if "const" in reference:
            return f"1'b{reference['const']}"
        if "cell" in reference:
            return f"y_{reference['cell'].strip(chr(36)).replace(chr(36), '_')}"
        return [e["port"] for e in inputs.values() if e["driver"] == reference["driver"]][0]

    lines = [f"module spares ({', '.join(ports)});"]
    lines += [f"  input {e['port']};" for e in sorted(inputs.values(), key=lambda e: int(e["port"][3:]))]
    lines += [f"  output {name};" for name, _, _ in outputs]
    lines += [f"  wire {wire_of({'cell': cell['name']})};" for cell in cells]
    for index, cell in enumerate(cells):
        connections = [f".{pin}({wire_of(reference)})" for pin, reference in sorted(cell["pins"].items())]
        connections.append(f".{cell['output']}({wire_of({'cell': cell['name']})})")
        lines.append(f"  {cell['master']} spare_{index} ({', '.join(connections)});")
    endpoint_sources = [reference(mapped.ports[name][1]) for name, _, _ in outputs]
    for (name, _, _), source in zip(outputs, endpoint_sources):
        lines.append(f"  assign {name} = {wire_of(source)};")
    lines.append("endmodule")
    with open(os.path.join(args.work, "spares.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    spares = read_netlist(os.path.join(args.work, "spares.v"), liberty, "spares")

    # Prove the spare cells equal to the 1.2 synthesis at the endpoints
    spares_graph = Graph(spares, liberty)
    for entry in inputs.values():
        encoder.leaf_vars[f"port:{entry['port']}"] = layout_literal[entry["layout_bit"]]
    spares_literal = encoder.encode(spares_graph)
    for name, entry, source in outputs:
        inst, pin = unescape(entry["inst"]), entry["pin"]
        if inst not in new.instances or pin not in new.instances[inst][1]:
            fail(f"endpoint {inst}/{pin} is not in {args.new}")
        target = new_literal[new.instances[inst][1][pin]]
        bit = spares.ports[name][1]
        if not encoder.equal(spares_literal[bit], target):
            fail(f"spare output {name} ({inst}/{pin}) differs from the 1.2 synthesis")
    log(f"proved: each of the {len(outputs)} spare outputs equals its endpoint's function in the 1.2 synthesis, "
        f"over the layout nets")

    # Prove the derived patch, on the 1.1 synthesis nets, equal to the spare cells
    for name, entry, source in outputs:
        if not encoder.equal(derived(entry["net"])[1], spares_literal[spares.ports[name][1]]):
            fail(f"spare output {name} differs from the derived patch")
    log(f"proved: the spare cells equal the derived patch at its {len(outputs)} outputs")

    endpoints = []
    for (name, entry, _), source in zip(outputs, endpoint_sources):
        endpoints.append({"inst": entry["inst"], "pin": entry["pin"], "source": source})
    result = {
        "generated": "eco/1_2/spare_map.py",
        "patch": args.patch,
        "mapping": {"weights": weight_name, "script": script_name},
        "summary": {"derived_cells": len(patch["instances"]), "mapped_cells": count, "clusters_worth": clusters,
                    "kinds": kinds, "old_nets": len(references),
                    "old_nets_renamed": len(renamed), "layout_nets": len(inputs), "drivers_copied": len(copies)},
        "inputs": [{k: e[k] for k in ("port", "driver", "net")} for e in inputs.values()],
        "cells": cells,
        "endpoints": endpoints,
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    log(f"wrote {args.out} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
