#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/cleavers_cs/6_final.v}
chains=${2:-build/cleavers_cs/reports/scan_chains.rpt}
work=${3:-build/checks/scan_shift}
pdk_root=${PDK_ROOT:-/opt/pdk}
liberty=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
start=$SECONDS

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

# Check tools and inputs
for tool in verilator yosys timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
for file in "$netlist" "$chains" "$liberty" tests/scan_shift_tb.sv; do
  [[ -s $file ]] || fail "missing input $file"
done
mkdir -p "$work"
echo "scan_shift: netlist $netlist, chains $chains"

# Read the chain report
plusargs=()
declare -A seen
total=0
while read -r line; do
  [[ -z $line ]] && continue
  if [[ ! $line =~ ^chain\ ([0-9]+)\ (core_clk|sample_clk)\ ([0-9]+)\ [^\ ]+\ [^\ ]+$ ]]; then
    fail "unparsed line in $chains: $line"
  fi
  index=${BASH_REMATCH[1]}
  clock=${BASH_REMATCH[2]}
  length=${BASH_REMATCH[3]}
  [[ -n ${seen[$index]:-} ]] && fail "chain $index listed twice"
  seen[$index]=1
  plusargs+=("+length$index=$length" "+clock$index=$clock")
  total=$((total + length))
  echo "scan_shift: chain $index on $clock, $length flops"
done < "$chains"
for index in 0 1 2 3 4 5 6 7; do
  [[ -n ${seen[$index]:-} ]] || fail "chain $index missing from $chains"
done
(( ${#seen[@]} == 8 )) || fail "$chains lists ${#seen[@]} chains, not 8"

# Check that every scan flop of the netlist sits in a listed chain
# Spare flip-flops wait off the chains with their inputs tied, for a later
# metal-only fix, and are counted apart.
flops=$(grep -E '^ *sg13g2_sdf[a-z0-9_]* ' "$netlist" | grep -cvE '^ *sg13g2_sdf[a-z0-9_]* \\?spare_[0-9]+_flop_[a-z]+ ' || true)
spares=$(grep -cE '^ *sg13g2_sdf[a-z0-9_]* \\?spare_[0-9]+_flop_[a-z]+ ' "$netlist" || true)
(( flops == total )) || fail "the netlist has $flops scan flops besides $spares spares, the chains hold $total"
echo "scan_shift: $flops scan flops in the chains, $spares spare flops off them"

# Model the cells from the kit's Liberty
echo "scan_shift: cell models from $liberty"
timeout 300 yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
  || fail "yosys could not read $liberty"
grep -q '^module sg13g2_slgcp_1\b' "$work/cells.v" && fail "read_liberty now models sg13g2_slgcp_1, drop the testbench's own model"

# Build the simulation
echo "scan_shift: building with Verilator, log in $work/build.log"
timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --x-initial unique --top-module scan_shift_tb -Mdir "$work/obj" -j ${FLOW_THREADS:-4} -CFLAGS -O1 \
  tests/scan_shift_tb.sv "$work/cells.v" "$netlist" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "Verilator build failed or timed out"; }
echo "scan_shift: built in $((SECONDS - start)) s"

# Shift, with the flops starting from random values
status=0
timeout 300 "$work/obj/Vscan_shift_tb" "${plusargs[@]}" +verilator+rand+reset+2 +verilator+seed+11 \
  > "$work/sim.log" 2>&1 || status=$?
grep '^scan_shift:' "$work/sim.log" || true
(( status == 124 )) && fail "simulation timed out"
(( status == 0 )) || fail "simulation ended with status $status, log in $work/sim.log"
grep -q '^scan_shift: PASS' "$work/sim.log" || fail "no verdict in $work/sim.log"
echo "scan_shift: done in $((SECONDS - start)) s"
