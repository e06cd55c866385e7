#!/usr/bin/env python3
# Hand-off view check

import argparse
import os
import re
import subprocess
import sys

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
OUTPUT_LOAD = 0.030
SLACK_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "port_slacks.tcl")
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")


# Stop on a failed check
def fail(path, message):
    print(f"check_view: FAIL: {path}: {message}", flush=True)
    sys.exit(1)


# Run a short Tcl script in OpenROAD or OpenSTA
def run_tool(path, command, script):
    result = subprocess.run(command + ["-no_init", "-exit", "/dev/stdin"], input=script,
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    errors = [line for line in output.splitlines() if line.startswith(("[ERROR", "Error"))]
    if result.returncode != 0 or errors:
        fail(path, f"{command[0]} cannot read it: {(errors or output.splitlines()[-1:] or ['no output'])[0]}")
    return output


# Read a text view that must exist and hold something
def read_text(path):
    if not os.path.isfile(path):
        fail(path, "missing")
    if os.path.getsize(path) == 0:
        fail(path, "empty")
    with open(path, errors="replace") as handle:
        return handle.read()


# Read the port bits of module bcr and count its cells
def netlist_ports(path):
    text = read_text(path)
    module = re.search(r"^module\s+bcr\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        fail(path, "no complete module bcr")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(2), re.M):
        for name in (item.strip() for item in names.split(",")):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    listed = [item.strip() for item in module.group(1).split(",")]
    bases = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if not ports or sorted(listed) != sorted(bases):
        fail(path, "the port list and the port declarations differ")
    cells = len(re.findall(r"^\s*(?:sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", module.group(2), re.M))
    return ports, cells


# Check the netlist's ports and cells
def check_verilog(args):
    ports, cells = netlist_ports(args.file)
    if cells == 0:
        fail(args.file, "no cell instances")
    inputs = sum(1 for direction in ports.values() if direction == "input")
    print(f"check_view: netlist {args.file}: module bcr, {len(ports)} port bits "
          f"({inputs} in, {len(ports) - inputs} out), {cells} cells")


# Check the abstract's outline, pins, supply straps and obstructions
def check_lef(args):
    text = read_text(args.file)
    macro = re.search(r"^MACRO\s+bcr\s*$(.*?)^END\s+bcr\s*$", text, re.S | re.M)
    if not macro:
        fail(args.file, "no complete MACRO bcr")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size or "CLASS BLOCK" not in body:
        fail(args.file, "no SIZE or CLASS BLOCK")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"USE\s+(\w+)", pin)
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        shapes = []
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", pin):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
                shapes.append((layer, *map(float, rect)))
        if not use or not direction or not shapes:
            fail(args.file, f"pin {name} lacks USE, DIRECTION or a shape")
        pins[name] = (use.group(1), direction.group(1), shapes)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    blocked = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))) if obstruction else set()

    # Match the signal pins to the netlist's ports, on Metal2 or Metal3 at the edge
    ports, _ = netlist_ports(args.netlist)
    signals = {name: pin for name, pin in pins.items() if pin[0] not in ("POWER", "GROUND")}
    if set(signals) != set(ports):
        missing = sorted(set(ports) - set(signals))[:5]
        extra = sorted(set(signals) - set(ports))[:5]
        fail(args.file, f"{len(signals)} signal pins against {len(ports)} netlist ports "
                        f"(missing {missing}, extra {extra})")
    edges = {"west": 0, "east": 0, "south": 0, "north": 0}
    for name, (use, direction, shapes) in signals.items():
        if direction.lower() != ports[name]:
            fail(args.file, f"pin {name} is {direction}, the netlist says {ports[name]}")
        for layer, left, bottom, right, top in shapes:
            if layer not in ("Metal2", "Metal3"):
                fail(args.file, f"pin {name} on {layer}")
            touching = [edge for edge, hit in (("west", left <= 0), ("east", right >= width),
                                               ("south", bottom <= 0), ("north", top >= height)) if hit]
            if not touching:
                fail(args.file, f"pin {name} is not on the outline")
            edges[touching[0]] += 1

    # Find the VDD and VSS straps on TopMetal1 over the whole height
    supplies = {name: pin for name, pin in pins.items() if pin[0] in ("POWER", "GROUND")}
    if sorted((name, pin[0]) for name, pin in supplies.items()) != [("VDD", "POWER"), ("VSS", "GROUND")]:
        fail(args.file, f"supply pins {sorted(supplies)}, VDD (POWER) and VSS (GROUND) expected")
    straps = {}
    for name, (use, direction, shapes) in supplies.items():
        layers = {shape[0] for shape in shapes}
        if layers != {SUPPLY_LAYER}:
            fail(args.file, f"{name} on {sorted(layers)}, {SUPPLY_LAYER} expected")
        straps[name] = sorted(shape[1] for shape in shapes if shape[2] <= 0 and shape[4] >= height)
        if not straps[name]:
            fail(args.file, f"{name} has no strap over the whole height")

    # Look for obstructions on every routing layer of the block, and none on the chip's layer
    if not set(SIGNAL_LAYERS) <= blocked:
        fail(args.file, f"obstructions on {sorted(blocked)}, {SIGNAL_LAYERS} expected")
    if CHIP_LAYER in blocked or CHIP_LAYER in text.split("MACRO", 1)[1]:
        fail(args.file, f"{CHIP_LAYER} is used, though it belongs to the chip")

    # Read it in OpenROAD after the technology
    output = run_tool(args.file, ["openroad"], f"read_lef {{{TECH_LEF}}}\nread_lef {{{args.file}}}\n"
                      "set master [[ord::get_db] findMaster bcr]\n"
                      "puts \"lef_pins [llength [$master getMTerms]] [$master getWidth] [$master getHeight]\"\n")
    read = re.search(r"^lef_pins (\d+) (\d+) (\d+)", output, re.M)
    if not read or int(read.group(1)) != len(pins) or abs(int(read.group(2)) / 1000 - width) > 0.001:
        fail(args.file, f"OpenROAD reads another macro: {read.group(0) if read else 'none'}")

    pitch = (straps["VDD"][1] - straps["VDD"][0]) if len(straps["VDD"]) > 1 else 0.0
    print(f"check_view: LEF {args.file}: {width} x {height} um, {len(signals)} signal pins "
          f"= {len(ports)} netlist ports (west {edges['west']}, east {edges['east']}, "
          f"south {edges['south']}, north {edges['north']}); VDD {len(straps['VDD'])} and VSS "
          f"{len(straps['VSS'])} straps on {SUPPLY_LAYER}, VDD pitch {pitch:.2f} um; "
          f"obstructions on {', '.join(sorted(blocked))}")


