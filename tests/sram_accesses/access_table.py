#!/usr/bin/env python3
"""SRAM access table"""
import argparse
import sys

READ_PJ = 92.0
WRITE_PJ = 111.0
LINE_US = 40.96


def read_counts(path):
    cycles = None
    macros = {}
    for line in open(path):
        fields = line.split()
        if fields[1] == "cycles":
            cycles = int(fields[2])
        else:
            enabled, reads, used, refused, writes, minimum_reads, minimum_writes = map(int, fields[2:9])
            macros[fields[1]] = dict(enabled=enabled, reads=reads, used=used, refused=refused, writes=writes,
                                     minimum_reads=minimum_reads, minimum_writes=minimum_writes)
    if cycles is None or len(macros) != 14:
        sys.exit(f"access_table: {path} is incomplete")
    return cycles, macros


def print_table(label, cycles, macros):
    lines = cycles / 4096
    print(f"{label}: {cycles} cycles, {lines:.2f} lines of 4,096 cycles; figures per line")
    print(f"{'macro':9} {'enabled':>8} {'reads':>7} {'used':>7} {'unused':>7} {'refused':>7} {'writes':>7} "
          f"{'min reads':>9} {'min writes':>10}")
    for name, count in macros.items():
        print(f"{name:9} {count['enabled'] / lines:8.1f} {count['reads'] / lines:7.1f} "
              f"{count['used'] / lines:7.1f} {(count['reads'] - count['used']) / lines:7.1f} "
              f"{count['refused'] / lines:7.1f} "
              f"{count['writes'] / lines:7.1f} {count['minimum_reads'] / lines:9.1f} "
              f"{count['minimum_writes'] / lines:10.1f}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", action="append", required=True)
    parser.add_argument("counts", nargs="+")
    arguments = parser.parse_args()
    if len(arguments.label) != len(arguments.counts):
        sys.exit("access_table: give one label per counts file")

    runs = [read_counts(path) for path in arguments.counts]
    for label, (cycles, macros) in zip(arguments.label, runs):
        print_table(label, cycles, macros)

    # Compare the first run with the last
    if len(runs) < 2:
        return
    (cycles_before, before), (cycles_after, after) = runs[0], runs[-1]
    if cycles_before != cycles_after:
        print(f"note: the runs differ in length ({cycles_before} and {cycles_after} cycles)")
    lines = cycles_after / 4096
    print(f"saved per line, at {READ_PJ:.0f} pJ a read and {WRITE_PJ:.0f} pJ a write over {LINE_US} us")
    print(f"{'macro':9} {'reads':>7} {'writes':>7} {'mW':>7}")
    total = 0.0
    for name in after:
        reads = (before[name]["reads"] - after[name]["reads"]) / lines
        writes = (before[name]["writes"] - after[name]["writes"]) / lines
        power = (reads * READ_PJ + writes * WRITE_PJ) / LINE_US / 1000
        total += power
        print(f"{name:9} {reads:7.1f} {writes:7.1f} {power:7.3f}")
    print(f"{'all':9} {'':7} {'':7} {total:7.3f}")


if __name__ == "__main__":
    main()
