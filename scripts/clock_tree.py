#!/usr/bin/env python3
# Clock tree check

import argparse
import math
import os
import re
import subprocess
import sys

FANOUT_LIMIT = 8
ECO_PATTERNS = [r"^u_ingest/packer", r"^u_ingest/wr_"]


def fail(message):
    print(f"clock_tree: FAIL: {message}")
    sys.exit(1)


# Read the command line
parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--spef", action="append", required=True,
                    help="extracted parasitics (PATH, or CORNER=PATH for one corner), or 'placement' before routing")
parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
parser.add_argument("--corner", action="append", required=True, help="NAME=LIB LIB ...")
parser.add_argument("--latency", type=float, default=3.0)
parser.add_argument("--skew", type=float, default=0.6)
parser.add_argument("--work", required=True)
parser.add_argument("--leaves", help="free leaf places near the arbiter and the ring writes")
parser.add_argument("--radius", type=float, default=50.0)
args = parser.parse_args()

# Pick the parasitics of each corner
spef_by_corner = {}
for entry in args.spef:
    corner, _, path = entry.rpartition("=")
    spef_by_corner[corner] = path
for corner_entry in args.corner:
    corner = corner_entry.split("=", 1)[0]
    if corner not in spef_by_corner and "" not in spef_by_corner:
        fail(f"no parasitics given for corner {corner}")
for path in [args.odb] + [path for path in spef_by_corner.values() if path != "placement"]:
    if not os.path.isfile(path):
        fail(f"{path} is missing")
os.makedirs(args.work, exist_ok=True)
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_arrivals.tcl")


# Find the clock-path slew limit in an SDC, if it sets one
def clock_slew_limit(sdc):
    limit = None
    with open(sdc) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            if "set_max_transition" in line and "-clock_path" in line:
                numbers = re.findall(r"\s(\d+(?:\.\d+)?)\s", line + " ")
                if not numbers:
                    fail(f"{sdc}: cannot read the limit in: {line.strip()}")
                value = float(numbers[0])
                limit = value if limit is None else min(limit, value)
    return limit


