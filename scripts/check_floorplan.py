# Floorplan and scan check

import argparse
import collections
import math
import os
import re
import subprocess
import sys
import tempfile

import odb
from openroad import Design, Tech

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
UNTURNED = {"R0", "MX", "MY", "R180"}
BUFFERS = ("sg13g2_buf", "sg13g2_dlygate")
CLOCK_CELLS = ("sg13g2_buf", "sg13g2_inv", "sg13g2_slgcp", "sg13g2_lgcp")
SOUTH_PORTS = ("apb_", "pclk", "presetn", "scan_", "test_mode", "clk", "rst_n")
SPARE_NAME = re.compile(r"spare_(arb\d+|apb|g\d+_\d+)_(tie)?\d+")
SPARE_KINDS = ("grid", "arbiter", "apb")
TIE_LOADS = 8
GRID_REACH = 60
ARBITER_REACH = 50
APB_REACH = 60

results = []


def report(name, failures, detail=""):
    """Print one check's verdict and keep it for the summary."""
    ok = not failures
    results.append(ok)
    print(f"check_floorplan: {name}: {'PASS' if ok else 'FAIL'}{' (' + detail + ')' if detail else ''}")
    for failure in failures[:20]:
        print(f"  {failure}")
    if len(failures) > 20:
        print(f"  ... {len(failures) - 20} more")
    sys.stdout.flush()


def flow_settings(config, names):
    """Read the flow's settings as ORFS expands them."""
    command = ["make", "--no-print-directory", "-f", f"{FLOW_HOME}/Makefile",
               f"DESIGN_CONFIG={config}"] + [f"print-{name}" for name in names]
    output = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        key, _, value = line.partition(": ")
        if key in names:
            settings[key] = value.strip()
    missing = [name for name in names if not settings.get(name)]
    if missing:
        raise RuntimeError(f"the flow does not set {', '.join(missing)}")
    return settings


def spec_floorplan(path):
    """Rows of the specification's floorplan table: name, macros west to east, pin side."""
    text = open(path).read()
    section = text.split("\nFloorplan\n---------", 1)[1].split("\n----", 1)[0]
    rows = []
    for block in re.findall(r"\* - (.+?)\n\s+- (.+?)\n\s+- (\w+)", section):
        label, macros, facing = block
        if label.strip() == "row":
            continue
        rows.append((label.strip(), [m.strip().split()[0] for m in macros.split(",")], facing))
    if len(rows) != 4:
        raise RuntimeError(f"expected four rows in the floorplan table, found {len(rows)}")
    return rows


def plan_instance(name):
    """Instance path pattern of a macro's plan name."""
    patterns = [
        (r"ref_(\d)", r"u_ring_0[./](\w+[./])?u_sram_{0}[./]u_macro"),
        (r"ring(\d)_(\d)", r"u_ring_{0}[./](\w+[./])?u_sram_{1}[./]u_macro"),
        (r"acc_(\d)", r"u_accum[./](\w+[./])?u_bank_{0}[./]u_macro"),
        (r"fit", r"u_fit[./](\w+[./])?u_state[./]u_macro"),
    ]
    for plan, path in patterns:
        match = re.fullmatch(plan, name)
        if match:
            return re.compile(r"\\?" + path.format(*match.groups()) + "$")
    raise RuntimeError(f"no instance rule for macro {name}")


