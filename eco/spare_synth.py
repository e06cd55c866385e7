#!/usr/bin/env python3
# Revised arbiter on the spare mix

import argparse
import os
import re
import subprocess
import sys


def fail(message):
    print(f"spare_synth: FAIL: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"spare_synth: {message}", flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("--rtl", required=True, help="the revised arbiter's source")
parser.add_argument("--top", default="bcr_ring_arbiter")
parser.add_argument("--plan", required=True, help="flow/spares.tsv")
parser.add_argument("--liberty", required=True, help="the standard cells' slow Liberty")
parser.add_argument("--out", required=True)
args = parser.parse_args()
for path in (args.rtl, args.plan, args.liberty):
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# Logic masters of the arbiter group
# Larger buffers, delay cells and diodes are left to the ECO stage, and a scan
# flip-flop of the mix stands for its plain twin, which the mapping swaps back.
# ABC stops without a buffer in the library, so buf_1 stays in.
masters = set()
with open(args.plan) as handle:
    for line in handle:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 3:
            fail(f"cannot read the plan line: {line.strip()}")
        if fields[0] == "arbiter":
            masters.add(fields[1])
logic = {m for m in masters if not re.match(r"sg13g2_(buf|dlygate|antenna)", m) or m == "sg13g2_buf_1"}
logic = {m.replace("sg13g2_sdf", "sg13g2_df") for m in logic}
if not any(m.startswith("sg13g2_df") for m in logic):
    fail("the arbiter group has no flip-flop")

# Keep every other cell of the library out of the mapping
cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", open(args.liberty).read(), re.M)
if not cells:
    fail(f"no cell found in {args.liberty}")
missing = logic - set(cells)
if missing:
    fail(f"{', '.join(sorted(missing))} not in {args.liberty}")
dont_use = " ".join(f"-dont_use {cell}" for cell in cells if cell not in logic)
say(f"mapping onto {', '.join(sorted(logic))}")

# Synthesize and count
script = "\n".join([
    f"read_slang {args.rtl} --top {args.top}",
    f"synth -top {args.top} -flatten",
    f"dfflibmap -liberty {args.liberty} {dont_use}",
    f"abc -liberty {args.liberty} {dont_use}",
    "opt_clean -purge",
    f"write_verilog -noattr -noexpr {args.out}",
    f"tee -o {args.out}.stat stat -liberty {args.liberty}",
])
with open(f"{args.out}.ys", "w") as handle:
    handle.write(script + "\n")
result = subprocess.run(["yosys", "-q", "-s", f"{args.out}.ys"], capture_output=True, text=True)
if result.returncode != 0 or not os.path.isfile(args.out):
    fail(f"yosys stopped: {(result.stderr or result.stdout).strip()[-600:]}")
counts = {}
for line in open(f"{args.out}.stat"):
    match = re.match(r"\s*(\d+)\s+[\d.E+-]+\s+(sg13g2_\w+)", line)
    if match:
        counts[match.group(2)] = int(match.group(1))
if not counts:
    fail("no cell count in the statistics")
outside = set(counts) - logic
if outside:
    fail(f"cells outside the mix: {', '.join(sorted(outside))}")
for master in sorted(counts):
    say(f"{counts[master]:4d} {master}")
say(f"{sum(counts.values())} cells written to {args.out}")
