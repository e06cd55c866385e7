#!/usr/bin/env bash
# Proofs of the surviving mutants
set -euo pipefail
cd "$(dirname "$0")/.."

proofs="refine_sign_y refine_sign_x weight_sum_step handover_reset"
limit=600
passed=0
failed=0

# Build one proof in its own folder and run sby on it
# The verdict is one word (proved, refuted, error) followed by the reason.
run_proof() {
  local name=$1 patch=$2 work=build/proofs/$3
  local source=tests/proofs/$name

  # Copy the RTL, the kit cells and the proof files
  rm -rf "$work"
  mkdir -p "$work"
  local file
  for file in $(awk '/^\[files\]/ {on = 1; next} /^\[/ {on = 0} on && NF {print $NF}' "$source/proof.sby"); do
    local origin=$source/$file
    case $file in
      rtl/* | tb/* | tests/*) origin=$file ;;
    esac
    mkdir -p "$work/$(dirname "$file")"
    if ! cp "$origin" "$work/$file" 2> /dev/null; then
      echo "error, $origin is missing"
      return
    fi
  done
  cp "$source/proof.sby" "$work/proof.sby"

  # Apply the proof logic to the copy
  if ! patch -d "$work" -p1 --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- \
      < "$source/$patch" > "$work/patch.log" 2>&1; then
    echo "error, $patch does not apply ($(tail -1 "$work/patch.log"))"
    return
  fi

  # Run the k-induction task
  if ! command -v sby > /dev/null; then
    echo "error, sby is not installed"
    return
  fi
  local status=0
  (cd "$work" && timeout --kill-after=10 "$limit" sby -f proof.sby prove) > "$work/sby.log" 2>&1 || status=$?
  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "error, time-out after $limit s"
    return
  fi

  # Read the verdict from the log
  local log=$work/sby.log done_line assertion
  done_line=$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' "$log" | tail -1 || true)
  assertion=$(grep -o 'failed assertion [^ ]* at [^ ]*' "$log" | head -1 | sed 's/.* at //' || true)
  if [[ $done_line == "DONE (PASS"* ]] && grep -q 'successful proof by k-induction' "$log"; then
    echo "proved, k-induction passes at depth $(awk '$1 == "depth" {print $2}' "$work/proof.sby")"
  elif [[ $done_line == "DONE (FAIL"* || $done_line == "DONE (UNKNOWN"* ]] && [ -n "$assertion" ]; then
    if grep -q 'returned FAIL for induction' "$log"; then
      echo "refuted, the induction step fails at $assertion"
    else
      echo "refuted, a trace from reset fails at $assertion"
    fi
  elif [ -n "$done_line" ]; then
    echo "error, sby ends with $done_line and no failed assertion"
  else
    echo "error, sby exited with $status ($(grep -m1 'ERROR' "$log" || tail -1 "$log"))"
  fi
}

# Prove that every mutant equals the real design
for name in $proofs; do
  echo "prove_survivors: $name, proving"
  start=$SECONDS
  verdict=$(run_proof "$name" proof.patch "$name")
  elapsed=$((SECONDS - start))
  if [[ $verdict == proved* ]]; then
    echo "prove_survivors: $name PASS (${verdict#proved, }, $elapsed s)"
    passed=$((passed + 1))
  else
    echo "prove_survivors: $name FAIL (${verdict#* }, $elapsed s)"
    failed=$((failed + 1))
  fi
done

# Show that each check fails on a wrong mutant model
# A variant that passes, or that cannot be run, makes the script fail.
for name in $proofs; do
  echo "prove_survivors: ${name}_bad, expecting a failed assertion"
  start=$SECONDS
  verdict=$(run_proof "$name" bad.patch "${name}_bad")
  elapsed=$((SECONDS - start))
  if [[ $verdict == refuted* ]]; then
    echo "prove_survivors: ${name}_bad fails as it must (${verdict#refuted, }, $elapsed s)"
    passed=$((passed + 1))
  elif [[ $verdict == proved* ]]; then
    echo "prove_survivors: ${name}_bad FAIL (the wrong model is proved, ${verdict#proved, }, $elapsed s)"
    failed=$((failed + 1))
  else
    echo "prove_survivors: ${name}_bad FAIL (${verdict#* }, $elapsed s)"
    failed=$((failed + 1))
  fi
done

echo "prove_survivors: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