def box_of(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_side(inst):
    """Side of the macro on which its signal pins lie."""
    total = count = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            total += y
            count += 1
    box = box_of(inst)
    return "south" if total / count < (box[1] + box[3]) / 2 else "north"


def bterm_box(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box
    return None


def check_outline(block, floorplan_block, settings):
    """Utilization at the floorplan and the outline's aspect."""
    units = block.getDbUnitsPerMicron()
    core = floorplan_block.getCoreArea()
    core_area = core.dx() * core.dy() / units / units
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in floorplan_block.getInsts()) / units / units
    utilization = 100.0 * used / core_area
    target = float(settings["BCR_UTILIZATION"])
    aspect = core.dx() / core.dy()
    failures = []
    # Allow half a point, because snapping the outline to sites and rows moves it
    # a little and the stock floorplan step may drop a few buffers.
    if abs(utilization - target) > 0.5:
        failures.append(f"utilization {utilization:.2f}% at floorplan, target {target}% within 0.5")
    if abs(aspect - float(settings["BCR_ASPECT"])) > 0.01:
        failures.append(f"aspect {aspect:.3f}, target {settings['BCR_ASPECT']} with the long side east-west")
    report("outline", failures, f"utilization {utilization:.2f}%, core {core.dx() / units:.1f} x "
           f"{core.dy() / units:.1f} um, aspect {aspect:.3f}")


def check_macros(block, tech, rows, halo, legalized):
    """Macro rows, order, orientation, pin side, legality and halos."""
    failures = []
    insts = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    die = block.getDieArea()
    core = block.getCoreArea()
    grid = tech.getManufacturingGrid()
    found = {}
    for label, macros, facing in rows:
        for name in macros:
            pattern = plan_instance(name)
            matches = [inst for inst in insts if pattern.match(inst.getName())]
            if len(matches) != 1:
                failures.append(f"{name}: {len(matches)} instances match")
                continue
            inst = matches[0]
            found[name] = inst
            if inst.getOrient() not in UNTURNED:
                failures.append(f"{name}: turned ({inst.getOrient()})")
            if pin_side(inst) != facing:
                failures.append(f"{name}: pins face {pin_side(inst)}, table says {facing}")
    if len(found) != len(insts):
        failures.append(f"{len(insts)} macros in the design, {len(found)} in the table")

    # Check rows north to south and macros west to east
    row_boxes = [[box_of(found[name]) for name in macros if name in found] for _, macros, _ in rows]
    for (label, macros, _), boxes in zip(rows, row_boxes):
        lefts = [box[0] for box in boxes]
        if lefts != sorted(lefts):
            failures.append(f"{label}: macros are not in order west to east")
    for upper, lower, (label, _, _) in zip(row_boxes, row_boxes[1:], rows[1:]):
        if upper and lower and min(box[1] for box in upper) < max(box[3] for box in lower):
            failures.append(f"{label}: row overlaps the row to its north")

    # Check legality
    for inst in insts:
        box = box_of(inst)
        if inst.getPlacementStatus() not in ("FIRM", "FIXED", "LOCKED"):
            failures.append(f"{inst.getName()}: not fixed ({inst.getPlacementStatus()})")
        if not (core.xMin() <= box[0] and core.yMin() <= box[1] and box[2] <= core.xMax() and box[3] <= core.yMax()):
            failures.append(f"{inst.getName()}: outside the core")
        if not (die.xMin() <= box[0] and box[2] <= die.xMax()):
            failures.append(f"{inst.getName()}: outside the die")
        if box[0] % grid or box[1] % grid:
            failures.append(f"{inst.getName()}: off the {grid} manufacturing grid")
    for i, first in enumerate(insts):
        for second in insts[i + 1:]:
            if overlaps(box_of(first), box_of(second)):
                failures.append(f"{first.getName()} overlaps {second.getName()}")
    report("macros", failures, f"{len(insts)} macros")

    # Check the halos for rows, blockages and, once legalized, cells
    units = block.getDbUnitsPerMicron()
    margin = int(round(halo * units))
    keep_out = [(b[0] - margin, b[1] - margin, b[2] + margin, b[3] + margin) for b in map(box_of, insts)]
    blockages = [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in (blockage.getBBox() for blockage in block.getBlockages())]
    intruders = []
    for zone in keep_out:
        if not any(b[0] <= zone[0] and b[1] <= zone[1] and zone[2] <= b[2] and zone[3] <= b[3] for b in blockages):
            intruders.append(f"no placement blockage covers the keep-out {zone}")
    for row in block.getRows():
        box = row.getBBox()
        area = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if any(overlaps(area, zone) for zone in keep_out):
            intruders.append(f"row {row.getName()} enters a keep-out")
    for inst in block.getInsts() if legalized else []:
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_of(inst)
        if any(overlaps(box, zone) for zone in keep_out):
            intruders.append(f"{inst.getName()} lies within {halo} um of a macro")
    report("halos", intruders, f"{halo} um, {'cells checked' if legalized else 'rows and blockages only, before legalization'}")
    return found


def check_pins(block, found):
    """Pin sides, the windows beside the middle pairs, and layers."""
    failures = []
    die = block.getDieArea()
    units = block.getDbUnitsPerMicron()
    reference = [box_of(found[name]) for name in ("ref_0", "ref_1") if name in found]
    east_pair = [box_of(found[name]) for name in ("acc_0", "ring2_2") if name in found]
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        box = bterm_box(bterm)
        if box is None:
            failures.append(f"{name}: not placed")
            continue
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        side = ("west" if box.xMin() <= die.xMin() else "east" if box.xMax() >= die.xMax()
                else "south" if box.yMin() <= die.yMin() else "north" if box.yMax() >= die.yMax() else "inside")
        layer = box.getTechLayer().getName()
        if layer not in ("Metal2", "Metal3", "Metal4", "Metal5"):
            failures.append(f"{name}: on {layer}")
        if name.startswith("pix_"):
            expected, pair = "west", reference
        elif name.startswith("out_"):
            expected, pair = "east", east_pair
        elif name.startswith(SOUTH_PORTS):
            expected, pair = "south", []
        else:
            failures.append(f"{name}: no side is planned for it")
            continue
        if side != expected:
            failures.append(f"{name}: on the {side} edge, planned {expected}")
        if pair and min(b[1] for b in pair) < y < max(b[3] for b in pair):
            failures.append(f"{name}: beside the middle row's end pair, not above or below it")
        if name in ("clk", "rst_n") and not (die.xMax() / 3 < x < 2 * die.xMax() / 3):
            failures.append(f"{name}: at {x / units:.1f} um, outside the middle third of the south edge")
    report("pins", failures, f"{len(block.getBTerms())} ports")


def check_layers(block, settings):
    """Signals on Metal1 to Metal5, TopMetal2 empty."""
    failures = []
    if settings["MAX_ROUTING_LAYER"] != "Metal5":
        failures.append(f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, the specification's top layer is Metal5")
    allowed = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
    supply_wires = 0
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = via.getTopLayer().getName()
                else:
                    layer = box.getTechLayer().getName()
                supply_wires += 1
                if layer == "TopMetal2" or (not supply and layer not in allowed):
                    failures.append(f"{net.getName()}: special wire on {layer}")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() == "TopMetal2":
                    failures.append(f"{bterm.getName()}: pin on TopMetal2")
    for obstruction in block.getObstructions():
        if obstruction.getBBox().getTechLayer().getName() == "TopMetal2":
            failures.append("an obstruction on TopMetal2")
    if not supply_wires:
        failures.append("no supply wires: the grid is missing")
    report("layers", failures, f"signals up to {settings['MAX_ROUTING_LAYER']}, {supply_wires} supply shapes")


def check_supply(design, block):
    """Every supply pin on its net, and each grid in one piece."""
    failures = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            expected = "VDD" if kind == "POWER" else "VSS"
            if net is None or net.getName() != expected:
                failures.append(f"{inst.getName()}/{iterm.getMTerm().getName()}: on "
                                f"{net.getName() if net else 'no net'}, expected {expected}")
    for net in ("VDD", "VSS"):
        if block.findNet(net) is None:
            failures.append(f"{net}: missing")
            continue
        try:
            design.evalTclString(f"check_power_grid -net {net} -error_file /dev/null")
        except Exception as error:
            failures.append(f"{net}: check_power_grid failed: {str(error).strip()}")
    report("supply", failures)


def root_net(net):
    """The net behind any buffers that drive this one."""
    while net is not None:
        driver = net.getFirstOutput()
        if driver is None or not driver.getInst().getMaster().getName().startswith(BUFFERS):
            return net
        net = driver.getInst().findITerm("A").getNet()
    return None


def driver_through_buffers(net):
    """The driving instance terminal of a net, looking back through buffers."""
    while net is not None:
        driver = net.getFirstOutput()
        if driver is None:
            return None
        if driver.getInst().getMaster().getName().startswith(BUFFERS):
            net = driver.getInst().findITerm("A").getNet()
            continue
        return driver
    return None


def loads_through_buffers(net):
    """Input terminals and ports that a net reaches, looking through buffers."""
    loads, ports = [], []
    pending = [net]
    while pending:
        current = pending.pop()
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith(BUFFERS):
                output = inst.findITerm("X").getNet()
                if output is not None:
                    pending.append(output)
            else:
                loads.append(iterm)
    return loads, ports


def clock_domains(block):
    """Clock port and edge of every register, from the clock ports forward."""
    domain = {}
    for port in ("clk", "pclk"):
        pending = [(block.findBTerm(port).getNet(), False)]
        while pending:
            net, inverted = pending.pop()
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                pin = iterm.getMTerm().getName()
                if pin in ("CLK", "GATE_N") and not master.startswith(CLOCK_CELLS):
                    domain[inst.getName()] = (port, inverted)
                elif master.startswith(CLOCK_CELLS) and pin in ("A", "CLK"):
                    output = next(i for i in inst.getITerms() if i.isOutputSignal())
                    if output.getNet() is not None:
                        pending.append((output.getNet(), inverted != master.startswith("sg13g2_inv")))
    return domain


def check_spare_gates(block, placed):
    """Every spare flip-flop on a gate that clocks spares of its own group alone."""
    if not placed:
        print("check_floorplan: spare gates: not checked before the resize stage, which makes the clock gates")
        return
    failures = []
    gate_of = {}
    below = collections.defaultdict(list)
    for port in ("clk", "pclk"):
        pending = [(block.findBTerm(port).getNet(), None)]
        while pending:
            net, gate = pending.pop()
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                pin = iterm.getMTerm().getName()
                if master.startswith(CLOCK_CELLS) and pin in ("A", "CLK"):
                    output = next(i for i in inst.getITerms() if i.isOutputSignal())
                    is_gate = master.startswith(("sg13g2_slgcp", "sg13g2_lgcp"))
                    if output.getNet() is not None:
                        pending.append((output.getNet(), inst.getName() if is_gate else gate))
                elif pin == "CLK" and master.startswith("sg13g2_sdf"):
                    gate_of[inst.getName()] = gate
                    below[gate].append(inst.getName())
    spares = 0
    gates = set()
    for name, gate in sorted(gate_of.items()):
        match = SPARE_NAME.fullmatch(name)
        if match is None:
            continue
        spares += 1
        if gate is None:
            failures.append(f"{name}: clocked from the trunk, planned a gate of its own group")
            continue
        gates.add(gate)
    for gate in sorted(gates):
        groups = set()
        for name in below[gate]:
            match = SPARE_NAME.fullmatch(name)
            if match is None:
                failures.append(f"{gate}: clocks spare flip-flops and the working register {name}")
                continue
            groups.add("arbiter" if match.group(1).startswith("arb") else match.group(1))
        if len(groups) > 1:
            failures.append(f"{gate}: clocks spares of the groups {', '.join(sorted(groups))}")
    if not spares:
        failures.append("no spare flip-flop found")
    report("spare gates", failures, f"{spares} spare flip-flops on {len(gates)} gates that clock spares alone")


def check_scan(block, chains_file, chain_count):
    """Chains traced in the netlist: count, clocks, ends and enables."""
    failures = []
    domain = clock_domains(block)
    flops = {inst.getName(): inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("sg13g2_sdf")}
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"sg13g2_df", inst.getMaster().getName())]
    failures += [f"{name}: not a scan flip-flop" for name in plain]

    for name, inst in flops.items():
        source = root_net(inst.findITerm("SCE").getNet())
        if source is None or "scan_en" not in [bterm.getName() for bterm in source.getBTerms()]:
            failures.append(f"{name}: scan enable not driven from scan_en")
        if domain.get(name) is None:
            failures.append(f"{name}: reached by no clock port")

    recorded = {}
    if chains_file:
        for line in open(chains_file).read().splitlines()[1:]:
            chain, position, clock, register = line.split("\t")
            recorded.setdefault(int(chain), []).append(register)

    seen = set()
    summary = []
    for index in range(chain_count):
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        members, latches = [], 0
        end = None
        while net is not None:
            loads, ports = loads_through_buffers(net)
            if f"scan_out[{index}]" in ports:
                end = f"scan_out[{index}]"
                break
            following = [iterm for iterm in loads if iterm.getMTerm().getName() == "SCD"]
            latch = [iterm for iterm in loads if iterm.getInst().getMaster().getName().startswith("sg13g2_dll")]
            if latch and not following:
                latches += 1
                net = latch[0].getInst().findITerm("Q").getNet()
                continue
            if len(following) != 1:
                failures.append(f"chain {index}: {len(following)} scan inputs after {members[-1] if members else 'scan_in'}")
                break
            inst = following[0].getInst()
            if inst.getName() in seen:
                failures.append(f"chain {index}: {inst.getName()} is reached twice")
                break
            seen.add(inst.getName())
            members.append(inst.getName())
            net = inst.findITerm("Q").getNet()
        if end is None:
            failures.append(f"chain {index}: does not reach scan_out[{index}]")
            continue
        clocks = {domain.get(name, ("none", False))[0] for name in members}
        expected = "pclk" if index == chain_count - 1 else "clk"
        if clocks != {expected}:
            failures.append(f"chain {index}: clocked by {sorted(clocks)}, planned {expected}")
        edges = {domain.get(name) for name in members}
        if len(edges) > 1 and not latches:
            failures.append(f"chain {index}: changes clock with no lockup latch")
        if recorded and recorded.get(index) != members:
            failures.append(f"chain {index}: differs from the recorded chain")

        # Reject a chain that ends on a synchronizer's first stage, which is fed from
        # the other clock and feeds only the next register of its own clock
        last = flops[members[-1]] if members else None
        if last is not None:
            own = domain.get(last.getName(), ("none", False))[0]
            source = driver_through_buffers(last.findITerm("D").getNet())
            foreign = source is not None and domain.get(source.getInst().getName(), (own,))[0] != own
            loads, _ = loads_through_buffers(last.findITerm("Q").getNet())
            functional = [iterm for iterm in loads if iterm.getMTerm().getName() not in ("SCD", "SCE")]
            single = len(functional) == 1 and functional[0].getMTerm().getName() == "D"
            if foreign and single:
                failures.append(f"chain {index}: ends on {last.getName()}, a synchronizer's first stage")
        summary.append(f"{index}:{expected}:{len(members)}")

    unchained = sorted(set(flops) - seen)
    failures += [f"{name}: in no chain" for name in unchained]
    report("scan", failures, f"{len(flops)} scan flip-flops, chains {' '.join(summary)}")


