#!/usr/bin/env bash
# Kit views for the flow
set -euo pipefail

out=${1:?usage: kit.sh OUTPUT_FOLDER}
: "${PDK_ROOT:?PDK_ROOT must point at the installed kits}"
: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
ihp=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2
sky=$PDK_ROOT/sky130A/libs.ref
sram=RM_IHPSG13_1P_512x64_c2_bm_bist
sky_sram=sky130_sram_2kbyte_1rw1r_32x512_8
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"

copy() {
  local target=$1; shift
  mkdir -p "$target"
  for file in "$@"; do
    [ -f "$file" ] || { echo "kit: missing $file" >&2; exit 1; }
    cp -f "$file" "$target/"
  done
}

# IHP standard cells
# Sign-off reads the flow platform's copy of the kit's cell views (LEF,
# Liberty, GDS), an earlier revision than the kit's own, so the flow times
# and routes with the same copy.
echo "kit: IHP SG13G2 cells into $out/ihp"
copy "$out/ihp" "$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" \
  "$platform/gds/sg13g2_stdcell.gds" "$ihp/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for corner in $corners; do
  copy "$out/ihp" "$platform/lib/sg13g2_stdcell_$corner.lib"
done

# IHP SRAM, whose fast view is characterised at -55 C
echo "kit: $sram"
copy "$out/ihp" "$ihp/sg13g2_sram/lef/$sram.lef" "$ihp/sg13g2_sram/gds/$sram.gds" "$ihp/sg13g2_sram/verilog/$sram.v"
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C; do
  copy "$out/ihp" "$ihp/sg13g2_sram/lib/${sram}_$corner.lib"
done

# sky130 reference views
echo "kit: sky130 cells and $sky_sram into $out/sky130"
copy "$out/sky130" "$sky/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib" \
  "$sky/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" \
  "$sky/sky130_sram_macros/lib/${sky_sram}_TT_1p8V_25C.lib" "$sky/sky130_sram_macros/lef/$sky_sram.lef"

# Record the sources
{
  echo "PDK_ROOT $PDK_ROOT"
  echo "FLOW_HOME $FLOW_HOME"
  (cd "$out" && sha256sum ihp/* sky130/*)
} > "$out/manifest.txt"
echo "kit: done, $(ls "$out"/ihp "$out"/sky130 | grep -c '\.') files"
