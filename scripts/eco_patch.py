#!/usr/bin/env python3
# Functional ECO patch from two synthesized netlists

import argparse
import hashlib
import json
import re
import sys
import time

import numpy as np

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_netlist import Encoder, Graph, pin_direction, read_liberty, read_netlist, simulate
from pysat.solvers import Solver  # noqa: E402

# Pattern groups and the chance of a 1 in each
# Wide decodes of command fields are true for one value in 2^16 under even
# odds, so most groups lean hard towards 0 or 1 to reach them.
BIASES = [0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97, 0.01, 0.99]
GROUP_WORDS = 64


def log(message):
    print(f"eco_patch: {message}", flush=True)


# Draw the same values for a leaf in both netlists
def leaf_generator(seed):
    cache = {}

    def values(key):
        if key not in cache:
            digest = hashlib.sha256(f"{seed}:{key}".encode()).digest()
            generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
            groups = []
            for bias in BIASES:
                bits = generator.random((GROUP_WORDS, 64)) < bias
                groups.append(np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(GROUP_WORDS))
            cache[key] = np.concatenate(groups)
        return cache[key]

    return values


# Escape brackets in instance names as the layout database does
def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Name a new cell or net of the flat block
# A slash would make the timer and the parasitics reader take the name for
# a path through a hierarchy that the flat block does not have, and they
# then dropped the parasitics of every new net.
def flat_name(prefix, name):
    return db_name(prefix + name.replace("/", "_"))


def signature(array):
    return hashlib.blake2b(array.tobytes(), digest_size=16).digest()