def spare_plan(path):
    """Spare mix of each group kind, from the flow's plan."""
    plan = {kind: collections.Counter() for kind in SPARE_KINDS}
    for line in open(path).read().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        kind, master, count = line.split()
        if kind not in plan:
            raise RuntimeError(f"{path}: unknown group kind {kind}")
        plan[kind][master] += int(count)
    return plan


def spare_kind(group):
    return "arbiter" if group.startswith("arb") else "apb" if group == "apb" else "grid"


def mix_difference(found, planned):
    return ", ".join(f"{master} {found[master]} of {planned[master]}"
                     for master in sorted(set(found) | set(planned)) if found[master] != planned[master])


def tie_level(iterm):
    """Level of the tie cell behind an input, or what drives it instead."""
    if iterm is None:
        return "no such pin"
    if iterm.getNet() is None:
        return "no net"
    driver = driver_through_buffers(iterm.getNet())
    if driver is None:
        return "no driver"
    master = driver.getInst().getMaster().getName()
    return {"sg13g2_tielo": "low", "sg13g2_tiehi": "high"}.get(master, driver.getInst().getName())


def nearest(inst, cells):
    """Distance in um from an instance's origin to the nearest origin in a list."""
    x, y = inst.getLocation()
    return min(math.hypot(x - cx, y - cy) for cx, cy in cells)


