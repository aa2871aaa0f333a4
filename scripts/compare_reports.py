#!/usr/bin/env python3
# Report-stream comparison of the sky130 and IHP netlists

import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests"))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402

TESTBENCH = os.path.join(ROOT, "tests", "compare_tb.sv")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")

# Standard cells come from the kit's typical Liberty, memories from the kit's own Verilog models.
# The IHP memory is built with FUNCTIONAL, because its timing view drives the core through
# $setuphold delayed nets, which Verilator leaves undriven.
KITS = {
    "sky130": {
        "liberty": "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib",
        "memories": ["sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"],
        "defines": [],
    },
    "ihp": {
        "liberty": "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
        "memories": ["ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
                     "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"],
        "defines": ["FUNCTIONAL"],
    },
}

# Two fills of every unknown: the start state, the memories and every X that a model assigns
# (the sky130 memory's read data 1 ns after each edge) become random bits in one run and ones
# or other random bits in the other. A report word that depends on an unknown differs between them.
FILLS = (
    ("random", ["+verilator+rand+reset+2", "+verilator+seed+1"]),
    ("ones", ["+verilator+rand+reset+1", "+verilator+seed+2"]),
)

VERILATOR_OPTIONS = ["--binary", "--timing", "--timescale", "1ns/1ps", "--x-assign", "unique",
                     "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--top-module", "compare_tb"]


def say(text):
    print("compare: " + text, flush=True)


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()[:16]


def write_case(folder):
    """A search over a 128-chip window with one strong cell inside it. D = 2 is the shortest dwell with a bin read."""
    config = {"P": 256, "ws": 64, "wl": 128, "D": 2, "L": 3, "margin": 8}
    carrier_hz = 625.0
    config["Delta"] = gen_cases.carrier_step(carrier_hz, config["P"])
    case = gen_cases.Case("port_window", ["One strong cell in a 128-chip window, S1, 625 Hz carrier, noise sigma 1.0."],
                          config, gen_cases.random_codes(707))
    T = 200
    case.add_search(T, T - 40)
    cell = gen_cases.Cell("strong cell", T, 101, 1, 13, 4.0, phase=30.0, kind=gen_cases.S1, start=1,
                          carrier_hz=carrier_hz)
    gen_cases.build(case, [cell], gen_cases.search_end(config, T) + gen_cases.TAIL_SAMPLES, lambda k: 1.0, 7)
    gen_cases.check_search_end(case)
    case.check_cell(0, cell, rank=0)
    if case.failures:
        raise SystemExit("compare: FAIL, the case generator's own checks failed")
    os.makedirs(folder, exist_ok=True)
    gen_cases.CASE_DIR = folder
    case.write()
    return os.path.join(folder, case.name + ".txt")


def expected_words(case):
    """The first search's report words, then a BIN_DATA report for every bin of its window."""
    words = []
    bins = []
    starts = 0
    with open(case) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "start":
                starts += 1
            elif fields and fields[0] == "rpt" and starts == 1:
                words.append(fields[1].lower())
            elif fields and fields[0] == "bin" and starts == 1:
                bins.append((int(fields[1], 16), fields[2].lower()))
    for position, word in sorted(bins):
        words += ["%08x" % (0x82010000 | position), word]
    return words


def liberty_cells(text):
    """Cell name and text of each cell group."""
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        yield name, text[start:end]


def clock_gate_model(name, body):
    """Latch open while the clock is low, then an AND, for a posedge latch gate."""
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
        following = body[match.end():match.end() + 400]
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if re.search(role + r'\s*:\s*"?true', following):
                pins[role] = match.group(1)
    clock = pins["clock_gate_clock_pin"]
    enable = pins["clock_gate_enable_pin"]
    out = pins["clock_gate_out_pin"]
    test = pins.get("clock_gate_test_pin")
    inputs = [clock, enable] + ([test] if test else [])
    data = enable + (" | " + test if test else "")
    lines = ["module %s (%s, %s);" % (name, ", ".join(inputs), out),
             "  input %s;" % ", ".join(inputs),
             "  output %s;" % out,
             "  reg state;",
             "  always_latch if (!%s) state = %s;" % (clock, data),
             "  assign %s = %s & state;" % (out, clock),
             "endmodule", ""]
    return "\n".join(lines)


