#!/usr/bin/env bash
# SRAM accesses of the sustained workload
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<'TEXT'
usage: scripts/sram_accesses.sh [--before REVISION] [--test NAME]

Runs the testbench's workload run (or NAME) in Verilator with the access monitor of
tests/sram_accesses bound into the design, and prints each macro's enabled cycles,
reads, reads whose data are used, writes, and the specification's minimum, per line
of 4,096 cycles. --before also runs the RTL of REVISION and prints the accesses
saved against it. Builds and logs go to build/sram_accesses/.
TEXT
}

command="scripts/sram_accesses.sh $*"
before=""
test=workload
while [ $# -gt 0 ]; do
  case "$1" in
    --before) before="$2"; shift 2 ;;
    --test) test="$2"; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage >&2; exit 2 ;;
  esac
done

out=build/sram_accesses
mkdir -p "$out"
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit_files="tb/kit_cells.sv $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
kit_files="$kit_files $sram_models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
monitor=tests/sram_accesses/bcr_access_monitor.sv

# Build the bench with the monitor on one RTL tree and run it
measure() {
  local name=$1 root=$2 jobs=$3 dir=$out/$1
  mkdir -p "$dir"
  local rtl_files
  rtl_files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$root")
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$jobs" -DFUNCTIONAL \
    --top-module bcr_tb --Mdir "$dir/obj" -o bcr_tb $kit_files $rtl_files tb/bcr_tb.sv "$monitor" \
    > "$dir/build.log" 2>&1 || { echo "sram_accesses: $name build failed (see $dir/build.log)"; return 1; }
  ./"$dir"/obj/bcr_tb +test="$test" +period_ns=10 > "$dir/run.log" 2>&1
  echo "sram_accesses: $name: $(grep -E '^BENCH (PASS|FAIL)' "$dir/run.log" | tail -1)"
  grep '^ACCESS ' "$dir/run.log" > "$dir/accesses.txt"
}

echo "sram_accesses: $command: $test run of the working tree${before:+ and of $before}"
failed=0
if [ -n "$before" ]; then
  rm -rf "$out/before_tree"
  mkdir -p "$out/before_tree"
  git archive "$before" rtl design.json | tar -x -C "$out/before_tree" || { echo "sram_accesses: cannot read $before"; exit 2; }
  measure before "$out/before_tree" 2 > "$out/before.txt" 2>&1 &
  first=$!
  measure after . 2 > "$out/after.txt" 2>&1 &
  second=$!
  wait $first || failed=1
  wait $second || failed=1
  cat "$out/before.txt" "$out/after.txt"
  grep -q 'BENCH PASS' "$out/before.txt" || failed=1
  grep -q 'BENCH PASS' "$out/after.txt" || failed=1
  [ "$failed" = 0 ] && python3 tests/sram_accesses/access_table.py --label "$before" --label "working tree" \
    "$out/before/accesses.txt" "$out/after/accesses.txt" || failed=1
else
  measure after . 4 || failed=1
  grep -q 'BENCH PASS' "$out/after/run.log" || failed=1
  [ "$failed" = 0 ] && python3 tests/sram_accesses/access_table.py --label "working tree" "$out/after/accesses.txt" \
    || failed=1
fi
if [ "$failed" != 0 ]; then
  echo "sram_accesses: 0 passed, 1 failed"
  exit 1
fi
echo "sram_accesses: 1 passed, 0 failed"
