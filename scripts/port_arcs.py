#!/usr/bin/env python3
# Port arc ranges of a Liberty view

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="ranges of the port arcs in a Liberty view of bcr")
parser.add_argument("liberty", nargs="+", help="Liberty files, one for each corner")
args = parser.parse_args()

# Port groups of the interface table, with the load each output arc is read at
APB_OUTPUTS = ("apb_prdata", "apb_pslverr")
GROUPS = [
    ("pix_*", "setup to clk", lambda pin: pin.startswith("pix_"), "setup_rising", "clk", None),
    ("pix_*", "hold to clk", lambda pin: pin.startswith("pix_"), "hold_rising", "clk", None),
    ("out_*", "clk to output, 30 fF", lambda pin: pin.startswith("out_"), "rising_edge", "clk", 0.030),
    ("APB inputs", "setup to pclk", lambda pin: pin.startswith("apb_") and not pin.startswith(APB_OUTPUTS),
     "setup_rising", "pclk", None),
    ("APB inputs", "hold to pclk", lambda pin: pin.startswith("apb_") and not pin.startswith(APB_OUTPUTS),
     "hold_rising", "pclk", None),
    ("apb_prdata, apb_pslverr", "pclk to output, 15 fF", lambda pin: pin.startswith(APB_OUTPUTS),
     "rising_edge", "pclk", 0.015),
    ("apb_prdata, apb_pslverr", "from an APB input, 15 fF", lambda pin: pin.startswith(APB_OUTPUTS),
     "combinational", "apb_", 0.015),
]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def table_value(body, load):
    # Take a scalar as it is, and read a load table at the given load
    values = numbers(re.search(r'values\(([^)]*)\)', body).group(1))
    index = re.search(r'index_1\(([^)]*)\)', body)
    if index is None:
        return values[0]
    loads = numbers(index.group(1))
    for position in range(len(loads) - 1):
        if loads[position] <= load <= loads[position + 1]:
            share = (load - loads[position]) / (loads[position + 1] - loads[position])
            return values[position] + share * (values[position + 1] - values[position])
    sys.exit(f"port_arcs: FAIL: load {load} outside the table {loads}")


def arcs(path):
    # Split the file into pins, and each pin into its timing groups
    text = open(path).read()
    found = []
    pins = list(re.finditer(r'pin\("([^"]+)"\)', text))
    for number, match in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        body = text[match.end():end]
        for timing in re.split(r"timing\(\)", body)[1:]:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if kind is None:
                sys.exit(f"port_arcs: FAIL: unparsed timing group of {match.group(1)} in {path}")
            tables = re.findall(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w*\)\s*\{([^}]*)\}", timing)
            if not tables:
                sys.exit(f"port_arcs: FAIL: timing group of {match.group(1)} without a table in {path}")
            # The clock tree arcs of a clock pin name no related pin
            found.append((match.group(1), related.group(1) if related else "", kind.group(1), tables))
    return found


# Print the range of each group at each corner
for path in args.liberty:
    every = arcs(path)
    print(f"port_arcs: {path}: {len(every)} timing groups")
    for ports, arc, takes, kind, related, load in GROUPS:
        values = []
        for pin, related_pin, timing_type, tables in every:
            if not takes(pin) or timing_type != kind or not related_pin.startswith(related):
                continue
            values += [table_value(body, load) for name, body in tables]
        if not values:
            sys.exit(f"port_arcs: FAIL: no {arc} arc on {ports} in {path}")
        print(f"port_arcs: {ports:26s} {arc:26s} {min(values):.3f} to {max(values):.3f} ns ({len(values)} values)")

    # Print the clock tree arcs
    for pin, related_pin, timing_type, tables in every:
        if timing_type.endswith("clock_tree_path"):
            rise = [table_value(body, None) for name, body in tables if name == "cell_rise"]
            print(f"port_arcs: {pin:26s} {timing_type:26s} {rise[0]:.3f} ns rising")
