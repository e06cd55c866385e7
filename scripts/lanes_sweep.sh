#!/usr/bin/env bash
# Sustained workload at each accepted lane count
set -uo pipefail
cd "$(dirname "$0")/.."

lane_counts=${*:-6 7 8 12}
out=build/lanes
mkdir -p "$out"
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit_files="tb/kit_cells.sv $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
kit_files="$kit_files $sram_models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"

# Build one bench per lane count with the top's default changed in a copy
build_one() {
  local lanes=$1 dir=$out/$1
  mkdir -p "$dir/cases/workload"
  sed -E "s/parameter int LANES = [0-9]+/parameter int LANES = $lanes/" rtl/bcr.sv > "$dir/bcr.sv"
  grep -q "parameter int LANES = $lanes" "$dir/bcr.sv" || { echo "lanes_sweep: LANES not found in rtl/bcr.sv"; return 1; }
  local files=${rtl_files/rtl\/bcr.sv/$dir/bcr.sv}
  sed -E "s/^lanes *=.*/lanes = $lanes/" tests/cases/workload/case.txt > "$dir/cases/workload/case.txt"
  ln -sf "$PWD/tests/cases/workload/pixels.hex" "$dir/cases/workload/pixels.hex"
  ln -sf "$PWD/tests/cases/workload/expected.hex" "$dir/cases/workload/expected.hex"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 -DFUNCTIONAL \
    --top-module bcr_tb --Mdir "$dir/obj" -o bcr_tb $kit_files $files tb/bcr_tb.sv > "$dir/build.log" 2>&1 \
    || { echo "lanes_sweep: LANES=$lanes build failed"; return 1; }
  ./"$dir"/obj/bcr_tb +test=workload +cases="$dir/cases" +period_ns=10 > "$dir/run.log" 2>&1
  local verdict cycles
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$dir/run.log" | tail -1)
  cycles=$(awk '/^FIGURE line_cycles/ {print $3}' "$dir/run.log" | tail -1)
  echo "lanes_sweep: LANES=$lanes line_cycles ${cycles:-none} ${verdict:-BENCH FAIL no verdict}"
}

echo "lanes_sweep: building and running LANES = $lane_counts"
pids=()
for lanes in $lane_counts; do
  build_one "$lanes" > "$out/summary_$lanes.txt" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# Expect 4,608 cycles a line at six lanes and 4,096 otherwise
failed=0
passed=0
for lanes in $lane_counts; do
  line=$(cat "$out/summary_$lanes.txt")
  echo "$line"
  want=4096
  [ "$lanes" = 6 ] && want=4608
  if echo "$line" | grep -q "line_cycles $want BENCH PASS"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "lanes_sweep: $passed passed, $failed failed"
[ "$failed" = 0 ]
