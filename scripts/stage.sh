#!/bin/bash
# Flow stage runner
set -euo pipefail

# Read the arguments
name=$1
output=$2
inputs=$3
shift 3

stamps=build/flow/stamps
mkdir -p "$stamps"
stamp=$stamps/$name.sha256

# Hash names and contents of every input
# Dates play no part, so a stage reruns only when an input changed or its output is missing.
hash=$(for file in $inputs; do echo "== $file"; cat "$file"; done | sha256sum | cut -d' ' -f1)
if [[ -f $output && -f $stamp && $(cat "$stamp") == "$hash" ]]; then
  echo "$name: inputs unchanged, keeping $output"
  exit 0
fi

# Run the stage and record its inputs
echo "$name: running"
rm -f "$stamp"
"$@"
if [[ ! -f $output ]]; then
  echo "$name: $output was not written" >&2
  exit 1
fi
echo "$hash" > "$stamp"
echo "$name: done"
