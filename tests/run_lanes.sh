#!/usr/bin/env bash
# Bench at other lane counts
set -euo pipefail
cd "$(dirname "$0")/.."

lane_counts=${*:-3 4 5}
work=build/lanes
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $work

# Model the clock gate cell for Verilator
cat > $work/clock_gate_cell.v <<'MODEL'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
MODEL

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
failed=0
for lanes in $lane_counts; do
  folder=$work/lanes_$lanes
  mkdir -p $folder/rtl

  # Copy the RTL with the top's lane count changed
  list=()
  for file in $files; do
    copy=$folder/rtl/$(basename $file)
    if [[ $(basename $file) == cleavers_cs.sv ]]; then
      sed -E "s/^(  parameter int LANES = )[0-9]+$/\1$lanes/" $file > $copy
      grep -q "parameter int LANES = $lanes\$" $copy || { echo "lanes: cannot set LANES in $file"; exit 1; }
    else
      cp $file $copy
    fi
    list+=($copy)
  done

  echo "lanes: building the bench at LANES=$lanes"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module cleavers_cs_tb -Mdir $folder/obj -j 4 \
    tb/cleavers_cs_tb.sv "${list[@]}" $work/clock_gate_cell.v \
    $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    > $folder/build.log 2>&1 || { tail -20 $folder/build.log; exit 1; }

  # Run the workload and a normal search
  expected=$(( 4 * ((32 + lanes - 1) / lanes) ))
  for run in "+test=workload +case=tests/cases/workload.txt" "+test=search +case=tests/cases/normal.txt"; do
    log=$folder/$(echo "$run" | tr -c 'a-z0-9_\n' '_' ).log
    $folder/obj/Vcleavers_cs_tb $run +period_ns=8.68 > $log 2>&1 || true
    verdict=$(grep -hE '^BENCH (PASS|FAIL)' $log | tail -1 || true)
    figure=$(grep -h "^FIGURE sample_cycles" $log | awk '{print $3}' || true)
    echo "lanes: LANES=$lanes $run: $verdict${figure:+, sample_cycles $figure}"
    if [[ $verdict != "BENCH PASS" ]]; then
      failed=1
    fi
    if [[ -n $figure ]] && { (( figure != expected )) || (( figure > 45 )); }; then
      echo "lanes: LANES=$lanes sample_cycles $figure, expected $expected and at most 45"
      failed=1
    fi
  done
done

if (( failed )); then
  echo "lanes: FAIL"
  exit 1
fi
echo "lanes: PASS"
