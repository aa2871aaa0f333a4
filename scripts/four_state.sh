#!/usr/bin/env bash
# Four-state run with traffic
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/cleavers_cs/6_final.v}
work=${2:-build/checks/four_state}
defines=${FOUR_STATE_DEFINES:-}
pdk_root=${PDK_ROOT:-/opt/pdk}
cells=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram=RM_IHPSG13_1P_512x64_c2_bm_bist
start=$SECONDS

fail() {
  echo "four_state: FAIL $*"
  exit 1
}

# Check tools and inputs
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
for file in "$netlist" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$srams/$sram.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" scripts/four_state.sv; do
  [[ -s $file ]] || fail "missing input $file"
done
mkdir -p "$work"
echo "four_state: netlist $netlist${defines:+, defines $defines}"

# Give every flop and latch output 10 ps, in a run-time copy of the kit's cell models
# With zero-delay outputs, Icarus lets new data overtake the clock edge at flops
# deeper in the clock tree, and bits are lost.
delayed=$work/sg13g2_stdcell_q_delay.v
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' "$cells/sg13g2_stdcell.v" > "$delayed"
plain=$(grep -cE '^\s*buf \((Q|Q_N), int_fwire_IQN?\);' "$cells/sg13g2_stdcell.v" || true)
edited=$(grep -cE '^\s*buf #\(0\.01\) \((Q|Q_N), ' "$delayed" || true)
(( plain > 0 && edited == plain )) || fail "delayed $edited of $plain flop and latch outputs in the cell models"
echo "four_state: $edited flop and latch outputs delayed by 10 ps"

# Build with the kit's SRAM model, whose read data stays X until the first read
echo "four_state: building with Icarus, kit SRAM model $sram, log in $work/build.log"
timeout 600 iverilog -g2012 -DFUNCTIONAL $defines -s four_state_tb -o "$work/four_state.vvp" \
  scripts/four_state.sv "$delayed" "$cells/sg13g2_udp.v" "$srams/$sram.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$netlist" > "$work/build.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$work/build.log" | tail -20; fail "Icarus build failed or timed out"; }
others=$(grep -v 'sorry: ifnone with an edge-sensitive path' "$work/build.log" | grep -ci 'error\|warning' || true)
(( others == 0 )) || { grep -v 'sorry: ifnone' "$work/build.log" | head -20; fail "$others unexpected messages from Icarus"; }
echo "four_state: built in $((SECONDS - start)) s"

# Reset, then run the traffic, showing the bench's progress as it comes
echo "four_state: simulating, log in $work/sim.log"
set +e
timeout 600 vvp -n "$work/four_state.vvp" 2>&1 | tee "$work/sim.log" | grep --line-buffered '^four_state:'
status=${PIPESTATUS[0]}
set -e
(( status == 124 )) && fail "simulation timed out"
(( status == 0 )) || fail "simulation ended with status $status, log in $work/sim.log"
grep -q '^four_state: PASS' "$work/sim.log" || fail "no verdict in $work/sim.log"
echo "four_state: done in $((SECONDS - start)) s"
