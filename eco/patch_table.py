#!/usr/bin/env python3
# Arbiter patch table

import argparse
import json
import os
import subprocess
import sys
import tempfile


def fail(message):
    print(f"patch_table: FAIL: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"patch_table: {message}", flush=True)


# Read the command line
parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="synthesized netlist of the base revision")
parser.add_argument("--revision", required=True, help="synthesized netlist of the revision")
parser.add_argument("--instance", default="u_arbiter", help="instance of the top that the patch replaces")
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--patch-netlist", help="the instance's module alone, mapped onto the spares, in place of the revision's")
parser.add_argument("--out", required=True)
args = parser.parse_args()
for path in [args.base, args.revision] + args.liberty + ([args.patch_netlist] if args.patch_netlist else []):
    if not os.path.isfile(path):
        fail(f"{path} is missing")


# Read a netlist through Yosys, cells as black boxes with their pin directions
def read_netlist(path):
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "netlist.json")
        commands = [f"read_liberty -lib {library}" for library in args.liberty]
        commands += [f"read_verilog {path}", f"write_json {output}"]
        say(f"reading {path}")
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(output):
            fail(f"yosys could not read {path}: {result.stderr.strip()[-400:]}")
        with open(output) as handle:
            return json.load(handle)["modules"]


def top_module(modules):
    tops = [name for name, module in modules.items() if int(module.get("attributes", {}).get("top", "0"), 2)]
    if len(tops) != 1:
        fail(f"expected one top module, found {tops}")
    return tops[0]