def popcount(array):
    return int(np.unpackbits(array.view(np.uint8)).sum())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the released layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="cleavers_cs")
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--seed", default="cleavers")
    parser.add_argument("--out", required=True, help="patch file (JSON) for the layout")
    args = parser.parse_args()
    start = time.time()

    # Read both netlists
    liberty = read_liberty(args.liberty)
    old = read_netlist(args.old, liberty, args.top)
    new = read_netlist(args.new, liberty, args.top)
    old_graph = Graph(old, liberty)
    new_graph = Graph(new, liberty)
    log(f"read {len(old.instances)} and {len(new.instances)} cells")

    # Require the same registers, memories and clock gates
    def state_cells(netlist, graph):
        return {name: cell for name, (cell, pins) in netlist.instances.items()
                if not graph.is_combinational(name) and cell not in ("sg13g2_tielo", "sg13g2_tiehi")}
    old_state = state_cells(old, old_graph)
    new_state = state_cells(new, new_graph)

    # Pair registers that synthesis merged under another bit's name
    # Equal bits of one register (constant bits set together) are merged into
    # one flip-flop, and the bit whose name it keeps can differ between runs.
    def base(name):
        return re.sub(r"\[\d+\]", "[]", name)
    only_new = sorted(set(new_state) - set(old_state))
    only_old = sorted(set(old_state) - set(new_state))
    renames = {}
    for name in only_new:
        partners = [o for o in only_old if base(o) == base(name) and old_state[o] == new_state[name]]
        if len(partners) == 1 and sum(1 for n in only_new if base(n) == base(name)) == 1:
            renames[name] = partners[0]
    for name, old_name in renames.items():
        new.instances[old_name] = new.instances.pop(name)
        log(f"register {name} is the merged register {old_name} of the released netlist")
    if renames:
        new_graph = Graph(new, liberty)
        new_state = state_cells(new, new_graph)
    if old_state != new_state:
        added = sorted(set(new_state) - set(old_state))
        removed = sorted(set(old_state) - set(new_state))
        changed = sorted(n for n in set(old_state) & set(new_state) if old_state[n] != new_state[n])
        log(f"FAIL: registers differ, {len(added)} added {added[:5]}, {len(removed)} removed {removed[:5]}, "
            f"{len(changed)} of another type {changed[:5]}")
        return 1
    log(f"{len(new_state)} registers, memories and clock gates keep their names")

    # Simulate both on the same leaf values
    values = leaf_generator(args.seed)
    old_values = simulate(old_graph, values, GROUP_WORDS * len(BIASES))
    new_values = simulate(new_graph, values, GROUP_WORDS * len(BIASES))
    patterns = GROUP_WORDS * len(BIASES) * 64
    log(f"simulated {patterns} patterns in {time.time() - start:.0f} s")

    old_signature = {bit: signature(array) for bit, array in old_values.items()}
    new_signature = {bit: signature(array) for bit, array in new_values.items()}

    # Encode both netlists for the proofs
    solver = Solver(name="cadical153")
    encoder = Encoder(solver, liberty)
    old_literal = encoder.encode(old_graph)
    new_literal = encoder.encode(new_graph)
    log(f"encoded {encoder.count} variables")

    # Index the old nets that a patch may reuse, registers first
    reusable = {}
    for bit in old_values:
        if bit in (0, 1) or bit not in old_graph.driver:
            continue
        name, pin = old_graph.driver[bit]
        candidates = reusable.setdefault(old_signature[bit], [])
        if name and not old_graph.is_combinational(name):
            candidates.insert(0, bit)
        else:
            candidates.append(bit)

    # Find the endpoints whose function changed
    def endpoints(netlist, graph):
        points = {}
        for name, (cell, pins) in netlist.instances.items():
            if graph.is_combinational(name):
                continue
            for pin, bit in pins.items():
                if pin_direction(liberty, cell, pin) != "output":
                    points[(name, pin)] = bit
        for port, (kind, bit) in netlist.ports.items():
            if kind == "output":
                points[("", port)] = bit
        return points
    old_points = endpoints(old, old_graph)
    new_points = endpoints(new, new_graph)
    changed = []
    proved_changed = 0
    for key, bit in sorted(new_points.items()):
        old_bit = old_points.get(key)
        if old_bit is None:
            if new_signature[bit] != old_signature.get(0) or bit != 0:
                changed.append(key)
            continue
        if new_signature[bit] != old_signature[old_bit]:
            changed.append(key)
        elif not encoder.equal(new_literal[bit], old_literal[old_bit]):
            proved_changed += 1
            changed.append(key)
    log(f"{len(changed)} of {len(new_points)} endpoints changed, {proved_changed} of them found only by proof")
    for key in changed:
        log(f"  changed endpoint {key[0]}/{key[1]}" if key[0] else f"  changed output port {key[1]}")

    # Name a reused old net by its driver, with buffers as fall-backs
    def references(bit):
        refs = []
        seen = set()
        while bit not in seen:
            seen.add(bit)
            name, pin = old_graph.driver[bit]
            refs.append([db_name(name), pin])
            if not name or not old_graph.is_combinational(name):
                break
            cell, pins = old.instances[name]
            function = liberty[cell]["pins"][pin]["function"]
            if function not in ("A", "(A)"):
                break
            bit = pins["A"]
        return refs

    # Copy the new cones, reusing any old net of the same function
    instances = {}
    net_refs = {}
    reused = set()

    def reference(bit):
        if bit in net_refs:
            return net_refs[bit]
        if bit in (0, 1):
            net_refs[bit] = {"const": bit}
            return net_refs[bit]
        for candidate in reusable.get(new_signature[bit], [])[:4]:
            if encoder.equal(new_literal[bit], old_literal[candidate]):
                net_refs[bit] = {"old": references(candidate)}
                reused.add(candidate)
                return net_refs[bit]
        name, pin = new_graph.driver[bit]
        if not new_graph.is_combinational(name):
            raise ValueError(f"leaf {name}/{pin} has no equal in the old netlist")
        net_refs[bit] = {"new": flat_name(args.prefix, new.names.get(bit, f"bit{bit}"))}
        cell, pins = new.instances[name]
        copy = {"name": flat_name(args.prefix, name), "master": cell, "pins": {}}
        instances[name] = copy
        for input_pin, input_bit in pins.items():
            if input_pin == pin:
                copy["pins"][input_pin] = net_refs[bit]
            else:
                copy["pins"][input_pin] = reference(input_bit)
        return net_refs[bit]

    reconnect = []
    for name, pin in changed:
        bit = new_points[(name, pin)]
        reconnect.append({"inst": db_name(name), "pin": pin, "net": reference(bit)})

    # Count the logic that differs between the two synthesized netlists
    def combinational(netlist, graph):
        return {name for name in netlist.instances if graph.is_combinational(name)}
    old_gates = combinational(old, old_graph)
    new_gates = combinational(new, new_graph)
    old_functions = {old_signature[pins[pin]] for name in old_gates
                     for cell, pins in [old.instances[name]]
                     for pin in pins if pin_direction(liberty, cell, pin) == "output"}
    new_functions = {new_signature[pins[pin]] for name in new_gates
                     for cell, pins in [new.instances[name]]
                     for pin in pins if pin_direction(liberty, cell, pin) == "output"}

    def gate_key(netlist, name):
        cell, pins = netlist.instances[name]
        return cell, tuple(sorted((pin, netlist.names.get(bit, bit)) for pin, bit in pins.items()))
    same_name = old_gates & new_gates
    structurally_equal = sum(1 for name in same_name if gate_key(old, name) == gate_key(new, name))
    summary = {
        "old_cells": len(old.instances),
        "new_cells": len(new.instances),
        "old_gates": len(old_gates),
        "new_gates": len(new_gates),
        "gates_only_in_old_by_name": len(old_gates - new_gates),
        "gates_only_in_new_by_name": len(new_gates - old_gates),
        "gates_same_name_different": len(same_name) - structurally_equal,
        "new_gate_functions_absent_in_old": len(new_functions - old_functions),
        "old_gate_functions_absent_in_new": len(old_functions - new_functions),
        "endpoints": len(new_points),
        "endpoints_changed": len(changed),
        "patch_cells": len(instances),
        "patch_nets_reused": len(reused),
        "patterns": patterns,
    }
    patch = {"summary": summary, "instances": list(instances.values()), "reconnect": reconnect,
             "changed": [f"{n}/{p}" if n else f"port:{p}" for n, p in changed]}
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    for key, value in summary.items():
        log(f"{key} {value}")
    log(f"wrote {args.out} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