def write_cell_models(kit, folder, yosys):
    """Verilog of the kit's standard cells from Liberty, without delays."""
    liberty = os.path.join(PDK_ROOT, KITS[kit]["liberty"])
    path = os.path.join(folder, kit + "_cells.v")
    stamp = digest([liberty, __file__])
    if os.path.exists(path + ".sha") and open(path + ".sha").read() == stamp:
        return path
    os.makedirs(folder, exist_ok=True)

    # Map functions, flip-flops and latches with Yosys
    result = subprocess.run([yosys, "-q", "-p", "read_liberty -ignore_miss_func %s; write_verilog -noattr %s"
                             % (liberty, path + ".tmp")], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit("compare: FAIL, yosys could not read %s\n%s" % (liberty, result.stdout + result.stderr))

    # Add the integrated clock gates, which Liberty gives as a state table
    gates = []
    with open(liberty) as handle:
        text = handle.read()
    for name, body in liberty_cells(text):
        kind = re.search(r'clock_gating_integrated_cell\s*:\s*"?(\w+)"?', body)
        if kind and kind.group(1) in ("latch_posedge", "latch_posedge_precontrol"):
            gates.append(clock_gate_model(name, body))
    with open(path + ".tmp", "a") as handle:
        handle.write("\n" + "\n".join(gates))
    os.replace(path + ".tmp", path)
    with open(path + ".sha", "w") as handle:
        handle.write(stamp)
    say("%s cell models from %s, %d clock gates added" % (kit, KITS[kit]["liberty"], len(gates)))
    return path


def build(kit, netlist, cells, work, verilator, jobs):
    """Verilator binary of the testbench around one netlist, reused while its inputs are unchanged."""
    memories = [os.path.join(PDK_ROOT, path) for path in KITS[kit]["memories"]]
    options = VERILATOR_OPTIONS + ["-D" + define for define in KITS[kit]["defines"]]
    version = subprocess.run([verilator, "--version"], capture_output=True, text=True).stdout.strip()
    stamp = digest([TESTBENCH, netlist, cells] + memories, " ".join(options) + version)
    folder = os.path.join(work, "sim", "%s_%s" % (kit, stamp))
    binary = os.path.join(folder, "sim")
    if os.path.exists(binary):
        say("%s: reusing %s" % (kit, os.path.relpath(binary, ROOT)))
        return binary, 0.0
    os.makedirs(folder, exist_ok=True)
    command = [verilator] + options + ["-j", str(jobs), "--Mdir", folder, "-o", "sim",
                                       TESTBENCH, netlist, cells] + memories
    say("%s: building %s with %s" % (kit, os.path.relpath(netlist, ROOT) if netlist.startswith(ROOT) else netlist,
                                     ", ".join(os.path.basename(path) for path in memories)))
    started = time.time()
    with open(os.path.join(folder, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.time() - started
    if result.returncode != 0 or not os.path.exists(binary):
        tail = open(os.path.join(folder, "build.log")).read().splitlines()[-15:]
        raise SystemExit("compare: FAIL, %s build failed\n%s" % (kit, "\n".join(tail)))
    say("%s: built in %.0f s" % (kit, elapsed))
    return binary, elapsed


def run(binary, case, label, plusargs, log_path, timeout):
    started = time.time()
    command = [binary, "+case=" + case, "+label=" + label, "+period_ns=8.68"] + plusargs
    try:
        with open(log_path, "w") as log:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        with open(log_path, "a") as log:
            log.write("STREAM FAIL simulation still running after %d s\n" % timeout)
    return time.time() - started


def read_stream(log_path):
    """Words in the order they were taken, and the problems the log shows."""
    words = []
    problems = []
    ended = False
    with open(log_path, errors="replace") as handle:
        for line in handle:
            if line.startswith("WORD "):
                fields = line.split()
                word = fields[2] if len(fields) > 2 else ""
                if not re.fullmatch(r"[0-9a-f]{8}", word):
                    problems.append("word %d is '%s'" % (len(words), word))
                words.append(word)
            elif line.startswith("STREAM FAIL"):
                problems.append(line.strip())
            elif line.startswith("STREAM END"):
                ended = True
                counts = [int(value) for value in re.findall(r"(\d+) ", line)]
                if len(counts) >= 3 and (counts[1] or counts[2]):
                    problems.append("%d unknown words, %d unknown control samples" % (counts[1], counts[2]))
            elif line.startswith("STREAM UNKNOWN"):
                problems.append(line.strip())
    if not ended:
        problems.append("no STREAM END line, the simulation stopped early")
    if not words:
        problems.append("empty stream")
    return words, problems


def differences(first, second, limit=6):
    """Differing words, the first few spelled out."""
    notes = []
    if len(first) != len(second):
        notes.append("length %d against %d" % (len(first), len(second)))
    count = 0
    for index in range(max(len(first), len(second))):
        a = first[index] if index < len(first) else "--------"
        b = second[index] if index < len(second) else "--------"
        if a != b:
            count += 1
            if count <= limit:
                notes.append("word %d: %s against %s" % (index, a, b))
    if count > limit:
        notes.append("%d words differ in all" % count)
    return notes


def main():
    parser = argparse.ArgumentParser(description="Compare the report streams of the sky130 and IHP netlists")
    parser.add_argument("--sky130", required=True, help="synthesized sky130 netlist")
    parser.add_argument("--ihp", required=True, help="routed IHP netlist")
    parser.add_argument("--case", default=None, help="case file to play instead of the generated one")
    parser.add_argument("--work", default="build/port", help="folder for the case, cell models and binaries")
    parser.add_argument("--out", default=None, help="folder for the run logs (default WORK/compare)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one simulation")
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    parser.add_argument("--verilator", default=os.environ.get("VERILATOR", "verilator"))
    args = parser.parse_args()

    started = time.time()
    work = os.path.abspath(args.work)
    out = os.path.abspath(args.out or os.path.join(args.work, "compare"))
    os.makedirs(out, exist_ok=True)
    netlists = {"sky130": os.path.abspath(args.sky130), "ihp": os.path.abspath(args.ihp)}
    for kit, path in netlists.items():
        if not os.path.isfile(path):
            say("FAIL, no %s netlist at %s" % (kit, path))
            return 1

    # Make the case and read its expected words
    if args.case:
        case = os.path.abspath(args.case)
    else:
        say("case with a 128-chip window")
        case = write_case(os.path.join(work, "case"))
    expected = expected_words(case)
    if expected:
        say("%d expected words in %s" % (len(expected), os.path.relpath(case, ROOT)))
    else:
        say("%s gives no expected words, so the netlists are compared only with each other"
            % os.path.relpath(case, ROOT))

    # Build both simulations side by side
    cells = {kit: write_cell_models(kit, os.path.join(work, "cells"), args.yosys) for kit in KITS}
    jobs = max(1, args.threads // 2)
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = {kit: pool.submit(build, kit, netlists[kit], cells[kit], work, args.verilator, jobs) for kit in KITS}
        binaries = {kit: future.result() for kit, future in futures.items()}

    # Run each netlist with both fills
    runs = [(kit, fill, plusargs) for kit in KITS for fill, plusargs in FILLS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.threads, len(runs))) as pool:
        futures = {}
        for kit, fill, plusargs in runs:
            label = "%s_%s" % (kit, fill)
            log_path = os.path.join(out, label + ".log")
            say("%s: simulating, log %s" % (label, os.path.relpath(log_path, ROOT)))
            futures[label] = (pool.submit(run, binaries[kit][0], case, label, plusargs, log_path, args.timeout),
                              log_path)
        results = {}
        for label, (future, log_path) in futures.items():
            seconds = future.result()
            words, problems = read_stream(log_path)
            results[label] = (words, problems, seconds)

    # Judge every stream, then compare them with the first sky130 run and with the model
    failed = []
    reference = "sky130_random"
    print("%-16s %6s %9s  %s" % ("run", "words", "seconds", "result"))
    for label, (words, problems, seconds) in results.items():
        notes = list(problems)
        if label != reference:
            notes += ["against %s, %s" % (reference, note) for note in differences(results[reference][0], words)]
        if expected:
            notes += ["against the model, %s" % note for note in differences(expected, words)]
        print("%-16s %6d %9.1f  %s" % (label, len(words), seconds, "identical" if not notes else "DIFFERS"))
        for note in notes:
            print("    " + note)
        if notes:
            failed.append(label)

    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("case %s, %d expected words\n" % (os.path.relpath(case, ROOT), len(expected)))
        for label, (words, problems, seconds) in results.items():
            handle.write("%s %d words %.1f s %s\n" % (label, len(words), seconds,
                                                       "FAIL" if label in failed else "same"))
    elapsed = time.time() - started
    if failed:
        say("FAIL, %s differ or broke, %.0f s in all" % (", ".join(failed), elapsed))
        return 1
    say("PASS, %d runs give the model's %d words, %.0f s in all (builds %.0f s and %.0f s)" % (
        len(results), len(expected), elapsed, binaries["sky130"][1], binaries["ihp"][1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
