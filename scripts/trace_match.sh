#!/usr/bin/env bash
# Cycle-exact output trace of the reference tracker against the current one
set -uo pipefail
cd "$(dirname "$0")/.."

reference=${REFERENCE:-tb/bcr_tracker_ref.sv}
candidate=${CANDIDATE:-rtl/bcr_tracker.sv}
test=${TEST:-workload}
out=build/trace
mkdir -p "$out"
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit_files="tb/kit_cells.sv $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
kit_files="$kit_files $sram_models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"

# Build and run the bench with one tracker file in place of rtl/bcr_tracker.sv
trace_one() {
  local name=$1 tracker=$2 dir=$out/$1
  [ -f "$tracker" ] || { echo "trace_match: $tracker is missing"; return 1; }
  mkdir -p "$dir"
  local sources=$tracker

  # Give a tracker without rd_use the candidate's ports, with every flagged macro enabled
  # The reference tracker predates rd_use, and the rings then read all that rd_req flags, as it did.
  if ! grep -q 'rd_use' "$tracker"; then
    sed 's/^module bcr_tracker (/module bcr_tracker_without_use (/' "$tracker" > "$dir/bcr_tracker_without_use.sv"
    {
      sed -n '/^module bcr_tracker (/,/^);/p' "$candidate"
      echo
      echo '  bcr_tracker_without_use u_tracker (.*);'
      echo
      echo '  assign rd_use = rd_req;'
      echo
      echo 'endmodule'
    } > "$dir/bcr_tracker_ports.sv"
    sources="$dir/bcr_tracker_without_use.sv $dir/bcr_tracker_ports.sv"
  fi
  local files=${rtl_files/rtl\/bcr_tracker.sv/$sources}
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 -DFUNCTIONAL \
    --top-module bcr_tb --Mdir "$dir/obj" -o bcr_tb $kit_files $files tb/bcr_tb.sv > "$dir/build.log" 2>&1 \
    || { echo "trace_match: build with $tracker failed"; return 1; }
  ./"$dir"/obj/bcr_tb +test="$test" +trace +period_ns=10 > "$dir/run.log" 2>&1
  grep '^TRACE ' "$dir/run.log" > "$dir/trace.txt"
  echo "trace_match: $name ($tracker): $(wc -l < "$dir/trace.txt") beats, $(grep -E '^BENCH (PASS|FAIL)' "$dir/run.log" | tail -1)"
}

echo "trace_match: $test with $reference against $candidate"
trace_one reference "$reference" > "$out/reference.txt" 2>&1 &
first=$!
trace_one candidate "$candidate" > "$out/candidate.txt" 2>&1 &
second=$!
wait $first
wait $second
cat "$out/reference.txt" "$out/candidate.txt"

# Both runs must pass and print the same beats in the same cycles
failed=0
grep -q "BENCH PASS" "$out/reference.txt" || failed=1
grep -q "BENCH PASS" "$out/candidate.txt" || failed=1
beats=$(wc -l < "$out/reference/trace.txt" 2>/dev/null || echo 0)
[ "$beats" -gt 0 ] || failed=1
if [ "$failed" = 0 ] && cmp -s "$out/reference/trace.txt" "$out/candidate/trace.txt"; then
  echo "trace_match: $beats beats identical, cycle for cycle"
  echo "trace_match: 1 passed, 0 failed"
  exit 0
fi
diff "$out/reference/trace.txt" "$out/candidate/trace.txt" 2>/dev/null | head -4
echo "trace_match: traces differ or a run failed"
echo "trace_match: 0 passed, 1 failed"
exit 1
