#!/usr/bin/env python3
"""Compare a speed grade's copy with the copy of release 1.2.

The testbench, the model and the cases must be byte for byte those of
release 1.2, and the design file may differ only in the core clock's period:
the core_clk entry of "clocks" and a +period_ns= argument on a bench run.
Any other difference, a file added or missing too, stops the copy.
Usage: grade_compare.py REFERENCE_COPY GRADE_COPY
"""

import filecmp
import json
import os
import re
import sys

FOLDERS = ("tb", "model", "tests/cases")
PERIOD_ARGUMENT = re.compile(r"\s*\+period_ns=\d+(\.\d+)?")


def files_under(root, folder):
    found = set()
    base = os.path.join(root, folder)
    if not os.path.isdir(base):
        return None
    for path, _, names in os.walk(base):
        for name in names:
            found.add(os.path.relpath(os.path.join(path, name), root))
    return found


def without_core_period(design):
    design = json.loads(json.dumps(design))
    clocks = design.get("clocks", [])
    cores = [clock for clock in clocks if clock.get("port") == "core_clk"]
    if len(cores) != 1:
        raise ValueError(f"{len(cores)} core_clk entries in clocks")
    cores[0].pop("period_ns", None)
    cores[0].pop("target_ns", None)
    bench = design.get("bench", {})
    bench["plusargs"] = [PERIOD_ARGUMENT.sub("", line) for line in bench.get("plusargs", [])]
    return design


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: grade_compare.py REFERENCE_COPY GRADE_COPY")
    reference, grade = sys.argv[1:]
    problems = []
    compared = 0
    for folder in FOLDERS:
        old = files_under(reference, folder)
        new = files_under(grade, folder)
        if old is None:
            problems.append(f"the release 1.2 copy has no {folder}/")
            continue
        if new is None:
            problems.append(f"the grade copy has no {folder}/")
            continue
        for path in sorted(old - new):
            problems.append(f"{path} is missing from the grade copy")
        for path in sorted(new - old):
            problems.append(f"{path} is not in the release 1.2 copy")
        for path in sorted(old & new):
            compared += 1
            if not filecmp.cmp(os.path.join(reference, path), os.path.join(grade, path), shallow=False):
                problems.append(f"{path} differs from release 1.2's")
    try:
        old_design = json.load(open(os.path.join(reference, "design.json")))
        new_design = json.load(open(os.path.join(grade, "design.json")))
        old_plain = without_core_period(old_design)
        new_plain = without_core_period(new_design)
    except (OSError, ValueError) as error:
        problems.append(f"cannot read a design file: {error}")
    else:
        for key in sorted(set(old_plain) | set(new_plain)):
            if key == "bench":
                continue
            if old_plain.get(key) != new_plain.get(key):
                problems.append(f"design.json {key} differs from release 1.2's")
        old_bench = old_plain.get("bench", {})
        new_bench = new_plain.get("bench", {})
        for key in sorted(set(old_bench) | set(new_bench)):
            if key == "plusargs":
                continue
            if old_bench.get(key) != new_bench.get(key):
                problems.append(f"design.json bench {key} differs from release 1.2's")
        old_runs = old_bench.get("plusargs", [])
        new_runs = new_bench.get("plusargs", [])
        if len(old_runs) != len(new_runs):
            problems.append(f"the grade has {len(new_runs)} bench runs and release 1.2 {len(old_runs)}")
        for index, (old_run, new_run) in enumerate(zip(old_runs, new_runs)):
            if old_run != new_run:
                problems.append(f"bench run {index + 1} is '{new_run}' where release 1.2 has '{old_run}'")
        periods = []
        for line in new_design["bench"]["plusargs"]:
            match = re.search(r"\+period_ns=(\S+)", line)
            periods.append(match.group(1) if match else "the design file's")
        core = [clock for clock in new_design["clocks"] if clock.get("port") == "core_clk"][0]
        print(f"grade_compare: core period {core.get('period_ns')} ns against release 1.2's "
              f"{[clock for clock in old_design['clocks'] if clock.get('port') == 'core_clk'][0].get('period_ns')} ns")
        for line, period in zip(new_design["bench"]["plusargs"], periods):
            print(f"grade_compare: run '{PERIOD_ARGUMENT.sub('', line)}' at {period} core period")
    for problem in problems:
        print(f"grade_compare: FAIL {problem}")
    if problems:
        return 1
    print(f"grade_compare: {compared} files of {', '.join(FOLDERS)} and the bench runs equal release 1.2's but for the core period")
    return 0


if __name__ == "__main__":
    sys.exit(main())