# Name each bit of a module, ports before nets and visible names before hidden ones
def bit_names(module):
    names = {}
    for port, item in module["ports"].items():
        for index, bit in enumerate(item["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, port if len(item["bits"]) == 1 else f"{port}[{index}]")
    for net, item in sorted(module["netnames"].items(), key=lambda pair: pair[1].get("hide_name", 0)):
        for index, bit in enumerate(item["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = net if len(item["bits"]) == 1 else f"{net}[{index}]"
    return names


def is_module(modules, kind):
    return kind in modules and not modules[kind].get("attributes", {}).get("blackbox")


def is_buffer(cell):
    return cell["type"].startswith("sg13g2_buf_")


# Find the loads of one bit as flat instance and pin
# Buffers and module instances are passed through, because the layout flattens
# both and drops synthesis's buffers.
def loads(modules, module_name, bit, prefix, skip=None):
    found = []
    module = modules[module_name]
    for name, cell in module["cells"].items():
        if name == skip:
            continue
        for pin, bits in cell["connections"].items():
            if bit not in bits:
                continue
            if is_module(modules, cell["type"]):
                inner = modules[cell["type"]]
                inner_bit = inner["ports"][pin]["bits"][bits.index(bit)]
                if isinstance(inner_bit, int):
                    found += loads(modules, cell["type"], inner_bit, f"{prefix}{name}/")
                continue
            direction = cell.get("port_directions", {}).get(pin)
            if direction is None:
                fail(f"{cell['type']} has no pin directions; its Liberty was not read")
            if direction != "input":
                continue
            if is_buffer(cell):
                output = [p for p, d in cell["port_directions"].items() if d == "output"][0]
                found += loads(modules, module_name, cell["connections"][output][0], prefix)
            else:
                found.append((f"{prefix}{name}", pin))
    return found


# Find the replaced instance in the base
base = read_netlist(args.base)
base_top = top_module(base)
top = base[base_top]
if args.instance not in top["cells"]:
    fail(f"{base_top} has no instance {args.instance}")
instance = top["cells"][args.instance]
old_module = base[instance["type"]]
top_names = bit_names(top)
old_names = bit_names(old_module)
say(f"base: {args.instance} is {instance['type']} with {len(old_module['cells'])} cells")

rows = []

# List the top net on each input bit
for port, item in old_module["ports"].items():
    if item["direction"] != "input":
        continue
    for index, bit in enumerate(instance["connections"][port]):
        name = port if len(item["bits"]) == 1 else f"{port}[{index}]"
        if isinstance(bit, str):
            rows.append(("input", name, f"const:{bit}"))
        else:
            rows.append(("input", name, top_names[bit]))

# List how the base drives each output, and its loads
# A bit that the base module only passes on from an input, through buffers
# that the flow removed, shares that input's net in the layout, so its loads
# must move to a net of their own.
input_bits = {}
for port, item in old_module["ports"].items():
    if item["direction"] == "input":
        for index, bit in enumerate(item["bits"]):
            input_bits[bit] = port if len(item["bits"]) == 1 else f"{port}[{index}]"
drivers = {}
old_alias = {}
for name, cell in old_module["cells"].items():
    for pin, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(pin) != "output":
            continue
        for bit in bits:
            if isinstance(bit, int):
                drivers[bit] = (f"{args.instance}/{name}", pin)
    if is_buffer(cell):
        output = [p for p, d in cell["port_directions"].items() if d == "output"][0]
        source = [p for p, d in cell["port_directions"].items() if d == "input"][0]
        old_alias[cell["connections"][output][0]] = cell["connections"][source][0]
aliased = set()
for port, item in old_module["ports"].items():
    if item["direction"] != "output":
        continue
    for index, inner_bit in enumerate(item["bits"]):
        name = port if len(item["bits"]) == 1 else f"{port}[{index}]"
        top_bit = instance["connections"][port][index]
        while inner_bit in old_alias:
            inner_bit = old_alias[inner_bit]
        if isinstance(inner_bit, str):
            row = ("output", name, f"const:{inner_bit}", top_names[top_bit])
        elif inner_bit in input_bits:
            row = ("output", name, f"alias:{input_bits[inner_bit]}", top_names[top_bit])
            aliased.add(input_bits[inner_bit])
        elif inner_bit in drivers:
            row = ("output", name, "driven", top_names[top_bit], *drivers[inner_bit])
        else:
            fail(f"base output {name} is neither driven, passed on nor constant")
        rows.append(row)
        for load, pin in loads(base, base_top, top_bit, "", skip=args.instance):
            rows.append(("load", name, load, pin))

# List the loads of each input that an output passes on
# The layout joins both on one net, and every load there must be accounted for.
for port, item in old_module["ports"].items():
    if item["direction"] != "input":
        continue
    for index, bit in enumerate(instance["connections"][port]):
        name = port if len(item["bits"]) == 1 else f"{port}[{index}]"
        if isinstance(bit, str) or name not in aliased:
            continue
        for load, pin in loads(base, base_top, bit, ""):
            if not load.startswith(f"{args.instance}/"):
                rows.append(("input_load", name, load, pin))

# List the base instance's cells as the layout names them
for name, cell in old_module["cells"].items():
    rows.append(("old", f"{args.instance}/{name}", cell["type"]))

# Read the revision's instance
revision = read_netlist(args.revision)
revision_top = revision[top_module(revision)]
if args.instance not in revision_top["cells"]:
    fail(f"the revision's top has no instance {args.instance}")
new_type = revision_top["cells"][args.instance]["type"]
new_module = revision[new_type]

# Take the module from the spare mapping where one is given
if args.patch_netlist:
    patch = read_netlist(args.patch_netlist)
    modules = [name for name in patch if is_module(patch, name)]
    if len(modules) != 1:
        fail(f"{args.patch_netlist} holds modules {modules}, one expected")
    revision = patch
    new_module = patch[modules[0]]
if sorted(new_module["ports"]) != sorted(old_module["ports"]):
    fail(f"ports differ: base {sorted(old_module['ports'])}, revision {sorted(new_module['ports'])}")
for port, item in new_module["ports"].items():
    if len(item["bits"]) != len(old_module["ports"][port]["bits"]):
        fail(f"port {port} changed width")
new_names = bit_names(new_module)
port_bits = {}
for port, item in sorted(new_module["ports"].items(), key=lambda pair: pair[1]["direction"] != "input"):
    for index, bit in enumerate(item["bits"]):
        if isinstance(bit, int):
            port_bits.setdefault(bit, port if len(item["bits"]) == 1 else f"{port}[{index}]")


def reference(bit):
    if isinstance(bit, str):
        return f"const:{bit}"
    if bit in port_bits:
        return f"port:{port_bits[bit]}"
    return f"net:{new_names[bit]}"


# Drop the buffers of synthesis, as the flow does
# A buffer that drives an output port from a net of the module stays, since
# the port needs a driver. An output that only passes on an input or a
# constant is listed as such.
input_ports = [port for port, item in new_module["ports"].items() if item["direction"] == "input"]
buffers = {}
for name, cell in new_module["cells"].items():
    if is_buffer(cell):
        output = [p for p, d in cell["port_directions"].items() if d == "output"][0]
        source = [p for p, d in cell["port_directions"].items() if d == "input"][0]
        buffers[cell["connections"][output][0]] = (name, cell["connections"][source][0])


def resolve(bit):
    while bit in buffers:
        bit = buffers[bit][1]
    return bit


def passes_on(bit):
    return isinstance(bit, str) or port_bits.get(bit, "").split("[")[0] in input_ports


dropped = set()
alias = {}
for bit, (name, source) in buffers.items():
    if bit in port_bits and not passes_on(resolve(bit)):
        continue
    dropped.add(name)
    alias[bit] = source
for port, item in new_module["ports"].items():
    if item["direction"] != "output":
        continue
    for index, bit in enumerate(item["bits"]):
        name = port if len(item["bits"]) == 1 else f"{port}[{index}]"
        if passes_on(resolve(bit)):
            rows.append(("new_output", name, reference(resolve(bit))))


# List every cell and pin of the revision
count = 0
for name, cell in new_module["cells"].items():
    if is_module(revision, cell["type"]):
        fail(f"the revision's {args.instance} holds a module instance {name}")
    if name in dropped:
        continue
    rows.append(("cell", f"{args.instance}/{name}", cell["type"]))
    count += 1
    for pin, bits in cell["connections"].items():
        if len(bits) != 1:
            fail(f"{name}/{pin} has {len(bits)} bits")
        bit = bits[0]
        while bit in alias:
            bit = alias[bit]
        rows.append(("pin", f"{args.instance}/{name}", pin, reference(bit)))
say(f"revision: {args.instance} is {new_type} with {count} cells, {len(alias)} buffers dropped")

# Write the table
with open(args.out, "w") as handle:
    for row in rows:
        handle.write("\t".join(row) + "\n")
say(f"{len(rows)} rows written to {args.out}")
