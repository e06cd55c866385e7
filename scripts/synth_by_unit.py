# Synthesis size by unit

import argparse
import collections
import re

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
units = block.getDbUnitsPerMicron()

# Sum cells, registers, buffers and area under each top-level instance
print(f"synth_by_unit: reading {args.odb}")
rows = collections.defaultdict(lambda: collections.Counter())
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName().lstrip("\\")
    unit = re.split(r"[./]", name)[0] if re.match(r"u_\w+[./]", name) else "bcr (top)"
    area = master.getWidth() * master.getHeight() / units / units
    row = rows[unit]
    if master.isBlock():
        row["macros"] += 1
        row["macro_area"] += area
        continue
    row["cells"] += 1
    row["area"] += area
    if re.match(r"sg13g2_(s?df|dl)", master.getName()):
        row["registers"] += 1
    if re.match(r"sg13g2_(buf|dlygate)", master.getName()):
        row["buffers"] += 1
        row["buffer_area"] += area

# Write the table
total = sum(rows.values(), collections.Counter())
lines = [
    "Synthesis by unit",
    "=================",
    "",
    "This file is written by scripts/synth_by_unit.py from the synthesized database",
    f"({args.odb.split('/')[-1]}). Cells and area exclude the SRAM macros, which are listed apart.",
    "Buffers are ABC's and are removed at the floorplan, so the last columns give the count",
    "and area without them.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - unit",
    "     - cells",
    "     - registers",
    "     - area (um2)",
    "     - macros",
    "     - cells less buffers",
    "     - area less buffers (um2)",
]
for unit in sorted(rows, key=lambda key: -rows[key]["area"]) + ["total"]:
    row = total if unit == "total" else rows[unit]
    lines += [
        f"   * - {unit}",
        f"     - {row['cells']:,}",
        f"     - {row['registers']:,}",
        f"     - {row['area']:,.0f}",
        f"     - {row['macros']}",
        f"     - {row['cells'] - row['buffers']:,}",
        f"     - {row['area'] - row['buffer_area']:,.0f}",
    ]
lines += ["", f"The macros add {total['macro_area']:,.0f} um2."]
open(args.out, "w").write("\n".join(lines) + "\n")
print(f"synth_by_unit: {total['cells']:,} cells, {total['registers']:,} registers, "
      f"{total['area']:,.0f} um2, written to {args.out}")