# Read the pins of cell bcr with their timing groups
def liberty_cell(path, netlist):
    text = read_text(path)
    library = re.search(r"^library\s*\((\S+?)\)", text, re.M)
    cell = re.search(r"^\s*cell\s*\(\"?bcr\"?\)\s*\{", text, re.M)
    if not library or not cell or text.count("{") != text.count("}"):
        fail(path, "no library, no cell bcr, or unbalanced groups")
    pins = {}
    current = None
    group = None
    for line in text[cell.end():].splitlines():
        bus = re.match(r"\s*bus\(\"?([^\")]+)\"?\)", line)
        pin = re.match(r"\s*pin\(\"?([^\")]+)\"?\)", line)
        if bus:
            current = None
        elif pin:
            current = pin.group(1)
            pins[current] = {"clock": False, "arcs": []}
        elif current is None:
            continue
        elif re.match(r"\s*clock\s*:\s*true", line):
            pins[current]["clock"] = True
        elif re.match(r"\s*timing\(\)", line):
            group = {"related": None, "type": "combinational", "tables": {}}
            pins[current]["arcs"].append(group)
        elif group is not None:
            related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", line)
            kind = re.search(r"timing_type\s*:\s*(\w+)", line)
            table = re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(", line)
            index = re.search(r"index_1\(\"([^)]*)\"\)", line)
            values = re.search(r"values\(\"([^)]*)\"\)", line)
            if related:
                group["related"] = related.group(1)
            elif kind:
                group["type"] = kind.group(1)
            elif table:
                group["table"] = table.group(1)
                group["index"] = []
            elif index and "table" in group:
                group["index"] = [float(item) for item in re.split(r"[\s,\"]+", index.group(1)) if item]
            elif values and "table" in group:
                numbers = [float(item) for item in re.split(r"[\s,\"]+", values.group(1)) if item]
                group["tables"][group.pop("table")] = (group.pop("index"), numbers)
    ports, _ = netlist_ports(netlist)
    if set(pins) != set(ports):
        missing = sorted(set(ports) - set(pins))[:5]
        fail(path, f"{len(pins)} pins against {len(ports)} netlist ports (missing {missing})")
    return library.group(1), pins


# Read one arc's value, from a scalar or from a load table at a load in pF
def arc_value(pins, pin, kind, related, table, path, load=None):
    for arc in pins.get(pin, {"arcs": []})["arcs"]:
        if arc["type"] == kind and arc["related"] == related and table in arc["tables"]:
            index, values = arc["tables"][table]
            if len(values) == 1:
                return values[0]
            if load is None or len(index) != len(values) or not index[0] <= load <= index[-1]:
                fail(path, f"the {kind} table at {pin} cannot be read at {load} pF")
            for step in range(len(index) - 1):
                if index[step] <= load <= index[step + 1]:
                    share = (load - index[step]) / (index[step + 1] - index[step])
                    return values[step] + share * (values[step + 1] - values[step])
    fail(path, f"no {kind} arc at {pin}" + (f" from {related}" if related else ""))


# Check the model's pins, clocks, setup and clock-to-output arcs
def check_liberty(args):
    library, pins = liberty_cell(args.file, args.netlist)
    clocks = sorted(name for name, pin in pins.items() if pin["clock"])
    if clocks != ["clk", "pclk"]:
        fail(args.file, f"clock pins {clocks}, clk and pclk expected")

    # Read it in OpenSTA
    output = run_tool(args.file, ["sta"], f"read_liberty {{{args.file}}}\n"
                      f"puts \"liberty_ports [llength [get_lib_pins {library}/bcr/*]]\"\n")
    read = re.search(r"^liberty_ports (\d+)", output, re.M)
    if not read or int(read.group(1)) == 0:
        fail(args.file, "OpenSTA finds no port of bcr")

    counts = {}
    for pin in pins.values():
        for arc in pin["arcs"]:
            counts[arc["type"]] = counts.get(arc["type"], 0) + 1
    figures = {
        "insertion": (arc_value(pins, "clk", "min_clock_tree_path", None, "cell_rise", args.file),
                      arc_value(pins, "clk", "max_clock_tree_path", None, "cell_rise", args.file)),
        "setup": arc_value(pins, "pix_data[0]", "setup_rising", "clk", "rise_constraint", args.file),
        "hold": arc_value(pins, "pix_data[0]", "hold_rising", "clk", "rise_constraint", args.file),
        "output": arc_value(pins, "out_valid", "rising_edge", "clk", "cell_rise", args.file, OUTPUT_LOAD),
    }
    print(f"check_view: Liberty {args.file}: library {library}, {len(pins)} pins, clocks {', '.join(clocks)}; "
          f"arcs {', '.join(f'{count} {kind}' for kind, count in sorted(counts.items()))}")
    print(f"check_view: Liberty {args.file}: clk tree {figures['insertion'][0]:.3f} to "
          f"{figures['insertion'][1]:.3f} ns; pix_data[0] setup {figures['setup']:.3f} ns, "
          f"hold {figures['hold']:.3f} ns; clk to out_valid {figures['output']:.3f} ns at {OUTPUT_LOAD * 1000:.0f} fF")

    # Compare the clock-to-output with a slower corner's
    if args.slower:
        _, slow_pins = liberty_cell(args.slower, args.netlist)
        slow = arc_value(slow_pins, "out_valid", "rising_edge", "clk", "cell_rise", args.slower, OUTPUT_LOAD)
        if not figures["output"] < slow:
            fail(args.file, f"clk to out_valid {figures['output']:.3f} ns is not below "
                            f"{slow:.3f} ns in {args.slower}")
        print(f"check_view: Liberty {args.file}: clk to out_valid {figures['output']:.3f} ns, "
              f"below {slow:.3f} ns in {args.slower}")


# Check the parasitics' header and nets
def check_spef(args):
    if not os.path.isfile(args.file) or os.path.getsize(args.file) == 0:
        fail(args.file, "missing or empty")
    with open(args.file, errors="replace") as handle:
        head = handle.read(4096)
    if not head.startswith("*SPEF") or not re.search(r'^\*DESIGN\s+"bcr"', head, re.M):
        fail(args.file, "no SPEF header for design bcr")
    units = re.search(r"^\*C_UNIT\s+(\S+\s+\S+)", head, re.M)
    nets = ends = 0
    with open(args.file, errors="replace") as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
            elif line.startswith("*END"):
                ends += 1
    if nets == 0 or nets != ends:
        fail(args.file, f"{nets} nets and {ends} ends")
    print(f"check_view: SPEF {args.file}: design bcr, {nets} nets, capacitance unit "
          f"{units.group(1) if units else 'unknown'}")


# Check that the constraints are complete Tcl and create the mode's clocks
def check_sdc(args):
    text = read_text(args.file)
    complete = subprocess.run(["tclsh"], input=f"set file [open {{{args.file}}}]\nputs [info complete [read $file]]\n",
                              capture_output=True, text=True)
    if complete.stdout.strip() != "1":
        fail(args.file, "not complete Tcl")
    commands = [line.split("#", 1)[0].strip() for line in text.splitlines()]
    clocks = sorted(re.findall(r"create_clock\s+-name\s+(\S+)", "\n".join(commands)))
    if clocks != sorted(args.clocks):
        fail(args.file, f"clocks {clocks}, {sorted(args.clocks)} expected")
    if args.no_driver and any(command.startswith("set_driving_cell") for command in commands):
        fail(args.file, "set_driving_cell is still there")
    if args.standalone:
        for number, command in enumerate(commands, 1):
            words = re.findall(r"[\w:]+", command)
            if words[:1] in (["source"], ["if"], ["proc"]) or "env" in words or "::env" in command or "$" in command:
                fail(args.file, f"line {number} is not stand-alone: {command}")
    print(f"check_view: SDC {args.file}: clocks {', '.join(clocks)}, {sum(1 for c in commands if c)} commands")


# Time the ports with the views alone and compare with the project's constraints on the layout
def check_ports(args):
    read_text(args.file)
    expected = {}
    for line in read_text(args.slacks).splitlines()[1:]:
        port, setup, hold = line.split("\t")
        expected[port] = (setup, hold)
    if not expected:
        fail(args.slacks, "no port slacks")
    script = "".join(f"read_liberty {{{library}}}\n" for library in args.libs)
    script += f"""read_verilog {{{args.netlist}}}
link_design bcr
read_spef {{{args.spef}}}
read_sdc {{{args.file}}}
source {{{SLACK_SCRIPT}}}
write_port_slacks /dev/stdout
"""
    output = run_tool(args.file, ["sta"], script)
    warnings = [line for line in output.splitlines() if line.startswith("Warning")]
    if warnings:
        fail(args.file, f"{len(warnings)} warnings reading the views, the first: {warnings[0]}")
    found = {}
    for port, setup, hold in re.findall(r"^(\S+)\t(\S+)\t(\S+)$", output, re.M):
        found[port] = (setup, hold)
    missing = sorted(set(expected) - set(found))
    if missing:
        fail(args.file, f"{len(missing)} ports not timed, the first {missing[:3]}")
    worst = (0.0, "")
    for port, pair in expected.items():
        for kind, want, got in zip(("setup", "hold"), pair, found[port]):
            if (want == "-") != (got == "-"):
                fail(args.file, f"{port} {kind}: {got} here, {want} with the project's constraints")
            if want != "-" and abs(float(got) - float(want)) > worst[0]:
                worst = (abs(float(got) - float(want)), f"{port} {kind} {got} against {want}")
    if worst[0] > args.tolerance:
        fail(args.file, f"port slack differs by {worst[0]:.4f} ns ({worst[1]} ns)")
    timed = sum(1 for pair in expected.values() if pair != ("-", "-"))
    print(f"check_view: SDC {args.file}: {timed} of {len(expected)} ports timed with the views alone, "
          f"every slack within {worst[0] * 1000:.1f} ps of the project's constraints on the layout")


# Check the layout's top cell, size and macros
def check_gds(args):
    if not os.path.isfile(args.file) or os.path.getsize(args.file) == 0:
        fail(args.file, "missing or empty")
    with open(args.file, "rb") as handle:
        if handle.read(4) != b"\x00\x06\x00\x02":
            fail(args.file, "no GDSII header record")
    import klayout.db
    layout = klayout.db.Layout()
    try:
        layout.read(args.file)
    except RuntimeError as error:
        fail(args.file, f"cannot be read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["bcr"]:
        fail(args.file, f"top cells {tops}, bcr expected")
    top = layout.top_cells()[0]
    box = top.dbbox()
    macros = {}
    for instance in top.each_inst():
        child = layout.cell(instance.cell_index)
        if child.name.startswith("RM_IHPSG13"):
            if child.bbox().empty() or child.is_empty():
                fail(args.file, f"{child.name} has no layout")
            macros[child.name] = macros.get(child.name, 0) + 1
    if sum(macros.values()) != args.macros:
        fail(args.file, f"{sum(macros.values())} SRAM macros, {args.macros} expected")
    if args.lef:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read_text(args.lef))
        if not size or abs(box.width() - float(size.group(1))) > 0.01 or abs(box.height() - float(size.group(2))) > 0.01:
            fail(args.file, f"{box.width()} x {box.height()} um, unlike the LEF's SIZE")
    print(f"check_view: GDS {args.file}: top cell bcr, {box.width()} x {box.height()} um, "
          f"{layout.cells()} cells, {sum(macros.values())} SRAM macros")


# Read the command line
parser = argparse.ArgumentParser()
kinds = parser.add_subparsers(dest="kind", required=True)
for kind, function in (("gds", check_gds), ("lef", check_lef), ("liberty", check_liberty),
                       ("netlist", check_verilog), ("spef", check_spef), ("sdc", check_sdc),
                       ("ports", check_ports)):
    command = kinds.add_parser(kind)
    command.add_argument("file")
    command.set_defaults(function=function)
    if kind in ("lef", "liberty"):
        command.add_argument("--netlist", required=True)
    if kind == "liberty":
        command.add_argument("--slower", help="the Liberty of a slower corner")
    if kind == "sdc":
        command.add_argument("--clocks", nargs="+", required=True)
        command.add_argument("--no-driver", action="store_true")
        command.add_argument("--standalone", action="store_true",
                             help="no source, branch, procedure, variable or environment")
    if kind == "ports":
        command.add_argument("--netlist", required=True)
        command.add_argument("--spef", required=True)
        command.add_argument("--libs", nargs="+", required=True)
        command.add_argument("--slacks", required=True, help="port slacks with the project's constraints")
        command.add_argument("--tolerance", type=float, default=0.010)
    if kind == "gds":
        command.add_argument("--macros", type=int, required=True)
        command.add_argument("--lef")
args = parser.parse_args()
args.function(args)