# Dump each mode and corner in a session of its own
records = []
for mode_entry in args.mode:
    mode, sdc = mode_entry.split("=", 1)
    if not os.path.isfile(sdc):
        fail(f"{sdc} is missing")
    slew_limit = clock_slew_limit(sdc)
    for corner_entry in args.corner:
        corner, libraries = corner_entry.split("=", 1)
        dump = os.path.join(args.work, f"{mode}_{corner}.tsv")
        print(f"clock_tree: reading {mode} at {corner}", flush=True)
        environment = {key: value for key, value in os.environ.items() if key != "BCR_SCAN_FREE"}
        environment.update(BCR_LIBS=libraries, BCR_ODB=args.odb, BCR_SDC=sdc,
                           BCR_SPEF=spef_by_corner.get(corner, spef_by_corner.get("")),
                           BCR_CORNER=corner, BCR_OUT=dump)
        if os.path.exists(dump):
            os.remove(dump)
        result = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", script],
                                env=environment, capture_output=True, text=True)
        with open(os.path.join(args.work, f"{mode}_{corner}.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        if result.returncode != 0 or not os.path.isfile(dump):
            fail(f"the {mode} session at {corner} stopped (log in {args.work})")
        for line in (result.stdout + result.stderr).splitlines():
            if line.startswith("[ERROR") or line.startswith("Error"):
                fail(f"{mode} at {corner}: {line}")
        records.append((mode, corner, slew_limit, dump))


# Judge insertion delay and skew, and clock slew where the SDC limits it
failures = []
leaf_lines = None
for mode, corner, slew_limit, dump in records:
    sinks = {}
    slews = []
    leaves = []
    fanouts = []
    arbiter = []
    with open(dump) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and len(fields) == 8:
                clock, period, late = fields[2], float(fields[5]), float(fields[6])
                # An inverted branch's rising edge comes half a period later
                if late >= period / 2:
                    late -= period / 2
                sinks.setdefault(clock, []).append((late, fields[3]))
            elif fields[0] == "slew" and len(fields) == 6:
                slews.append((float(fields[5]), fields[3]))
            elif fields[0] == "leaf" and len(fields) == 9:
                leaves.append(fields)
            elif fields[0] == "fanout" and len(fields) == 5:
                fanouts.append((int(fields[4]), fields[3]))
            elif fields[0] == "place" and len(fields) == 5:
                arbiter.append((float(fields[3]), float(fields[4])))
            elif fields[0] == "error":
                failures.append(f"{mode} {corner}: {fields[3]} has no clock arrival")
            else:
                fail(f"{dump}:{number}: cannot read the line")

    # Judge the clocks of the first mode, which carries the functional tree
    judged = mode == records[0][0]
    if judged and sorted(sinks) != ["clk", "pclk"]:
        fail(f"{mode} {corner}: clocks {sorted(sinks)} found, clk and pclk expected")
    for clock in sorted(sinks):
        late, latest = max(sinks[clock])
        early, earliest = min(sinks[clock])
        skew = late - early
        verdict = "pass" if late <= args.latency and skew <= args.skew else "FAIL"
        if not judged:
            verdict = "recorded"
        print(f"clock_tree: {mode} {corner} {clock}: {len(sinks[clock])} sinks, insertion "
              f"{early:.3f} to {late:.3f} ns (limit {args.latency}), skew {skew:.3f} ns "
              f"(limit {args.skew}): {verdict}")
        if not judged:
            continue
        if late > args.latency:
            failures.append(f"{mode} {corner} {clock}: insertion {late:.3f} ns at {latest}")
        if skew > args.skew:
            failures.append(f"{mode} {corner} {clock}: skew {skew:.3f} ns from {earliest} to {latest}")

    if not slews:
        fail(f"{mode} {corner}: no clock tree pin was read")
    worst, where = max(slews)
    if slew_limit is None:
        print(f"clock_tree: {mode} {corner}: {len(slews)} tree pins, worst slew {worst:.3f} ns at {where} "
              f"(the SDC sets no clock-path limit)")
    else:
        over = [item for item in slews if item[0] > slew_limit]
        print(f"clock_tree: {mode} {corner}: {len(slews)} tree pins, worst slew {worst:.3f} ns "
              f"(limit {slew_limit}): {'FAIL' if over else 'pass'}")
        failures += [f"{mode} {corner}: slew {value:.3f} ns at {pin}" for value, pin in over[:20]]

    # Largest leaf and tree fanout
    if not leaves or not fanouts:
        fail(f"{mode} {corner}: no clock leaf was found")
    fullest = max(int(fields[7]) for fields in leaves)
    widest, driver = max(fanouts)
    print(f"clock_tree: {mode} {corner}: {len(leaves)} leaves, at most {fullest} sinks on one; "
          f"largest fanout in the tree {widest} at {driver}")
    if widest > FANOUT_LIMIT:
        over = sorted(item for item in fanouts if item[0] > FANOUT_LIMIT)[::-1]
        failures.append(f"{mode} {corner}: {len(over)} tree drivers over a fanout of {FANOUT_LIMIT}, "
                        f"{widest} at {driver}")
    if leaf_lines is None:
        leaf_lines = leaves
        arbiter_cells = arbiter


# List free leaf places near the arbiter and the ring writes
if args.leaves:
    targets = [re.compile(pattern) for pattern in ECO_PATTERNS]
    serving = [fields for fields in leaf_lines
               if any(target.search(sink) for sink in fields[8].split() for target in targets)]
    if not serving:
        fail("no clock leaf serves the ring writes")
    if not arbiter_cells:
        fail("no cell of u_arbiter was found")
    places = [(float(f[5]), float(f[6])) for f in serving] + arbiter_cells
    nearby = [fields for fields in leaf_lines if fields not in serving and any(
        math.hypot(float(fields[5]) - x, float(fields[6]) - y) <= args.radius for x, y in places)]
    with open(args.leaves, "w") as report:
        report.write("Clock leaves near the arbiter and the ring writes\n")
        report.write("(written by scripts/clock_tree.py, make clock-tree, from the final layout)\n")
        report.write(f"(leaves that clock the ingest's packers and write requests, then other leaves within "
                     f"{args.radius:.0f} um of those or of a cell of u_arbiter; free = {FANOUT_LIMIT} less the sinks)\n\n")
        report.write(f"{'leaf':<28} {'clock':<5} {'x um':>9} {'y um':>9} {'sinks':>5} {'free':>4}  serves\n")
        for group, rows in [("serves", serving), ("nearby", nearby)]:
            for fields in sorted(rows, key=lambda f: (float(f[5]), float(f[6]))):
                count = int(fields[7])
                report.write(f"{fields[3]:<28} {fields[2]:<5} {float(fields[5]):>9.2f} {float(fields[6]):>9.2f} "
                             f"{count:>5} {FANOUT_LIMIT - count:>4}  {group}\n")
        free = sum(FANOUT_LIMIT - int(fields[7]) for fields in serving + nearby)
        report.write(f"\n{len(serving)} leaves serve those registers and {len(nearby)} lie near them or the "
                     f"arbiter's {len(arbiter_cells)} cells, with {free} free places in all.\n")
    print(f"clock_tree: {len(serving)} leaves serve the ring writes, {len(nearby)} lie near them or the arbiter, "
          f"{free} free places; written to {args.leaves}")

if failures:
    for failure in failures:
        print(f"clock_tree: FAIL: {failure}")
    sys.exit(1)
print("clock_tree: PASS")
