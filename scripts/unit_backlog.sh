#!/usr/bin/env bash
# Unit check of the correlator under a sample backlog
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${RTL_DIR:-rtl}
if [[ ${1:-} == --rtl ]]; then
  rtl=${2:?--rtl needs a directory}
  shift 2
fi
work=${1:-build/unit/unit_backlog}
start=$SECONDS

fail() {
  echo "unit_backlog: FAIL $*"
  exit 1
}

# Check tools and inputs
for tool in verilator make timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
sources=("$rtl/ihp/clock_gate.sv" "$rtl/smp_window.sv" "$rtl/code_table.sv" "$rtl/corr_lane.sv" "$rtl/corr_sched.sv")
for file in "${sources[@]}" "$rtl/cleavers_cs.sv" tests/unit_backlog_tb.sv; do
  [[ -s $file ]] || fail "missing input $file"
done
mkdir -p "$work"
echo "unit_backlog: RTL from $rtl"

# Take the lane count of the block
lanes=$(sed -nE 's/^  parameter int LANES = ([0-9]+)$/\1/p' "$rtl/cleavers_cs.sv")
[[ $lanes =~ ^[0-9]+$ ]] || fail "no single LANES parameter in $rtl/cleavers_cs.sv"

# Build the window, code table, lanes and schedule under the bench
echo "unit_backlog: building with Verilator at LANES=$lanes, log in $work/build.log"
rm -rf "$work/obj"
timeout 300 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module unit_backlog_tb -GLANES=$lanes -Mdir "$work/obj" -j 4 \
  tests/unit_backlog_tb.sv "${sources[@]}" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "Verilator build failed or timed out"; }
others=$(grep -c '^%Warning\|^%Error' "$work/build.log" || true)
(( others == 0 )) || { grep '^%Warning\|^%Error' "$work/build.log" | head -20; fail "$others unexpected messages from Verilator"; }
[[ -x $work/obj/Vunit_backlog_tb ]] || fail "no simulator in $work/obj"

# Run the bench, showing its lines as they come
echo "unit_backlog: simulating, log in $work/sim.log"
set +e
timeout 120 "$work/obj/Vunit_backlog_tb" 2>&1 | tee "$work/sim.log" | grep --line-buffered '^unit_backlog:'
status=${PIPESTATUS[0]}
set -e
(( status == 124 )) && fail "simulation timed out"
failed=$(grep -c '^unit_backlog: FAIL' "$work/sim.log" || true)
(( failed == 0 )) || fail "$failed failure lines from the bench, log in $work/sim.log"
(( status == 0 )) || fail "simulation ended with status $status, log in $work/sim.log"
grep -q '^unit_backlog: PASS' "$work/sim.log" || fail "no verdict in $work/sim.log"
echo "unit_backlog: done in $((SECONDS - start)) s"