def check_spares(block, plan, settings, chains_file, place_block=None):
    """Spare groups: mix, places, ties, clocks and chains.

    With place_block, the places are measured on that database (the final layout)
    and everything else on block."""
    failures = []
    place_block = place_block or block

    def located(inst):
        found = place_block.findInst(inst.getName())
        if found is None:
            failures.append(f"{inst.getName()}: not in the database of the places")
            return inst
        return found
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()

    def where(x, y):
        return f"({x / units:.1f}, {y / units:.1f}) um"

    # Sort the spares by group
    cells, ties = collections.defaultdict(list), collections.defaultdict(list)
    for inst in block.getInsts():
        if not inst.getName().startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(inst.getName())
        if match is None:
            failures.append(f"{inst.getName()}: named like a spare but of no group")
            continue
        (ties if match.group(2) else cells)[match.group(1)].append(inst)
    groups = sorted(set(cells) | set(ties))

    # Count by master
    # Spare flip-flops are free for the tree builder and the repairs, which may
    # give one a larger size, so they count by function.
    def counted(inst):
        name = inst.getMaster().getName()
        return re.sub(r"^(sg13g2_sdfrbpq)_\d+$", r"\1_1", name)

    totals = {kind: collections.Counter() for kind in SPARE_KINDS}
    tie_totals = {kind: collections.Counter() for kind in SPARE_KINDS}
    for group in groups:
        found = collections.Counter(counted(inst) for inst in cells[group])
        totals[spare_kind(group)] += found
        tie_totals[spare_kind(group)] += collections.Counter(inst.getMaster().getName() for inst in ties[group])
        if spare_kind(group) == "grid" and found != plan["grid"]:
            failures.append(f"{group}: holds {mix_difference(found, plan['grid'])}")
    for kind in ("arbiter", "apb"):
        if totals[kind] != plan[kind]:
            failures.append(f"{kind} groups hold {mix_difference(totals[kind], plan[kind])}")
    print("check_floorplan: spares by master and group kind")
    print(f"  {'master':24}{''.join(f'{kind:>9}' for kind in SPARE_KINDS)}")
    for master in sorted(set().union(*totals.values(), *plan.values())):
        print(f"  {master:24}{''.join(f'{totals[kind][master]:9}' for kind in SPARE_KINDS)}")
    for master in ("sg13g2_tielo", "sg13g2_tiehi"):
        print(f"  {master + ' (tie)':24}{''.join(f'{tie_totals[kind][master]:9}' for kind in SPARE_KINDS)}")

    # Check the tie cells
    for group in groups:
        for tie in ties[group]:
            master = tie.getMaster().getName()
            if master not in ("sg13g2_tielo", "sg13g2_tiehi"):
                failures.append(f"{tie.getName()}: a {master}, not a tie cell")
                continue
            net = next(iterm for iterm in tie.getITerms() if iterm.isOutputSignal()).getNet()
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []
            if not loads or len(loads) > TIE_LOADS:
                failures.append(f"{tie.getName()}: drives {len(loads)} pins, planned 1 to {TIE_LOADS}")

    # Check the grid groups' places
    # A grid point is clear, as in the placement step, where a 30 x 15.12 um block
    # centred on it lies inside the core and clear of every macro and its halo
    # grown by the spare clearance.
    pitch = round(float(settings["BCR_SPARE_PITCH"]) * units)
    keep_out = round((float(settings["BCR_HALO"]) + float(settings["BCR_SPARE_CLEARANCE"])) * units)
    macros = [(b[0] - keep_out, b[1] - keep_out, b[2] + keep_out, b[3] + keep_out)
              for b in (box_of(inst) for inst in block.getInsts() if inst.getMaster().isBlock())]
    half_width, half_height = round(15 * units), round(2 * 3.78 * units)

    def clear(x, y):
        area = (x - half_width, y - half_height, x + half_width, y + half_height)
        inside = core.xMin() <= area[0] and core.yMin() <= area[1] and area[2] <= core.xMax() and area[3] <= core.yMax()
        return inside and not any(overlaps(area, macro) for macro in macros)

    def point(column, line):
        return core.xMin() + pitch // 2 + column * pitch, core.yMin() + pitch // 2 + line * pitch

    columns = range((core.xMax() - core.xMin() - pitch // 2 + pitch - 1) // pitch)
    lines = range((core.yMax() - core.yMin() - pitch // 2 + pitch - 1) // pitch)
    farthest = 0.0
    for group in (group for group in groups if spare_kind(group) == "grid"):
        column, line = (int(number) for number in re.fullmatch(r"g(\d+)_(\d+)", group).groups())
        x, y = point(column, line)
        if column not in columns or line not in lines:
            failures.append(f"{group}: grid point {where(x, y)} lies outside the core")
            continue
        if not clear(x, y):
            failures.append(f"{group}: grid point {where(x, y)} is not clear of the macros' halos")
        for inst in map(located, cells[group] + ties[group]):
            distance = nearest(inst, [(x, y)]) / units
            farthest = max(farthest, distance)
            if distance > GRID_REACH:
                failures.append(f"{inst.getName()}: {distance:.1f} um from its grid point {where(x, y)}, "
                                f"limit {GRID_REACH} um")
    for line in lines:
        for column in columns:
            if clear(*point(column, line)) and f"g{column}_{line}" not in cells:
                failures.append(f"g{column}_{line}: no group at the clear grid point {where(*point(column, line))}")
    grid_groups = sum(1 for group in groups if spare_kind(group) == "grid")

    # Check distances to u_arbiter and u_apb
    largest = {}
    for kind, prefix, limit in (("arbiter", "u_arbiter/", ARBITER_REACH), ("apb", "u_apb/", APB_REACH)):
        own = [inst.getLocation() for inst in place_block.getInsts() if inst.getName().startswith(prefix)]
        spares = [located(inst) for group in groups if spare_kind(group) == kind for inst in cells[group] + ties[group]]
        if not own or not spares:
            failures.append(f"{kind}: {len(own)} cells of {prefix.rstrip('/')}, {len(spares)} spares")
            continue
        largest[kind] = 0.0
        for inst in spares:
            distance = nearest(inst, own) / units
            largest[kind] = max(largest[kind], distance)
            if distance > limit:
                failures.append(f"{inst.getName()}: at {where(*inst.getLocation())}, {distance:.1f} um from "
                                f"the nearest {prefix.rstrip('/')} cell, limit {limit} um")

    # Check the connections
    # A revision keeps a spare flip-flop's clock and scan connections, so the
    # flip-flop must already be on its own clock and in that clock's chain.
    domain = clock_domains(block)
    recorded = {}
    if chains_file:
        for line in open(chains_file).read().splitlines()[1:]:
            chain, position, clock, register = line.split("\t")
            recorded[register] = clock
    else:
        failures.append("no chain record given, so the spare flip-flops' chains are not checked")
    flops = 0
    for group in groups:
        clock = "pclk" if group == "apb" else "clk"
        for inst in cells[group]:
            name = inst.getName()
            master = inst.getMaster().getName()
            if master.startswith("sg13g2_sdf"):
                flops += 1
                if inst.isDoNotTouch():
                    failures.append(f"{name}: dont_touch, so the tree builder cannot reach it")
                if tie_level(inst.findITerm("D")) != "low":
                    failures.append(f"{name}: D on {tie_level(inst.findITerm('D'))}, planned a low tie")
                if tie_level(inst.findITerm("RESET_B")) != "high":
                    failures.append(f"{name}: RESET_B on {tie_level(inst.findITerm('RESET_B'))}, planned a high tie")
                if domain.get(name) != (clock, False):
                    port, inverted = domain.get(name, ("no port", False))
                    failures.append(f"{name}: clocked by {port}{' inverted' if inverted else ''}, planned {clock}")
                for pin in ("SCD", "SCE"):
                    if inst.findITerm(pin).getNet() is None:
                        failures.append(f"{name}: {pin} not connected")
                if chains_file and recorded.get(name) != clock:
                    chain = f"on a {recorded[name]} chain" if name in recorded else "in no recorded chain"
                    failures.append(f"{name}: {chain}, planned a {clock} chain")
                continue
            if not inst.isDoNotTouch():
                failures.append(f"{name}: {master} is not dont_touch")
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                if master.startswith("sg13g2_antenna"):
                    if iterm.isInputSignal() and iterm.getNet() is not None:
                        failures.append(f"{name}: diode on {iterm.getNet().getName()}, planned unconnected")
                elif iterm.isInputSignal() and tie_level(iterm) != "low":
                    failures.append(f"{name}/{pin}: on {tie_level(iterm)}, planned a low tie")
                elif iterm.isOutputSignal() and iterm.getNet() is not None:
                    net = iterm.getNet()
                    if any(load.isInputSignal() for load in net.getITerms()) or net.getBTerms():
                        failures.append(f"{name}/{pin}: drives {net.getName()}, planned open")

    tie_count = sum(len(ties[group]) for group in groups)
    cell_count = sum(len(cells[group]) for group in groups)
    report("spares", failures, f"{cell_count} spares and {tie_count} ties in {len(groups)} groups, {grid_groups} on "
           f"the {settings['BCR_SPARE_PITCH']} um grid within {farthest:.1f} um of their points, {flops} flip-flops, "
           f"cluster within {largest.get('arbiter', math.nan):.1f} um of u_arbiter, "
           f"pclk group within {largest.get('apb', math.nan):.1f} um of u_apb")


def check_constraints(odb_file, libraries, sdc_files):
    """Each mode's SDC on the database: every name matches, every endpoint is constrained."""
    for mode, sdc in sdc_files.items():
        failures = []
        script = [f"read_liberty {library}" for library in libraries]
        script += [
            f"read_db {odb_file}",
            "set ::empty {}",
            "foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {",
            "  rename $command ::checked_$command",
            "  proc $command {args} [string map [list @ $command] {",
            "    set found [::checked_@ {*}$args]",
            "    if {![llength $found]} { lappend ::empty \"@ $args\" }",
            "    return $found",
            "  }]",
            "}",
            f"if {{[catch {{read_sdc {sdc}}} message]}} {{ puts \"SDC-ERROR $message\" }}",
            "foreach item $::empty { puts \"SDC-EMPTY $item\" }",
            "sta::redirect_string_begin",
            "set clean [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]",
            "set text [sta::redirect_string_end]",
            "puts \"SDC-SETUP $clean\"",
            "puts $text",
        ]
        with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
            handle.write("\n".join(script) + "\n")
        environment = {key: value for key, value in os.environ.items() if key != "BCR_SCAN_FREE"}
        run = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", handle.name], cwd=ROOT,
                             capture_output=True, text=True, env=environment, timeout=1800)
        os.unlink(handle.name)
        output = run.stdout + run.stderr
        setup = re.search(r"SDC-SETUP (\d)", output)
        failures += [line for line in output.splitlines() if line.startswith(("SDC-ERROR", "SDC-EMPTY"))]
        if run.returncode or setup is None:
            failures.append(f"openroad stopped ({run.returncode}): {output.strip().splitlines()[-1:]}")
        elif setup.group(1) != "1":
            text = output.split(setup.group(0), 1)[1]
            failures += [line.strip() for line in text.splitlines() if line.strip()]
        report(f"constraints {mode}", failures, sdc)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--floorplan", help="database at the end of the floorplan step")
    parser.add_argument("--chains", help="chain record written by the stitching step")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--spec", default="doc/plan.rst")
    parser.add_argument("--spares", default="flow/spares.tsv", help="plan of the spare groups")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE")
    parser.add_argument("--damage", help="Tcl applied to the database before the checks")
    parser.add_argument("--global-placement", action="store_true", help="cells are not legalized yet")
    parser.add_argument("--places", help="final layout, on which the spares' places are measured")
    args = parser.parse_args()

    print(f"check_floorplan: {args.odb}")
    names = ["BCR_UTILIZATION", "BCR_ASPECT", "BCR_HALO", "BCR_CHAINS", "BCR_SPARE_PITCH", "BCR_SPARE_CLEARANCE",
             "MAX_ROUTING_LAYER", "SLOW_LIB_FILES"]
    settings = flow_settings(args.config, names)
    sdc_files = {"func": "constraints/bcr_func.sdc", "shift": "constraints/bcr_shift.sdc"}
    sdc_files.update(item.split("=", 1) for item in args.sdc)

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    if args.damage:
        print(f"check_floorplan: applying {args.damage}")
        script = open(args.damage).read()
        outcome = design.evalTclString(f"if {{[catch {{{script}}} message]}} {{ set message }} else {{ list }}")
        if outcome:
            raise RuntimeError(f"{args.damage} failed: {outcome}")

    place_block = None
    if args.places:
        print(f"check_floorplan: spares' places measured on {args.places}")
        place_db = odb.dbDatabase.create()
        odb.read_db(place_db, args.places)
        place_block = place_db.getChip().getBlock()

    floorplan = args.floorplan or os.path.join(os.path.dirname(args.odb), "2_1_floorplan.odb")
    floorplan_db = odb.dbDatabase.create()
    odb.read_db(floorplan_db, floorplan)

    checks = [
        ("outline", lambda: check_outline(block, floorplan_db.getChip().getBlock(), settings)),
        ("macros", lambda: check_pins(block, check_macros(block, block.getDataBase().getTech(),
                                                          spec_floorplan(args.spec), float(settings["BCR_HALO"]),
                                                          not args.global_placement))),
        ("layers", lambda: check_layers(block, settings)),
        ("supply", lambda: check_supply(design, block)),
        ("scan", lambda: check_scan(block, args.chains, int(settings["BCR_CHAINS"]))),
        ("spares", lambda: check_spares(block, spare_plan(os.path.join(ROOT, args.spares)), settings, args.chains,
                                            place_block)),
        ("spare gates", lambda: check_spare_gates(block, not args.global_placement)),
        ("constraints", lambda: check_constraints(os.path.abspath(args.odb), settings["SLOW_LIB_FILES"].split(),
                                                  sdc_files)),
    ]
    for name, check in checks:
        try:
            check()
        except Exception as error:
            report(name, [f"could not run: {type(error).__name__}: {error}"])

    passed = sum(results)
    print(f"check_floorplan: {passed} passed, {len(results) - passed} failed")
    sys.exit(0 if passed == len(results) else 1)


main()
