#!/usr/bin/env python3
"""Used-access lists of the SRAM macros"""

import argparse
import collections
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LISTS = Path("tests/cases/used_accesses")
BUILD = Path("build/used_accesses")
HARNESS = Path("tests/used_accesses/harness.sv")
REFERENCE_TRACKER = Path("tb/bcr_tracker_ref.sv")
KIT_SRAM = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# Edge 1 is judged before the core reset has acted, since registers start at random values in
# sign-off's runs.
FIRST_EDGE = 2

MACROS = ["ref_0", "ref_1", "ring1_0", "ring1_1", "ring1_2", "ring2_0", "ring2_1", "ring2_2",
          "ring3_0", "ring3_1", "ring3_2", "acc_0", "acc_1", "fit"]
KINDS = {"R": "read", "W": "write"}

# Ring geometry of bands 1 to 3
ROW_WORDS = 205
LINE_BEATS = 1024
TILE = 16

# Shortest repeat worth a copy line, and how many earlier places are tried for one
MIN_COPY = 3
TRIED_PLACES = 64


def say(text):
    print(f"used_accesses: {text}", flush=True)


def run_settings(plusargs):
    """test and seed of one bench run, with the testbench's defaults."""
    test = re.search(r"\+test=(\S+)", plusargs)
    seed = re.search(r"\+seed=(\d+)", plusargs)
    return (test[1] if test else "workload"), (int(seed[1]) if seed else 1)


def reference_tracker():
    """The reference tracker with the design's rd_use port, which enables every macro that rd_req flags."""
    text = REFERENCE_TRACKER.read_text()
    port = "  output logic [11:0]  rd_req,\n"
    if text.count(port) != 1 or text.count("\nendmodule") != 1:
        sys.exit(f"used_accesses: cannot add rd_use to {REFERENCE_TRACKER}")
    text = text.replace(port, port + "  output logic [11:0]  rd_use,\n")
    text = text.replace("\nendmodule", "\n  assign rd_use = rd_req;\n\nendmodule")
    path = BUILD / "bcr_tracker_reference.sv"
    path.write_text(text)
    return path


def build(design, jobs):
    """Verilate the bench with the reference tracker and the harness."""
    BUILD.mkdir(parents=True, exist_ok=True)
    tracker = str(reference_tracker())
    files = [tracker if name == "rtl/bcr_tracker.sv" else name for name in design["files"]]
    if tracker not in files:
        sys.exit("used_accesses: design.json names no rtl/bcr_tracker.sv to replace")
    kit = os.path.expandvars(KIT_SRAM)
    sources = ["tb/kit_cells.sv", f"{kit}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               f"{kit}/RM_IHPSG13_1P_1024x64_c2_bm_bist.v", f"{kit}/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
               *files, *design["bench"]["files"], str(HARNESS)]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "-j", str(jobs), "-DFUNCTIONAL", "--top-module", design["bench"]["top"], "--Mdir", str(BUILD / "obj"),
               "-o", "bench", *sources]
    say(f"building {design['bench']['top']} with {REFERENCE_TRACKER} and {HARNESS}")
    with open(BUILD / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"used_accesses: the build failed; see {BUILD / 'build.log'}")


def run(plusargs, period):
    """One bench run with the harness; returns its settings and the harness log."""
    test, seed = run_settings(plusargs)
    stem = f"{test}.seed{seed}"
    log = BUILD / f"{stem}.log"
    events = BUILD / f"{stem}.events"
    command = [str(BUILD / "obj" / "bench"), *shlex.split(plusargs), f"+period_ns={period}", f"+used_log={events}"]
    with open(log, "w") as output:
        subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    verdicts = re.findall(r"^BENCH (?:PASS|FAIL).*", log.read_text(), re.M)
    if verdicts != ["BENCH PASS"]:
        sys.exit(f"used_accesses: run {plusargs} did not pass ({verdicts[-1] if verdicts else 'no verdict'}); see {log}")
    return test, seed, events


