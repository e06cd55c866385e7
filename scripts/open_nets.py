#!/usr/bin/env python3
"""Nets that sign-off's parasitics check found open, from its report."""

import json
import re
import sys

PARTIAL = re.compile(r"^\d+ of \d+ loaded nets have no or partial parasitics \(unrouted or open\?\): (.+)$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scripts/open_nets.py build/signoff/NAME/report.json")
    report = json.load(open(sys.argv[1]))
    check = report.get("checks", {}).get("parasitics")
    if check is None:
        sys.exit("open_nets: the report has no parasitics check")
    nets = set()
    for item in check.get("items", []):
        if item.get("status") == "pass":
            continue
        match = PARTIAL.match(item.get("text", ""))
        if not match:
            sys.exit(f"open_nets: {item.get('name')} fails for another reason: {item.get('text')}")
        names = [name.strip() for name in re.split(r",\s*|\s+and\s+", match.group(1))]
        if any(re.fullmatch(r"\d+ more", name) for name in names):
            sys.exit(f"open_nets: {item.get('name')} lists only some of its nets: {match.group(1)}")
        nets.update(names)
    for name in sorted(nets):
        print(name)
    print(f"open_nets: {len(nets)} nets to route again", file=sys.stderr)


if __name__ == "__main__":
    main()
