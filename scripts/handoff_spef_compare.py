#!/usr/bin/env python3
# Hand-off SPEF against sign-off's
import argparse
import re
import sys

CAP_UNITS = {"PF": 1e-12, "FF": 1e-15}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}
SAMPLE_STEP = 500
LARGEST = 5
TOLERANCE = 0.001


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    """Total capacitance (F) and summed resistance (ohm) of every net, by plain name."""
    cap_unit = res_unit = None
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                cap_unit = float(fields[1]) * CAP_UNITS[fields[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(fields[1]) * RES_UNITS[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                name = names.get(fields[1], fields[1])
                net = [float(fields[2]), 0.0]
                nets[plain_name(name)] = net
                section = None
            elif key == "*RES":
                section = "res"
            elif key in ("*CONN", "*CAP", "*END", "*PORTS"):
                section = None
            elif section == "map" and key.startswith("*"):
                names[key] = fields[1]
            elif section == "res":
                if len(fields) != 4:
                    raise ValueError(f"{path}: unread resistor line: {line.strip()}")
                net[1] += float(fields[3])
    if cap_unit is None or res_unit is None:
        raise ValueError(f"{path}: no *C_UNIT or *R_UNIT")
    if not nets:
        raise ValueError(f"{path}: no *D_NET")
    return {name: (cap * cap_unit, res * res_unit) for name, (cap, res) in nets.items()}


def pick_nets(nets):
    ordered = sorted(nets)
    picked = set(ordered[::SAMPLE_STEP])
    picked.update(sorted(nets, key=lambda name: nets[name][0], reverse=True)[:LARGEST])
    picked.update(name for name in ("core_clk", "sample_clk") if name in nets)
    return sorted(picked)


def relative(ours, theirs):
    if theirs == 0.0:
        return 0.0 if ours == 0.0 else float("inf")
    return abs(ours - theirs) / abs(theirs)


def compare(ours_path, theirs_path):
    print(f"handoff_spef_compare: reading {ours_path} and {theirs_path}", flush=True)
    ours = read_spef(ours_path)
    theirs = read_spef(theirs_path)
    passed = True
    if len(ours) != len(theirs):
        print(f"handoff_spef_compare: FAIL {len(ours)} nets against {len(theirs)}")
        passed = False
    worst_cap = worst_res = (0.0, "")
    nets = pick_nets(theirs)
    missing = [name for name in nets if name not in ours]
    if missing:
        print(f"handoff_spef_compare: FAIL {len(missing)} sampled nets missing, first {missing[0]}")
        return False
    for name in nets:
        worst_cap = max(worst_cap, (relative(ours[name][0], theirs[name][0]), name))
        worst_res = max(worst_res, (relative(ours[name][1], theirs[name][1]), name))
    largest = max(nets, key=lambda name: theirs[name][0])
    print(f"handoff_spef_compare: {len(nets)} nets, largest {largest} "
          f"C {ours[largest][0] * 1e15:.2f} fF against {theirs[largest][0] * 1e15:.2f}, "
          f"R {ours[largest][1]:.1f} ohm against {theirs[largest][1]:.1f}")
    total_ours = sum(cap for cap, res in ours.values())
    total_theirs = sum(cap for cap, res in theirs.values())
    print(f"handoff_spef_compare: all {len(theirs)} nets, capacitance {total_ours * 1e12:.3f} pF against "
          f"{total_theirs * 1e12:.3f} pF")
    for kind, (worst, name) in (("capacitance", worst_cap), ("resistance", worst_res)):
        verdict = "PASS" if worst <= TOLERANCE else "FAIL"
        where = f" on {name}" if worst > 0 else ""
        print(f"handoff_spef_compare: {verdict} {kind} of the sampled nets, worst difference {worst * 100:.4f}%{where}")
    verdict_cap = "PASS" if worst_cap[0] <= TOLERANCE else "FAIL"
    verdict_res = "PASS" if worst_res[0] <= TOLERANCE else "FAIL"
    return passed and verdict_cap == "PASS" and verdict_res == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pairs", nargs="+", help="our SPEF and sign-off's, pair after pair")
    args = parser.parse_args()
    if len(args.pairs) % 2:
        parser.error("give the SPEFs in pairs")
    passed = True
    for ours, theirs in zip(args.pairs[::2], args.pairs[1::2]):
        try:
            passed = compare(ours, theirs) and passed
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f"handoff_spef_compare: FAIL {error}")
            passed = False
    print(f"handoff_spef_compare: {'PASS' if passed else 'FAIL'} within {TOLERANCE * 100:.1f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