class Line:
    """One output line of the tracker: its row, the shifts it took and the beats it issued."""

    def __init__(self, edge, row):
        self.edge = edge
        self.row = row
        self.shifts = {}
        self.beats = {band: [] for band in (1, 2, 3)}
        self.fetches = []
        self.cut = False


def read_events(path):
    """Used and unused accesses by the specification's rules, and what the pins did, from edge FIRST_EDGE on."""
    used, unused, pins, faults = {}, collections.defaultdict(list), {}, []
    lines, line = [], None
    last_edge = 0
    with open(path) as log:
        for text in log:
            fields = text.split()
            if fields[0] == "E":
                faults.append(text.strip())
                continue
            edge = int(fields[1])
            last_edge = max(last_edge, edge)

            # Follow the lines, their shifts, beats and landing fetches
            if fields[0] == "R":
                if line:
                    line.cut = True
                line = None
                continue
            if fields[0] == "L":
                line = Line(edge, int(fields[2]))
                lines.append(line)
                continue
            if fields[0] in "SBF" and line is None:
                faults.append(f"{text.strip()}: outside a line")
                continue
            if fields[0] == "S":
                key = (int(fields[2]), int(fields[3]))
                if key in line.shifts:
                    faults.append(f"{text.strip()}: band {key[0]} takes tile column {key[1]} twice")
                line.shifts[key] = (int(fields[4]), int(fields[5]))
                continue
            if fields[0] == "B":
                line.beats[int(fields[2])].append(int(fields[3]))
                continue
            if fields[0] == "F":
                line.fetches.append([int(field) for field in fields[1:]])
                continue

            if edge < FIRST_EDGE:
                continue
            key = (edge, fields[2])
            access = (fields[3], int(fields[4]))
            if fields[0] == "U":
                if key in used:
                    faults.append(f"two used accesses of {fields[2]} at edge {edge}")
                used[key] = (access, fields[5])
            elif fields[0] == "N":
                unused[key].append((access, fields[5]))
            elif fields[0] == "A":
                pins[key] = access
    if line:
        line.cut = True

    # Judge every landing fetch read by the rows that the beats of its line take
    cut = 0
    for line in lines:
        cut += judge_fetches(line, used, unused, faults)
    return used, unused, pins, faults, last_edge, len(lines), cut


