#!/usr/bin/env bash
# Four-state reset check
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for file in ${OVERRIDE:-}; do
  rtl_files=${rtl_files/rtl\/$(basename "$file")/$file}
done
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
kit_files="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
kit_files="$kit_files $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"

echo "xcheck: compiling with Icarus"
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s bcr_xcheck_tb -o "$out/xcheck.vvp" \
    $kit_files $rtl_files tb/bcr_xcheck_tb.sv > "$out/compile.log" 2>&1; then
  tail -20 "$out/compile.log"
  echo "xcheck: 0 passed, 1 failed"
  exit 1
fi
echo "xcheck: running 23 lines of the short case"
timeout 1800 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
grep '^xcheck' "$out/run.log" | tail -8
grep -q '^xcheck: 1 passed, 0 failed' "$out/run.log"
