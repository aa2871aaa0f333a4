#!/usr/bin/env python3
# Release 1.2 layout netlist against release 1.1 and the 1.2 synthesis

import argparse
import json
import os
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from eco_netlist import Encoder, Graph, pin_direction, read_liberty, read_netlist, simulate  # noqa: E402
from eco_patch import BIASES, GROUP_WORDS, leaf_generator, signature  # noqa: E402
from pysat.solvers import Solver  # noqa: E402


def log(message):
    print(f"final_proof: {message}", flush=True)


def fail(message):
    print(f"final_proof: FAIL {message}", flush=True)
    sys.exit(1)


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


# Input pins of registers, memories and clock gates, and output ports
def endpoints(netlist, graph, liberty):
    points = {}
    for name, (cell, pins) in netlist.instances.items():
        if graph.is_combinational(name) or not pins:
            continue
        for pin, bit in pins.items():
            if pin_direction(liberty, cell, pin) != "output":
                points[(name, pin)] = bit
    for port, (kind, bit) in netlist.ports.items():
        if kind == "output":
            points[("", port)] = bit
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the release 1.1 database")
    parser.add_argument("--final", required=True, help="netlist of the release 1.2 database")
    parser.add_argument("--new", required=True, help="synthesized netlist of release 1.2")
    parser.add_argument("--mapped", required=True, help="mapped patch from eco/1_2/spare_map.py")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="cleavers_cs")
    parser.add_argument("--seed", default="cleavers")
    args = parser.parse_args()
    start = time.time()
    for path in [args.start, args.final, args.new, args.mapped, *args.liberty]:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # Read the netlists and the changed endpoints
    liberty = read_liberty(args.liberty)
    before = read_netlist(args.start, liberty, args.top)
    after = read_netlist(args.final, liberty, args.top)
    new = read_netlist(args.new, liberty, args.top)
    graphs = [Graph(netlist, liberty) for netlist in (before, after, new)]
    changed = {(unescape(e["inst"]), e["pin"]) for e in json.load(open(args.mapped))["endpoints"]}
    if not changed:
        fail(f"{args.mapped} names no changed endpoint")
    log(f"read {len(before.instances)}, {len(after.instances)} and {len(new.instances)} cells, {len(changed)} changed endpoints")

    # Simulate and encode all three on shared leaves
    values = leaf_generator(args.seed)
    words = GROUP_WORDS * len(BIASES)
    simulated = [simulate(graph, values, words) for graph in graphs]
    solver = Solver(name="cadical153")
    encoder = Encoder(solver, liberty)
    literals = [encoder.encode(graph) for graph in graphs]
    log(f"simulated and encoded, {encoder.count} variables, {time.time() - start:.0f} s")

    # Every endpoint of the 1.1 layout keeps its function, the changed ones aside
    before_points = endpoints(before, graphs[0], liberty)
    after_points = endpoints(after, graphs[1], liberty)
    if set(before_points) != set(after_points):
        only = sorted(set(before_points) ^ set(after_points))
        fail(f"{len(only)} endpoints on one side only, such as {only[:3]}")
    differ = []
    proofs = 0
    for key, bit in sorted(before_points.items()):
        if key in changed:
            continue
        other = after_points[key]
        if signature(simulated[0][bit]) != signature(simulated[1][other]):
            differ.append(key)
        elif literals[0][bit] != literals[1][other]:
            proofs += 1
            if not encoder.equal(literals[0][bit], literals[1][other]):
                differ.append(key)
    if differ:
        fail(f"{len(differ)} unchanged endpoints differ from release 1.1, such as {differ[:3]}")
    log(f"proved: {len(before_points) - len(changed)} endpoints keep their release 1.1 function ({proofs} by the solver)")

    # The changed endpoints take the function of the 1.2 synthesis
    new_points = endpoints(new, graphs[2], liberty)
    for key in sorted(changed):
        if key not in new_points or key not in after_points:
            fail(f"changed endpoint {key[0]}/{key[1]} is missing")
        if not encoder.equal(literals[1][after_points[key]], literals[2][new_points[key]]):
            fail(f"{key[0]}/{key[1]} differs from the 1.2 synthesis")
        log(f"proved: {key[0]}/{key[1]} equals the 1.2 synthesis")
        if encoder.equal(literals[0][before_points[key]], literals[1][after_points[key]]):
            fail(f"{key[0]}/{key[1]} is unchanged from release 1.1")
    log(f"PASS in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
