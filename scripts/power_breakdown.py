# Workload power breakdown

import argparse
import collections
import json
import re
import sys

import odb

REGISTER = re.compile(r"sg13g2_(s?df|dl[lh])")
CLOCK_CELL = re.compile(r"sg13g2_(buf|inv|dlygate|slgcp|lgcp)")
GATE_CELL = re.compile(r"sg13g2_s?lgcp")
COPY_NAME = re.compile(r"_copy_\d+$")
BIT_INDEX = re.compile(r"\\?\[\d+\\?\]|_\d+_$")
GROUPS = ("clock gates", "clock buffers", "clock nets", "registers", "combinational", "macros")


def fail(message):
    print(f"power_breakdown: FAIL: {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="the layout that the power figures were computed on")
parser.add_argument("--instances", required=True, help="instance, cell, internal_w, switching_w, leakage_w, total_w")
parser.add_argument("--activity", required=True, help="the workload's pin activity, as sign-off's activity.tcl")
parser.add_argument("--report", help="sign-off's report.json, whose power figures the totals must match")
parser.add_argument("--clock", action="append", default=[], help="NAME=MHz, the clocks' rates")
parser.add_argument("--line-cycles", type=int, default=4096)
parser.add_argument("--tolerance", type=float, default=1.0, help="allowed difference from sign-off, in %%")
parser.add_argument("--registers", help="write the registers behind always-enabled gates, by bank, to this TSV")
args = parser.parse_args()
rates = {"clk": 100.0, "pclk": 25.0}
for item in args.clock:
    name, _, mhz = item.partition("=")
    rates[name] = float(mhz)

# Read the layout
print(f"power_breakdown: reading {args.odb}", flush=True)
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
if block is None:
    fail(f"{args.odb} holds no block")

# Read the per-instance power
power = {}
with open(args.instances) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{args.instances} has an unknown header: {header}")
    for number, line in enumerate(table, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{args.instances} line {number} has {len(fields)} fields")
        try:
            power[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
        except ValueError:
            fail(f"{args.instances} line {number} is not numeric: {line.strip()}")
print(f"power_breakdown: {len(power)} instances with power", flush=True)

# Read the pin activity
activity = {}
pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
with open(args.activity) as source:
    for line in source:
        match = pattern.match(line.strip())
        if match:
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
if not activity:
    fail(f"{args.activity} sets no activity")
print(f"power_breakdown: {len(activity)} pins and ports with activity", flush=True)


def plain(name):
    return name.replace("\\", "")


def pin_activity(inst_name, pin):
    return activity.get(f"{inst_name.replace('/', '.')}.{pin}")


# Trace the clock network from each clock port
clock_of = {}
sinks_of = collections.defaultdict(list)
driver_root = {}
for clock in rates:
    bterm = block.findBTerm(clock)
    if bterm is None or bterm.getNet() is None:
        fail(f"the layout has no clock port {clock}")
    stack = [(bterm.getNet(), None)]
    while stack:
        net, gate = stack.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            name = plain(inst.getName())
            if inst.getMaster().isBlock() or REGISTER.match(master):
                sinks_of[gate].append(inst)
                continue
            if not CLOCK_CELL.match(master) or name in clock_of:
                continue
            if GATE_CELL.match(master) and iterm.getMTerm().getName() != "CLK":
                continue
            clock_of[name] = clock
            below = name if GATE_CELL.match(master) else gate
            if GATE_CELL.match(master):
                driver_root[name] = gate
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    stack.append((out.getNet(), below))


def unit_of(name):
    return name.split("/", 1)[0] if "/" in name else "(top)"


def group_of(name, cell):
    if name in clock_of:
        return "clock gates" if GATE_CELL.match(cell) else "clock buffers"
    if cell.startswith("RM_IHPSG13"):
        return "macros"
    if REGISTER.match(cell):
        return "registers"
    return "combinational"


# Sum by group and unit
by_group = collections.Counter()
by_unit = collections.defaultdict(collections.Counter)
spares = collections.Counter()
counts = collections.Counter()
missing = 0
for inst in block.getInsts():
    name = plain(inst.getName())
    if name not in power:
        if not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            missing += 1
        continue
    cell, internal, switching, leakage, total = power[name]
    group = group_of(name, cell)
    if group.startswith("clock"):
        parts = {group: internal + leakage, "clock nets": switching}
    else:
        parts = {group: total}
    for key, value in parts.items():
        by_group[key] += value
        by_unit[unit_of(name)][key] += value
        if name.startswith("spare_"):
            spares[key] += value
    counts[group] += 1
if missing:
    fail(f"{missing} placed instances have no power in {args.instances}")
total = sum(by_group.values())
listed = sum(row[4] for row in power.values())
if abs(total - listed) > 1e-9 * max(1.0, listed):
    fail(f"the groups sum to {total * 1e3:.3f} mW but the table to {listed * 1e3:.3f} mW")


def mw(value):
    return f"{value * 1e3:8.3f}"


print()
print("Power by group (mW)")
print(f"{'group':16} {'cells':>7} {'power':>8} {'share':>6} {'spares':>8}")
for group in GROUPS:
    cells = counts[group] if group != "clock nets" else counts["clock gates"] + counts["clock buffers"]
    print(f"{group:16} {cells:7d} {mw(by_group[group])} {100 * by_group[group] / total:5.1f}% {mw(spares[group])}")
clock_total = by_group["clock gates"] + by_group["clock buffers"] + by_group["clock nets"]
print(f"{'clock network':16} {'':7} {mw(clock_total)} {100 * clock_total / total:5.1f}%")
print(f"{'total':16} {sum(counts.values()):7d} {mw(total)}")

# Compare with sign-off's figures
status = 0
if args.report:
    with open(args.report) as source:
        report = json.load(source)
    figures = report.get("figures", report)
    for figure, ours in (("power_mw", total), ("clock_power_mw", clock_total),
                         ("sequential_power_mw", by_group["registers"]), ("macro_power_mw", by_group["macros"]),
                         ("combinational_power_mw", by_group["combinational"])):
        if figure not in figures:
            fail(f"{args.report} has no figure {figure}")
        theirs = figures[figure]
        difference = 100 * (ours * 1e3 - theirs) / theirs
        verdict = "agrees" if abs(difference) <= args.tolerance else "DIFFERS"
        if figure == "power_mw" and verdict != "agrees":
            status = 1
        print(f"power_breakdown: {figure} {ours * 1e3:.3f} against sign-off's {theirs:.3f} ({difference:+.2f}%), {verdict}")

print()
print("Power by unit (mW)")
print(f"{'unit':16} " + " ".join(f"{group.split()[-1][:8]:>8}" for group in GROUPS) + f" {'total':>8}")
for unit in sorted(by_unit, key=lambda key: -sum(by_unit[key].values())):
    row = by_unit[unit]
    print(f"{unit:16} " + " ".join(mw(row[group]) for group in GROUPS) + f" {mw(sum(row.values()))}")

# Split the clock network by cell
print()
print("Clock network by kind and cell (mW, switching of each cell's output net included)")
kinds = collections.defaultdict(lambda: [0, 0.0])
for name, clock in clock_of.items():
    if name not in power:
        continue
    cell = power[name][0]
    if GATE_CELL.match(cell):
        if "_open_gate_" in name:
            kind = "always-enabled gate"
        elif name.startswith("clock_spare_gate_"):
            kind = "spare flip-flops' gate"
        else:
            kind = "RTL gate or copy"
    elif name.startswith("clock_leaf_"):
        kind = "buffer below a gate"
    elif name.startswith("clkbuf_leaf"):
        kind = "leaf buffer"
    elif name.startswith("clkbuf"):
        kind = "trunk buffer"
    else:
        kind = "balancing or repair buffer"
    key = (clock, kind, cell)
    kinds[key][0] += 1
    kinds[key][1] += power[name][4]
for (clock, kind, cell), (cells, value) in sorted(kinds.items(), key=lambda item: -item[1][1]):
    print(f"{clock:5} {kind:28} {cell:22} {cells:6d} {mw(value)}")

# Macro accesses per line
print()
print(f"Macro accesses per line of {args.line_cycles} cycles (duty of the enables over the run)")
print(f"{'macro':36} {'enabled':>8} {'reads':>7} {'writes':>7} {'power':>8}")
for inst in sorted(block.getInsts(), key=lambda item: plain(item.getName())):
    if not inst.getMaster().isBlock():
        continue
    name = plain(inst.getName())
    enable = pin_activity(name, "A_MEN")
    write = pin_activity(name, "A_WEN")
    if enable is None or write is None:
        fail(f"no activity on {name}'s A_MEN or A_WEN")
    reads = (enable[1] - write[1]) * args.line_cycles
    writes = write[1] * args.line_cycles
    print(f"{name:36} {100 * enable[1]:7.2f}% {reads:7.1f} {writes:7.1f} {mw(power[name][4])}")

# Load duty of each RTL gate
print()
print("RTL clock gates: open duty (GCLK toggles over twice the clock rate), registers and power of all copies")
print(f"{'gate':52} {'clock':5} {'copies':>6} {'regs':>5} {'duty':>7} {'gates mW':>8} {'regs mW':>8}")
rtl_gates = collections.defaultdict(lambda: {"copies": 0, "registers": 0, "gate_w": 0.0, "register_w": 0.0, "duty": None})
for name, clock in clock_of.items():
    cell = power.get(name, ("",))[0]
    if not GATE_CELL.match(cell) or "_open_gate_" in name or name.startswith("clock_spare_gate_"):
        continue
    rtl_name = COPY_NAME.sub("", name)
    entry = rtl_gates[rtl_name]
    entry["clock"] = clock
    entry["copies"] += 1
    entry["gate_w"] += power[name][4]
    for sink in sinks_of[name]:
        entry["registers"] += 1
        entry["register_w"] += power.get(plain(sink.getName()), (0, 0, 0, 0, 0.0))[4]
    gated = pin_activity(name, "GCLK")
    if gated is None:
        fail(f"no activity on {name}/GCLK")
    entry["duty"] = gated[0] / (2e6 * rates[clock])
for rtl_name in sorted(rtl_gates, key=lambda key: rtl_gates[key]["duty"]):
    entry = rtl_gates[rtl_name]
    print(f"{rtl_name:52} {entry['clock']:5} {entry['copies']:6d} {entry['registers']:5d} "
          f"{100 * entry['duty']:6.2f}% {mw(entry['gate_w'])} {mw(entry['register_w'])}")

# Registers behind always-enabled gates, by bank
banks = collections.defaultdict(lambda: {"registers": 0, "changes": 0.0, "peak": 0.0, "power": 0.0, "clock": ""})
for name, clock in clock_of.items():
    if "_open_gate_" not in name and not name.startswith("clock_spare_gate_"):
        continue
    for sink in sinks_of[name]:
        sink_name = plain(sink.getName())
        bank = BIT_INDEX.sub("", sink_name)
        if sink_name.startswith("spare_"):
            bank = "spare flip-flops"
        entry = banks[bank]
        entry["clock"] = clock
        entry["registers"] += 1
        entry["power"] += power.get(sink_name, (0, 0, 0, 0, 0.0))[4]
        toggles = pin_activity(sink_name, "Q")
        change = toggles[0] / (1e6 * rates[clock]) if toggles else 0.0
        entry["changes"] += change
        entry["peak"] = max(entry["peak"], change)
ungated = sum(entry["registers"] for entry in banks.values())
ungated_w = sum(entry["power"] for entry in banks.values())
print()
print(f"Registers behind always-enabled gates: {ungated} in {len(banks)} banks, {ungated_w * 1e3:.3f} mW;"
      " the 25 largest by power (change rate: Q toggles a cycle, mean and highest bit)")
print(f"{'bank':60} {'clock':5} {'regs':>5} {'mean':>7} {'peak':>7} {'mW':>8}")
ordered = sorted(banks, key=lambda key: -banks[key]["power"])
for bank in ordered[:25]:
    entry = banks[bank]
    print(f"{bank:60} {entry['clock']:5} {entry['registers']:5d} {entry['changes'] / entry['registers']:7.4f} "
          f"{entry['peak']:7.4f} {mw(entry['power'])}")
if args.registers:
    with open(args.registers, "w") as out:
        out.write("# Registers behind always-enabled gates by bank, from scripts/power_breakdown.py\n")
        out.write("bank\tclock\tregisters\tmean_change\tpeak_change\tpower_mw\n")
        for bank in ordered:
            entry = banks[bank]
            out.write(f"{bank}\t{entry['clock']}\t{entry['registers']}\t{entry['changes'] / entry['registers']:.5f}\t"
                      f"{entry['peak']:.5f}\t{entry['power'] * 1e3:.4f}\n")
    print(f"power_breakdown: wrote {args.registers}")

print()
print(f"power_breakdown: {'PASS' if status == 0 else 'FAIL'}")
sys.exit(status)
