#!/usr/bin/env bash
# Build and run the top-level testbench
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<'TEXT'
usage: scripts/run_bench.sh [-j JOBS] [--rtl "FILES"] [--plusargs "ARGS"] [RUN ...]

Builds tb/bcr_tb.sv against the RTL named in design.json with Verilator and runs
the selected runs from the project root. A RUN is a test name (workload) or a
test and seed (reset_min:2). With no RUN, every run of the bench is made. The
handshake take checks of tb/bcr_handshake_check.sv are bound into every run.
--plusargs adds arguments to every run (+trace, +errors=N, +cases=DIR). Logs go to
build/bench/logs/.
TEXT
}

jobs=4
rtl_files=""
extra=""
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    -j) jobs="$2"; shift 2 ;;
    --rtl) rtl_files="$2"; shift 2 ;;
    --plusargs) extra="$2"; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) runs+=("$1"); shift ;;
  esac
done

# Take the RTL files from design.json
if [ -z "$rtl_files" ]; then
  if [ ! -f design.json ]; then
    echo "run_bench: design.json is missing; name the RTL with --rtl" >&2
    exit 2
  fi
  rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi
# Add the kit's SRAM models and a clock gate model, which sign-off supplies itself
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit_files="tb/kit_cells.sv $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
kit_files="$kit_files $sram_models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"

# Compile without optimization
# Every test task is copied into the one process that runs the tests, and at -Os
# the compiler took over half an hour on the arbitration revision's copy of it,
# against about a minute at -O0. The runs are short, so their speed matters less.
export CXXFLAGS="${CXXFLAGS:-} -O0"

period=10
if [ -f design.json ]; then
  period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
fi

# Default run list, as in design.json
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload boundary ramp core_reset apb_reset reset_min:1 reset_min:2 apb input_errors apb_release
    handshake_sweep)
fi

out=build/bench
mkdir -p "$out/logs"

# Build, with the handshake take checks bound to the register file
# Sign-off's bench may not reach inside the design, so design.json leaves the checks out.
echo "run_bench: building bcr_tb"
start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 -DFUNCTIONAL \
  --top-module bcr_tb --Mdir "$out/obj" -o bcr_tb $kit_files $rtl_files tb/bcr_tb.sv tb/bcr_handshake_check.sv \
  > "$out/logs/build.log" 2>&1 || {
  tail -30 "$out/logs/build.log"
  echo "run_bench: build failed"
  exit 1
}
echo "run_bench: built in $(( $(date +%s) - start )) s"

# Run the selected runs, a few at a time
run_one() {
  local run="$1" test seed args log
  test=${run%%:*}
  args="+test=$test"
  if [ "$run" != "$test" ]; then
    seed=${run#*:}
    args="$args +seed=$seed"
  fi
  log="build/bench/logs/${run/:/_}.log"
  local begin=$(date +%s.%N)
  ./build/bench/obj/bcr_tb $args $EXTRA +period_ns=$PERIOD > "$log" 2>&1 || true
  local seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  local verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  printf '%-14s %6.1f s  %s\n' "$run" "$seconds" "${verdict:-BENCH FAIL no verdict (crash?)}"
}
export -f run_one
export EXTRA="$extra" PERIOD="$period"
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one {}' | tee "$out/logs/summary.txt"

# Fail unless every run passed
if grep -q -v 'BENCH PASS' "$out/logs/summary.txt"; then
  echo "run_bench: some runs failed"
  exit 1
fi
echo "run_bench: all runs passed"
