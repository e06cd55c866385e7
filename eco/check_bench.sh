#!/usr/bin/env bash
# Negative checks of the arbitration bench
set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)
work=$root/build/eco/check_bench
source=$root/build/eco/src
threads=${THREADS:-2}
rm -rf "$work"
mkdir -p "$work"

# Patch a copy of the sources
echo "check_bench: make eco-source, which applies eco/*.patch to $source"
make --no-print-directory eco-source > "$work/source.log" 2>&1 || {
  tail -20 "$work/source.log"
  echo "check_bench: the patches do not apply"
  exit 1
}
arbiter=$source/rtl/bcr_ring_arbiter.sv

# Make the faulty arbiters, the base one and the revised one with one part of the rule broken
variant() {
  local name=$1 edit=$2 file=$work/$1/bcr_ring_arbiter.sv
  mkdir -p "$work/$name"
  if [ "$name" = base ]; then
    cp rtl/bcr_ring_arbiter.sv "$file"
  else
    sed -e "$edit" "$arbiter" > "$file"
    if cmp -s "$arbiter" "$file"; then
      echo "check_bench: $name: the edit '$edit' changes nothing, so the arbiter's text has moved"
      return 1
    fi
  fi
}

variant base "" || exit 1
variant fourth_wait "s/ & (wait_count\[b\] != 2'd3)//" || exit 1
variant second_wait "s/ & ~last_write_waited\[b\]//" || exit 1
variant queue_five "s/outq_count\[3:2\] == 2'b00/outq_count <= 4'd4/" || exit 1
variant reset_keeps_flag "/if (!rst_n) begin/,/end else begin/s/last_write_waited\[b\] <= 1'b0;//" || exit 1

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit="tb/kit_cells.sv $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
kit="$kit $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
passed=0
failed=0

# Judge one run by its verdict and the checks that must have fired
judge() {
  local name=$1 bench=$2 log=$3 want=$4
  shift 4
  local verdict fired missing=""
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 | cut -c1-10)
  fired=$(grep -h 'arbitration checks that fired' "$log" | tail -1 | sed 's/.*how often://')
  for check in "$@"; do
    echo "$fired" | grep -qw "$check" || missing="$missing $check"
  done
  if [ "$verdict" = "$want" ] && [ -z "$missing" ]; then
    passed=$((passed + 1))
    echo "check_bench: $name, $bench: $verdict as it should; fired:${fired:- nothing}"
  else
    failed=$((failed + 1))
    echo "check_bench: $name, $bench: ${verdict:-no verdict}, expected $want; fired:${fired:- nothing}; not fired:${missing:- none} (FAIL)"
  fi
}

# Build and run the arbiter bench on one arbiter
unit() {
  local name=$1 want=$2 dir=$work/$1/unit
  shift 2
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$threads" \
    --top-module bcr_arbiter_tb --Mdir "$dir" -o bcr_arbiter_tb "$work/$name/bcr_ring_arbiter.sv" \
    "$source/tb/bcr_tb.sv" "$source/tb/bcr_arbiter_check.sv" "$source/tb/bcr_arbiter_tb.sv" > "$dir.build.log" 2>&1 || {
    failed=$((failed + 1))
    echo "check_bench: $name, arbiter bench: build failed (FAIL)"
    return
  }
  "$dir/bcr_arbiter_tb" +errors=100000 > "$dir.log" 2>&1
  judge "$name" "arbiter bench" "$dir.log" "$want" "$@"
}

# Build the whole bench on one arbiter and run test=arbitration
top() {
  local name=$1 want=$2 dir=$work/$1/top rtl
  shift 2
  rtl=$(cd "$source" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  rtl=${rtl/rtl\/bcr_ring_arbiter.sv/$work/$name/bcr_ring_arbiter.sv}
  (cd "$source" && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$threads" \
    -DFUNCTIONAL --top-module bcr_tb --Mdir "$dir" -o bcr_tb $kit $rtl tb/bcr_tb.sv tb/bcr_arbiter_check.sv) \
    > "$dir.build.log" 2>&1 || {
    failed=$((failed + 1))
    echo "check_bench: $name, bcr_tb: build failed (FAIL)"
    return
  }
  (cd "$source" && "$dir/bcr_tb" +test=arbitration +errors=100000 +period_ns=10) > "$dir.log" 2>&1
  judge "$name" "test=arbitration" "$dir.log" "$want" "$@"
}

# Run the arbiter bench, which the revised arbiter passes and each faulty one fails
echo "check_bench: arbiter bench on the revised arbiter and on each faulty one"
mkdir -p "$work/revised"
cp "$arbiter" "$work/revised/bcr_ring_arbiter.sv"
unit revised "BENCH PASS"
unit base "BENCH FAIL" write_follows_rule read_follows_rule
unit fourth_wait "BENCH FAIL" no_fourth_wait
unit second_wait "BENCH FAIL" no_second_wait
unit queue_five "BENCH FAIL" write_follows_rule read_follows_rule
unit reset_keeps_flag "BENCH FAIL" write_follows_rule read_follows_rule

# Run the whole design, which reaches two writes running but never a second wait of one write
echo "check_bench: test=arbitration on the base and the second_wait arbiters, a few minutes each"
top base "BENCH FAIL" write_follows_rule read_follows_rule
top second_wait "BENCH FAIL" no_second_wait

echo "check_bench: logs in $work"
echo "check_bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
