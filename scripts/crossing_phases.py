#!/usr/bin/env python3
# Phases of the bench's sample crossing
import argparse
import ast
import math
import os
import re
import sys

TOOL = "crossing_phases"
BINS = 32
UNITS_PS = {"s": 10**12, "ms": 10**9, "us": 10**6, "ns": 1000, "ps": 1, "fs": 0.001}


class BenchError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def evaluate(expression, symbols, where):
    """Value of a constant expression of numbers, known names and + - * / in parentheses."""
    try:
        tree = ast.parse(expression.strip(), mode="eval")
    except SyntaxError:
        raise BenchError(f"{where}: unparsed expression {expression.strip()}") from None

    def value(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return float(node.value)
        if isinstance(node, ast.Name):
            if node.id not in symbols:
                raise BenchError(f"{where}: {node.id} in {expression.strip()} is not a known constant")
            return symbols[node.id]
        if isinstance(node, ast.BinOp) and isinstance(node.op, (ast.Add, ast.Sub, ast.Mult, ast.Div)):
            left, right = value(node.left), value(node.right)
            if isinstance(node.op, ast.Add):
                return left + right
            if isinstance(node.op, ast.Sub):
                return left - right
            if isinstance(node.op, ast.Mult):
                return left * right
            return left / right
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -value(node.operand)
        raise BenchError(f"{where}: unparsed expression {expression.strip()}")

    return value(tree.body)


# Testbench reading

def read_timescale(text, path):
    match = re.search(r"`timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s*/\s*(\d+)\s*(s|ms|us|ns|ps|fs)", text)
    if not match:
        raise BenchError(f"{path}: no `timescale")
    unit = int(match.group(1)) * UNITS_PS[match.group(2)]
    precision = int(match.group(3)) * UNITS_PS[match.group(4)]
    if unit != 1000 or precision != 1:
        raise BenchError(f"{path}: timescale {match.group(0)[10:].strip()}, this script reads only 1ns/1ps")
    return unit, precision


def read_constants(text):
    symbols = {}
    for match in re.finditer(r"\b(?:localparam|parameter)\s+(?:real|realtime|int)?\s*(\w+)\s*=\s*([-0-9.eE]+)\s*;", text):
        symbols[match.group(1)] = float(match.group(2))
    for match in re.finditer(r"^\s*(?:real|realtime)\s+(\w+)\s*=\s*([-0-9.eE]+)\s*;", text, flags=re.M):
        symbols.setdefault(match.group(1), float(match.group(2)))
    return symbols


def read_clock(text, path, clock, symbols):
    """First rising edge and period in ps of a clock toggled forever by a task started at time zero."""
    declaration = re.search(rf"^\s*(?:logic|reg|bit)\s+{clock}\s*=\s*1'b([01])\s*;", text, flags=re.M)
    if not declaration:
        raise BenchError(f"{path}: no declaration of {clock} with a start value")
    start = int(declaration.group(1))

    # Find the task that toggles the clock
    tasks = [match for match in re.finditer(r"\btask\s+automatic\s+(\w+)\s*\(\s*\)\s*;(.*?)\bendtask\b", text, flags=re.S)
             if re.search(rf"\b{clock}\s*<?=\s*~\s*{clock}\s*;", match.group(2))]
    if len(tasks) != 1:
        raise BenchError(f"{path}: {len(tasks)} tasks toggle {clock}, the clock generation must be exactly one task")
    name, body = tasks[0].group(1), tasks[0].group(2)
    where = f"{path}: task {name}"
    shape = re.fullmatch(r"\s*(?:#\s*\((?P<lead>[^;]*)\)\s*;)?\s*forever\s+begin(?P<loop>.*)end\s*", body, flags=re.S)
    if not shape:
        raise BenchError(f"{where}: not an optional delay and a forever loop")
    loop = shape.group("loop")
    delays = re.findall(r"#\s*\(([^;]*)\)\s*;", loop)
    if len(delays) != 1 or re.search(r"@|\bwait\b", loop) or len(re.findall(r"#", loop)) != 1:
        raise BenchError(f"{where}: the loop must hold exactly one delay and no event control")
    toggle = re.search(rf"#\s*\([^;]*\)\s*;\s*{clock}\s*<?=\s*~\s*{clock}\s*;", loop)
    if not toggle:
        raise BenchError(f"{where}: the toggle of {clock} does not follow the delay")

    # Start the task at time zero
    forks = [match for match in re.finditer(r"\bfork\b((?:(?!\bfork\b|\bjoin\w*\b).)*)\bjoin_none\b", text, flags=re.S)
             if re.search(rf"\b{name}\s*\(\s*\)\s*;", match.group(1))]
    if len(forks) != 1:
        raise BenchError(f"{path}: {name} is not forked exactly once")
    initials = list(re.finditer(r"\binitial\s+begin\b", text[:forks[0].start()]))
    before = text[initials[-1].end():forks[0].start()] if initials else "#"
    if re.search(r"#|@|\bwait\b|\bend\b|\bbegin\b", before):
        raise BenchError(f"{path}: {name} is not forked at time zero at the top of an initial block")

    # Round each delay to the 1 ps precision
    lead = shape.group("lead")
    lead_ps = round(evaluate(lead, symbols, where) * 1000) if lead is not None else 0
    half_ps = round(evaluate(delays[0], symbols, where) * 1000)
    if half_ps <= 0 or lead_ps < 0:
        raise BenchError(f"{where}: delays of {lead_ps} and {half_ps} ps")
    first_rise = lead_ps + (half_ps if start == 0 else 2 * half_ps)
    return {"task": name, "start": start, "lead": lead_ps, "half": half_ps, "period": 2 * half_ps,
            "first_rise": first_rise, "expression": delays[0].strip()}


def read_cadence(text, path):
    """Stride and offset of the regular smp_valid edges, from the bench's cadence counter."""
    initial = re.search(r"^\s*int\s+cadence\s*=\s*(\d+)\s*;", text, flags=re.M)
    step = re.search(r"\bcadence\s*=\s*\(\s*cadence\s*\+\s*1\s*\)\s*%\s*(\d+)\s*;", text)
    valid = re.search(r"\bcadence\s*==\s*0\s*&&\s*sample_enable\s*\)\s*begin\s*smp_valid\s*<=\s*1'b1\s*;", text)
    if not (initial and step and valid):
        raise BenchError(f"{path}: no cadence counter that drives smp_valid")
    stride = int(step.group(1))

    # smp_valid is set on the edge where the counter wraps and is sampled on the next
    return stride, (-int(initial.group(1))) % stride


def read_bench(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    read_timescale(text, path)
    symbols = read_constants(text)
    if "period_ns" not in symbols:
        raise BenchError(f"{path}: no real period_ns with a default")
    if not re.search(r'\$value\$plusargs\s*\(\s*"period_ns=%[fgde]"\s*,\s*period_ns\s*\)', text):
        raise BenchError(f"{path}: period_ns is not read from +period_ns")
    if not re.search(r"\bsmp_valid\s*\)", text) or not re.search(r"always\s+@\s*\(\s*posedge\s+sample_clk\s*\)", text):
        raise BenchError(f"{path}: no sample_clk process driving smp_valid")
    sample = read_clock(text, path, "sample_clk", symbols)
    core = read_clock(text, path, "core_clk", symbols)
    if "period_ns" not in core["expression"]:
        raise BenchError(f"{path}: the core_clk delay {core['expression']} does not follow period_ns")
    stride, offset = read_cadence(text, path)
    return {"path": path, "symbols": symbols, "sample": sample, "core": core, "stride": stride, "offset": offset}


def core_clock(bench, period_ns):
    """core_clk of the bench at a +period_ns, through the same delay expression."""
    symbols = dict(bench["symbols"], period_ns=period_ns)
    core = bench["core"]
    where = f"{bench['path']}: task {core['task']}"
    half = round(evaluate(core["expression"], symbols, where) * 1000)
    first_rise = core["lead"] + (half if core["start"] == 0 else 2 * half)
    return 2 * half, first_rise


# Bench logs

def read_log(path):
    run = end = last = None
    with open(path) as handle:
        for line in handle:
            note = re.match(r"\[\s*([0-9.]+) us\] (.*)", line)
            if not note:
                continue
            last = float(note.group(1))
            match = re.match(r"run (\w+), case '([^']*)', core period ([0-9.]+) ns", note.group(2))
            if match:
                run = match
            match = re.match(r"end of (\w+): .* (\d+) samples taken", note.group(2))
            if match:
                end = match
    if run is None:
        raise BenchError(f"{path}: no run line")
    if end is None or end.group(1) != run.group(1):
        raise BenchError(f"{path}: no end of {run.group(1)} line, the run did not finish")
    case = os.path.splitext(os.path.basename(run.group(2)))[0] if run.group(2) else ""
    name = run.group(1) if case in ("", run.group(1)) else f"{run.group(1)} {case}"
    return {"name": name, "period": float(run.group(3)), "last_us": last,
            "taken": int(end.group(2)), "path": path}


# Phases

def phases(sample_first, sample_period, core_first, core_period, count, stride=1, offset=0):
    """Distinct phases in ps, and the edges taken until every bin was reached (0 if never)."""
    seen = set()
    bins = set()
    every_bin = 0
    for taken, index in enumerate(range(offset, count, stride), 1):
        phase = (sample_first + index * sample_period - core_first) % core_period
        seen.add(phase)
        if not every_bin:
            bins.add(phase * BINS // core_period)
            every_bin = taken if len(bins) == BINS else 0
    return sorted(seen), every_bin


def spread(points, core_period):
    bins = len({point * BINS // core_period for point in points})
    if len(points) < 2:
        return bins, core_period, core_period
    gaps = [later - earlier for earlier, later in zip(points, points[1:])]
    gaps.append(points[0] + core_period - points[-1])
    return bins, min(gaps), max(gaps)


def signed_step(step, core_period):
    step %= core_period
    return step - core_period if step > core_period // 2 else step


def main():
    parser = argparse.ArgumentParser(description="Phases of sample_clk edges within the core cycle, per bench run")
    parser.add_argument("--tb", required=True, help="testbench whose clock generation is read")
    parser.add_argument("--periods", required=True, nargs="+", type=float, help="core periods in ns")
    parser.add_argument("--log", required=True, nargs="+", help="bench logs whose length gives the samples")
    args = parser.parse_args()

    try:
        bench = read_bench(args.tb)
        runs = [read_log(path) for path in args.log]
    except (OSError, BenchError) as error:
        print(f"{TOOL}: FAIL {error}")
        return 1

    sample, core = bench["sample"], bench["core"]
    print(f"{TOOL}: {args.tb}: sample_clk starts at {sample['start']}, task {sample['task']} waits "
          f"{sample['lead'] / 1000:.3f} ns, then toggles every {sample['half'] / 1000:.3f} ns, first rise "
          f"{sample['first_rise'] / 1000:.3f} ns, period {sample['period'] / 1000:.3f} ns", flush=True)
    print(f"{TOOL}: {args.tb}: core_clk starts at {core['start']}, task {core['task']} waits "
          f"{core['lead'] / 1000:.3f} ns, then toggles every #({core['expression']}), first rise at half "
          f"a period; delays round to 1 ps", flush=True)
    print(f"{TOOL}: smp_valid is high on one sample_clk edge in {bench['stride']} (index {bench['offset']} "
          f"mod {bench['stride']}), outside bursts", flush=True)

    sample_period, sample_first = sample["period"], sample["first_rise"]
    rows = []
    single = {}
    for run in runs:
        last_ps = round(run["last_us"] * 10**6)
        count = (last_ps - sample_first) // sample_period + 1 if last_ps >= sample_first else 0
        if count < 2:
            print(f"{TOOL}: FAIL {run['path']}: {count} sample_clk edges")
            return 1
        writes = len(range(bench["offset"], count, bench["stride"]))
        print(f"{TOOL}: {run['name']} at {run['period']:.3f} ns: last note at {run['last_us']:.3f} us, {count} "
              f"sample_clk edges, {writes} regular smp_valid edges, {run['taken']} samples taken in the log", flush=True)
        for period_ns in args.periods:
            core_period, core_first = core_clock(bench, period_ns)
            edges, edges_sweep = phases(sample_first, sample_period, core_first, core_period, count)
            valid, valid_sweep = phases(sample_first, sample_period, core_first, core_period, count,
                                        bench["stride"], bench["offset"])
            if len(edges) == 1:
                single[period_ns] = edges[0]
            edge_bins, edge_small, edge_large = spread(edges, core_period)
            valid_bins, valid_small, valid_large = spread(valid, core_period)
            rows.append([run["name"], f"{count}", f"{period_ns:.3f}" + ("*" if math.isclose(period_ns, run["period"]) else ""),
                         f"{sample_period / core_period:.4f}", f"{signed_step(sample_period, core_period) / 1000:+.3f}",
                         f"{len(edges)}", f"{edge_bins}", f"{edges_sweep or 'never'}", f"{edge_small / 1000:.3f}",
                         f"{edge_large / 1000:.3f}", f"{len(valid)}", f"{valid_bins}", f"{valid_sweep or 'never'}",
                         f"{valid_large / 1000:.3f}"])

    # Table for the run record
    heads = ["Run", "Edges", "Core ns", "Ratio", "Step ns", "Phases", "Bins", "All bins at", "Gap min", "Gap max",
             "Valid", "Valid bins", "All bins at", "Valid gap max"]
    widths = [max(len(head), *(len(row[column]) for row in rows)) for column, head in enumerate(heads)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print(f"{TOOL}: * marks the run's own core period. Phases are distinct to 1 ps and bins are 1/{BINS} of the "
          f"core period. All bins at counts the edges taken until every bin was reached. Gaps lie between "
          f"neighbouring phases around the cycle. The valid columns take only the regular smp_valid edges, "
          f"which write the FIFO; bursts write on every edge, as in the first columns")
    for period_ns, phase in single.items():
        print(f"{TOOL}: at {period_ns:.3f} ns every sample_clk edge comes {phase / 1000:.3f} ns after a core_clk "
              f"rising edge")
    print(f"{TOOL}: done, {len(runs)} runs at {len(args.periods)} core periods")
    return 0


if __name__ == "__main__":
    sys.exit(main())
