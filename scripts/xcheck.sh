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

# Elaborate the RTL with Yosys and simulate that
# Icarus cannot elaborate a variable index into a packed register array followed
# by a further select (rtl/bcr_ingest.sv, bcr_tracker.sv). Yosys's elaboration,
# with processes turned into flip-flops and multiplexers, carries unknowns at
# least as far as the RTL does.
echo "xcheck: elaborating the RTL with Yosys"
libraries="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
libraries="$libraries $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib"
libraries="$libraries $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
rm -f "$out/bcr_elaborated.v"
if ! yosys -q -p "read_liberty -lib $libraries; read_slang -DFUNCTIONAL $rtl_files --top bcr; \
    proc; bwmuxmap; demuxmap; opt_clean; write_verilog -noattr $out/bcr_elaborated.v" > "$out/elaborate.log" 2>&1 \
    || [ ! -s "$out/bcr_elaborated.v" ]; then
  tail -20 "$out/elaborate.log"
  echo "xcheck: 0 passed, 1 failed"
  exit 1
fi

echo "xcheck: compiling with Icarus"
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s bcr_xcheck_tb -o "$out/xcheck.vvp" \
    $kit_files "$out/bcr_elaborated.v" tb/bcr_xcheck_tb.sv > "$out/compile.log" 2>&1; then
  tail -20 "$out/compile.log"
  echo "xcheck: 0 passed, 1 failed"
  exit 1
fi
echo "xcheck: running 23 lines of the short case"
timeout 1800 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
grep '^xcheck' "$out/run.log" | tail -8
grep -q '^xcheck: 1 passed, 0 failed' "$out/run.log"
