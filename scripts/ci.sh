#!/usr/bin/env bash
# Checks run on every landing
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one named step with its log in build/ci
step() {
  local name=$1
  shift
  local begin=$SECONDS
  echo "ci: $name started"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - begin)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - begin)) s, last lines:"
    tail -25 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

step extractions bash -c 'make --no-print-directory check-extractions && make --no-print-directory check-extractions-bad'
step model python3 -m pytest -q -p no:cacheprovider model/
step scenes python3 model/scenes.py --check

# Function checks and the flow through global placement side by side
step function_and_flow bash -c '
  signoff run signoff/bcr.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/function \
    > build/ci/function.log 2>&1 &
  function_pid=$!
  make ci-flow > build/ci/flow.log 2>&1
  flow_status=$?
  wait $function_pid
  function_status=$?
  grep -E "^(PASS|FAIL|ERROR|SIGNOFF)" build/ci/function.log
  tail -5 build/ci/flow.log
  [ $function_status -eq 0 ] && [ $flow_status -eq 0 ]'
step early signoff run signoff/bcr.toml --early build/flow/results/ihp-sg13g2/bcr/base/3_3_place_gp.odb \
  --out build/signoff/early
step floorplan_bad make ci-floorplan-bad
step xcheck scripts/xcheck.sh
step bench_checks scripts/run_bench.sh -j 4
step eco_bench bash -c 'make --no-print-directory eco-source && build/eco/src/scripts/run_bench.sh -j 4'
step trace_match scripts/trace_match.sh
step survivors scripts/prove_survivors.sh
step lanes_sweep scripts/lanes_sweep.sh
step gate_check make --no-print-directory gate-check

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