def word_rows(line, band, word, base):
    """Row slots of word w (0 for row a, 4 for a + 4) that the beats of the line take (Warp)."""
    slots = set()
    for x in range(max(0, 5 * word - 3), min(LINE_BEATS - 1, 5 * word + 7) + 1):
        dx, dy = line.shifts[(band, x // TILE)]
        columns = [min(max(x + (dx >> 5) + j, 0), LINE_BEATS - 1) for j in (-1, 0, 1, 2)]
        if any(column // 5 == word for column in columns):
            slots.update((dy >> 5) + i + 1 - base for i in (-1, 0, 1, 2))
    return slots


def judge_fetches(line, used, unused, faults):
    """Mark each macro of a landing fetch used when a beat takes one of its rows; returns 1 for a cut line."""

    # Take every beat of a line that a core reset or the end of the run cut, as the tracker would have
    # issued them; a whole line issues each beat once
    whole = all(sorted(line.beats[band]) == list(range(LINE_BEATS)) for band in (1, 2, 3))
    if not whole and not line.cut:
        faults.append(f"line {line.row} at edge {line.edge} ends without issuing every beat")
    rows = {}
    for edge, band, phase, base, lanes, *rest in line.fetches:
        select, address = rest[0:3], rest[3:6]
        word = address[select[0]] % ROW_WORDS
        if any(address[select[i]] % ROW_WORDS != word for i in range(lanes)):
            faults.append(f"fetch of band {band} at edge {edge} reads several words")
            continue

        # Check the row base against the two tile columns that can use the word (Ring-read tracker)
        low_tile = max(5 * word - 3, 0) // TILE
        high_tile = min(5 * word + 7, LINE_BEATS - 1) // TILE
        if any((band, tile) not in line.shifts for tile in range(low_tile, high_tile + 1)):
            faults.append(f"fetch of band {band} word {word} at edge {edge} before its tile shifts")
            continue
        expected = min(line.shifts[(band, low_tile)][1] >> 5, line.shifts[(band, high_tile)][1] >> 5)
        if base != expected:
            faults.append(f"fetch of band {band} word {word} at edge {edge} has row base {base}, not {expected}")
            continue
        if (band, word) not in rows:
            rows[(band, word)] = word_rows(line, band, word, base)
        slots = rows[(band, word)]
        if not slots <= set(range(5)):
            faults.append(f"beats of band {band} word {word} on line {line.row} take rows outside the fetch")
            continue

        # Keep each macro whose row a beat takes, and check that it reads that row's word
        taken = set()
        for i in range(lanes):
            slot = i + 3 * phase
            if slot not in slots:
                continue
            row = max(line.row - 1 + base + slot, 0)
            if select[i] != row % 3 or address[row % 3] != ROW_WORDS * ((row // 3) % 4) + word:
                faults.append(f"fetch of band {band} at edge {edge} reads row {row} from the wrong word")
            taken.add(select[i])
        for macro in sorted(set(select[:lanes])):
            key = (edge, MACROS[3 * band - 1 + macro])
            if edge < FIRST_EDGE:
                continue
            if macro in taken:
                if key in used:
                    faults.append(f"two used accesses of {key[1]} at edge {edge}")
                used[key] = (("R", address[macro]), "fetch_read")
            else:
                unused[key].append((("R", address[macro]), "fetch_row_unused"))
    return 0 if whole else 1


def compress(steps):
    """Lines 'L edge address' for new steps and 'C distance count' for repeats of earlier ones."""
    lines, places, i = [], collections.defaultdict(list), 0

    def remember(at):
        if at + MIN_COPY <= len(steps):
            places[tuple(steps[at:at + MIN_COPY])].append(at)

    while i < len(steps):
        best, distance = 0, 0
        for start in reversed(places.get(tuple(steps[i:i + MIN_COPY]), [])[-TRIED_PLACES:]):
            length = 0
            while i + length < len(steps) and steps[start + length] == steps[i + length]:
                length += 1
            if length > best:
                best, distance = length, i - start
        if best >= MIN_COPY:
            lines.append(f"C {distance} {best}")
            for at in range(i, i + best):
                remember(at)
            i += best
        else:
            lines.append(f"L {steps[i][0]} {steps[i][1]}")
            remember(i)
            i += 1
    return lines


def expand(lines):
    steps = []
    for line in lines:
        word, first, second = line.split()
        if word == "L":
            steps.append((int(first), int(second)))
        else:
            for _ in range(int(second)):
                steps.append(steps[-int(first)])
    return steps


def write_list(path, test, seed, cases, period, used, last_edge):
    """One run's list, a read and a write stream for each macro."""
    text = [f"# Used accesses of each SRAM macro in bench run test={test} seed={seed}",
            "# Generated by scripts/used_accesses.py, do not edit.",
            "# A stream steps through (edge, address) from (0, 0): 'L E A' adds a step, and 'C D N' repeats",
            "# N steps from D steps back.",
            f"run test={test} seed={seed} cases={cases} period_ns={period}",
            f"edges {FIRST_EDGE} {last_edge}"]
    for macro in MACROS:
        for kind in KINDS:
            accesses = sorted((edge, address) for (edge, name), ((which, address), _) in used.items()
                              if name == macro and which == kind)
            steps, previous = [], (0, 0)
            for access in accesses:
                steps.append((access[0] - previous[0], access[1] - previous[1]))
                previous = access
            lines = compress(steps)
            if expand(lines) != steps:
                sys.exit(f"used_accesses: the stream {macro} {KINDS[kind]} does not expand to itself")
            text.append(f"stream {macro} {KINDS[kind]} {len(steps)} {len(lines)}")
            text += lines
    path.write_text("\n".join(text) + "\n")


def judge(test, seed, events, cases, period):
    """Check the rules against the pins, count the unused enables and write the list."""
    used, unused, pins, faults, last_edge, lines, cut = read_events(events)
    if faults:
        sys.exit(f"used_accesses: {test} seed {seed}: {len(faults)} harness faults, first: {faults[0]}")

    # Every used access must be on the pins of this RTL, which enables a superset of them
    missing = sorted(key for key, (access, _) in used.items() if pins.get(key) != access)
    unused_by_rule = collections.Counter()
    for key, access in pins.items():
        if key in used and used[key][0] == access:
            continue
        rules = [rule for (what, rule) in unused.get(key, []) if what == access]
        unused_by_rule[rules[0] if rules else "no rule"] += 1
    used_by_rule = collections.Counter(rule for _, rule in used.values())

    path = LISTS / f"{test}.seed{seed}.txt"
    write_list(path, test, seed, cases, period, used, last_edge)
    report = ", ".join(f"{rule} {count}" for rule, count in sorted(unused_by_rule.items())) or "none"
    say(f"{test} seed {seed}: {lines} lines ({cut} cut by a reset or the run's end), "
        f"{len(used)} used accesses to edge {last_edge}, {len(missing)} of them not enabled, "
        f"unused enables: {report}; {path} {path.stat().st_size} bytes")
    return missing, unused_by_rule, used_by_rule


# Run the bench runs of design.json with the reference tracker and the harness, and write one list a run
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-j", "--jobs", type=int, default=4, help="runs side by side, and build threads")
    parser.add_argument("--no-build", action="store_true", help="reuse the bench built by the last call")
    args = parser.parse_args()
    os.chdir(ROOT)

    design = json.loads(Path("design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    plusargs = design["bench"]["plusargs"]
    if not args.no_build:
        build(design, args.jobs)

    # Run the bench with the harness
    LISTS.mkdir(parents=True, exist_ok=True)
    for old in LISTS.glob("*.seed*.txt"):
        old.unlink()
    (LISTS / "README.txt").write_text(
        "Used accesses of each SRAM macro for every bench run of design.json, which the SRAM models of\n"
        "tests/used_accesses/sram_models.sv check in sign-off's bench.\n"
        "Every file in this folder is generated by scripts/used_accesses.py, do not edit.\n")
    say(f"running {len(plusargs)} runs, {args.jobs} at a time")
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        done = list(pool.map(lambda one: run(one, period), plusargs))

    # Classify and write the lists
    missing_total = 0
    unused_total, used_total = collections.Counter(), collections.Counter()
    for test, seed, events in done:
        missing, unused_by_rule, used_by_rule = judge(test, seed, events, "tests/cases", period)
        missing_total += len(missing)
        unused_total += unused_by_rule
        used_total += used_by_rule
        for edge, macro in missing[:3]:
            say(f"  not enabled: {macro} at edge {edge}")
    say("used accesses by rule: " + ", ".join(f"{rule} {count}" for rule, count in sorted(used_total.items())))
    say("unused enables by rule: " + (", ".join(f"{rule} {count}" for rule, count in sorted(unused_total.items()))
                                      or "none"))
    size = sum(path.stat().st_size for path in LISTS.glob("*.txt"))
    say(f"{len(done)} lists, {size} bytes in {LISTS}")
    if missing_total or unused_total["no rule"]:
        say("FAIL: a used access that the RTL does not enable, or an enable that no rule explains, "
            "means a rule of the harness is wrong")
        sys.exit(1)


if __name__ == "__main__":
    main()
