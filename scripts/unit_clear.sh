#!/usr/bin/env bash
# Unit check of the STATUS and SAMPLE_CYCLES clears
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${RTL_DIR:-rtl}
if [[ ${1:-} == --rtl ]]; then
  rtl=${2:?--rtl needs a directory}
  shift 2
fi
work=${1:-build/unit/unit_clear}
start=$SECONDS

fail() {
  echo "unit_clear: FAIL $*"
  exit 1
}

# Check tools and inputs
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
for file in "$rtl/search_ctrl.sv" "$rtl/corr_sched.sv" "$rtl/cleavers_cs.sv" tests/unit_clear_tb.sv; do
  [[ -s $file ]] || fail "missing input $file"
done
mkdir -p "$work"
echo "unit_clear: RTL from $rtl"

# Take the lane count of the block
lanes=$(sed -nE 's/^  parameter int LANES = ([0-9]+)$/\1/p' "$rtl/cleavers_cs.sv")
[[ $lanes =~ ^[0-9]+$ ]] || fail "no single LANES parameter in $rtl/cleavers_cs.sv"

# Build search_ctrl and corr_sched under the bench
echo "unit_clear: building with Icarus at LANES=$lanes, log in $work/build.log"
timeout 120 iverilog -g2012 -Wall -Wno-timescale -s unit_clear_tb -P unit_clear_tb.LANES=$lanes -o "$work/unit_clear.vvp" \
  tests/unit_clear_tb.sv "$rtl/search_ctrl.sv" "$rtl/corr_sched.sv" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "Icarus build failed or timed out"; }
others=$(grep -ci 'error\|warning' "$work/build.log" || true)
(( others == 0 )) || { head -20 "$work/build.log"; fail "$others unexpected messages from Icarus"; }

# Run the bench, showing its lines as they come
echo "unit_clear: simulating, log in $work/sim.log"
set +e
timeout 120 vvp -n "$work/unit_clear.vvp" 2>&1 | tee "$work/sim.log" | grep --line-buffered '^unit_clear:'
status=${PIPESTATUS[0]}
set -e
(( status == 124 )) && fail "simulation timed out"
failed=$(grep -c '^unit_clear: FAIL' "$work/sim.log" || true)
(( failed == 0 )) || fail "$failed failure lines from the bench, log in $work/sim.log"
(( status == 0 )) || fail "simulation ended with status $status, log in $work/sim.log"
grep -q '^unit_clear: PASS' "$work/sim.log" || fail "no verdict in $work/sim.log"
echo "unit_clear: done in $((SECONDS - start)) s"
