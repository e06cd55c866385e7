#!/usr/bin/env python3
"""RTL clock gates against their registers' loads"""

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
BUILD = Path("build/gate_check")
MONITOR = Path("tests/gate_check/monitor.sv")
CEILINGS = Path("tests/cases/gate_check/ceilings.tsv")
KIT = "$PDK_ROOT/ihp-sg13g2/libs.ref"
STDCELL_LIB = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
GATE_CELL = "sg13g2_slgcp_1"
FLOPS = {"$dff", "$dffe", "$adff", "$adffe"}
COLUMNS = ["gate", "clock", "registers", "opens_max", "needless_max", "loads_min", "refused_max"]

# Seconds allowed to each tool
ELABORATE_LIMIT = 300
BUILD_LIMIT = 1200
RUN_LIMIT = 600


class CheckError(Exception):
    pass


def say(text):
    print(f"gate_check: {text}", flush=True)


def tool(command, log, limit):
    """Run a tool with its output in log; raise on a failure or a time-out."""
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=limit)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {limit} s; see {log}")
    if result.returncode:
        raise CheckError(f"{command[0]} failed with status {result.returncode}; see {log}")


def elaborate(files):
    """The design as Yosys reads it, flat, with each register's own enable split out."""
    kit = os.path.expandvars(KIT)
    libraries = [os.path.expandvars(STDCELL_LIB),
                 f"{kit}/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib",
                 f"{kit}/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"]
    for path in libraries + files:
        if not Path(path).is_file() and not (ROOT / path).is_file():
            raise CheckError(f"{path} is missing")
    netlist = BUILD / "bcr_flat.v"
    table = BUILD / "bcr_flat.json"
    for old in (netlist, table):
        old.unlink(missing_ok=True)
    script = (f"read_liberty -lib {' '.join(libraries)}; read_slang -DFUNCTIONAL {' '.join(files)} --top bcr; "
              "proc; opt_expr; opt_clean; opt_dff -nosdff; bwmuxmap; demuxmap; opt_clean; "
              f"write_json {table}; write_verilog -norename -noattr {netlist}")
    tool(["yosys", "-q", "-p", script], BUILD / "elaborate.log", ELABORATE_LIMIT)
    if not netlist.is_file() or not table.is_file():
        raise CheckError(f"Yosys wrote no netlist; see {BUILD / 'elaborate.log'}")
    return netlist, json.loads(table.read_text())


class Names:
    """Verilog names of the flat netlist's bits."""

    def __init__(self, module):
        self.bits = {}
        self.scalars = set()
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], item[0])):
            offset = net.get("offset", 0)
            width = len(net["bits"])
            for i, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.bits:
                    index = offset + width - 1 - i if net.get("upto") else offset + i
                    self.bits[bit] = (name, index, not net["hide_name"])
                    if width == 1 and not offset:
                        self.scalars.add(name)

    def expression(self, bits):
        """A concatenation of the bits, most significant first, with runs of one net as part-selects."""
        parts = []
        for bit in reversed(bits):
            if isinstance(bit, str):
                parts.append([None, f"1'b{bit}"])
                continue
            name, index, _ = self.bits[bit]
            if parts and parts[-1][0] == name and parts[-1][3] == index + 1:
                parts[-1][3] = index
            else:
                parts.append([name, None, index, index])
        text = []
        for part in parts:
            if part[0] is None:
                text.append(part[1])
            elif part[0] in self.scalars:
                text.append(f"\\{part[0]} ")
            elif part[2] == part[3]:
                text.append(f"\\{part[0]} [{part[2]}]")
            else:
                text.append(f"\\{part[0]} [{part[2]}:{part[3]}]")
        return text[0] if len(text) == 1 else "{" + ", ".join(text) + "}"

    def register(self, bits):
        """Public register names of the bits, as name[high:low]."""
        spans = collections.defaultdict(list)
        for bit in bits:
            if isinstance(bit, int) and bit in self.bits and self.bits[bit][2]:
                spans[self.bits[bit][0]].append(self.bits[bit][1])
        return [f"{name}[{max(indices)}:{min(indices)}]" if len(indices) > 1 else f"{name}[{indices[0]}]"
                for name, indices in spans.items()]


def parameter(cell, name):
    return int(str(cell["parameters"][name]), 2)


def banks(design):
    """Each RTL gate with the registers on its gated clock."""
    module = design["modules"].get("bcr")
    if module is None:
        raise CheckError("the elaborated design has no module bcr")
    ports = {name: port["bits"][0] for name, port in module["ports"].items() if len(port["bits"]) == 1}
    clocks = {ports.get("clk"): "clk", ports.get("pclk"): "pclk"}
    gates = {}
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] == GATE_CELL:
            if not name.endswith(".u_cell"):
                raise CheckError(f"{GATE_CELL} {name} is not the cell of a bcr_clock_gate")
            clock = clocks.get(cell["connections"]["CLK"][0])
            if clock is None:
                raise CheckError(f"{name} is clocked by neither clk nor pclk")
            gates[cell["connections"]["GCLK"][0]] = {"name": name[:-len(".u_cell")], "cell": cell, "clock": clock,
                                                     "flops": []}
    if not gates:
        raise CheckError(f"the elaborated design has no {GATE_CELL}")

    # Every load of a gated clock must be a flip-flop's clock pin
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if bit not in gates or (cell["type"] == GATE_CELL and pin == "GCLK"):
                    continue
                gate = gates[bit]["name"]
                if cell["type"] not in FLOPS or pin != "CLK":
                    raise CheckError(f"the clock of {gate} reaches {cell['type']} {name} pin {pin}, which the "
                                     f"check does not read")
                if parameter(cell, "CLK_POLARITY") != 1:
                    raise CheckError(f"{name} on the clock of {gate} takes the falling edge")
                gates[bit]["flops"].append(cell)
    for gate in gates.values():
        if not gate["flops"]:
            raise CheckError(f"{gate['name']} clocks no register")
    return module, sorted(gates.values(), key=lambda gate: gate["name"])


def instrument(netlist, module, gates):
    """Add the monitor's nets to the flat netlist: gate open, a register changes, a register is enabled, a
    register with an enable of its own changes, reset."""
    names = Names(module)
    count = len(gates)
    lines = ["", "  // Nets of the clock gate monitor"]
    for net in ("open", "change", "enabled", "held", "reset"):
        lines.append(f"  wire [{count - 1}:0] gate_check_{net};")
    for i, gate in enumerate(gates):
        pins = gate["cell"]["connections"]
        change, enabled, held, reset = [], [], ["1'b0"], ["1'b0"]
        for flop in gate["flops"]:
            flop_pins = flop["connections"]
            differs = f"({names.expression(flop_pins['D'])} != {names.expression(flop_pins['Q'])})"
            if "EN" in flop_pins:
                enable = f"({names.expression(flop_pins['EN'])} == 1'b{parameter(flop, 'EN_POLARITY')})"
                change.append(f"({enable} && {differs})")
                enabled.append(enable)
                held.append(change[-1])
            else:
                change.append(differs)
                enabled.append("1'b1")
            if "ARST" in flop_pins:
                reset.append(f"({names.expression(flop_pins['ARST'])} == 1'b{parameter(flop, 'ARST_POLARITY')})")

        # Take a register without an enable of its own as enabled in every cycle
        if "1'b1" in enabled:
            enabled = ["1'b1"]
        lines.append(f"  // {gate['name']}")
        lines.append(f"  assign gate_check_open[{i}] = {names.expression(pins['GATE'])} | "
                     f"{names.expression(pins['SCE'])};")
        lines.append(f"  assign gate_check_change[{i}] = {' || '.join(change)};")
        lines.append(f"  assign gate_check_enabled[{i}] = {' || '.join(enabled)};")
        lines.append(f"  assign gate_check_held[{i}] = {' || '.join(held)};")
        lines.append(f"  assign gate_check_reset[{i}] = {' || '.join(reset)};")
        registers = [bit for flop in gate["flops"] for bit in flop["connections"]["Q"]]
        gate["registers"] = len(registers)
        gate["names"] = names.register(registers)
        gate["own_enable"] = sum(len(flop["connections"]["Q"]) for flop in gate["flops"] if "EN" in flop["connections"])

    text = netlist.read_text()
    end = text.rfind("endmodule")
    if end < 0 or len(re.findall(r"^module ", text, re.M)) != 1:
        raise CheckError(f"{netlist} is not one flat module")
    monitored = BUILD / "bcr_monitored.v"
    monitored.write_text(text[:end] + "\n".join(lines) + "\n" + text[end:])
    on_pclk = "".join("1" if gate["clock"] == "pclk" else "0" for gate in reversed(gates))
    bind = BUILD / "bind.sv"
    bind.write_text(f"bind bcr_tb gate_check_monitor #(.Gates({count}), .OnPclk({count}'b{on_pclk})) "
                    "gate_check_monitor ();\n")
    return monitored, bind


def build(design, monitored, bind, jobs):
    """Verilate the testbench around the monitored netlist."""
    kit = os.path.expandvars(KIT) + "/sg13g2_sram/verilog"
    sources = ["tb/kit_cells.sv", f"{kit}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               f"{kit}/RM_IHPSG13_1P_1024x64_c2_bm_bist.v", f"{kit}/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
               str(monitored), *design["bench"]["files"], str(MONITOR), str(bind)]
    for path in sources:
        if not (ROOT / path).is_file():
            raise CheckError(f"{path} is missing")
    binary = BUILD / "obj" / "bench"
    binary.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "-j", str(jobs), "-DFUNCTIONAL", "--top-module", design["bench"]["top"], "--Mdir", str(BUILD / "obj"),
               "-o", "bench", *sources]
    tool(command, BUILD / "build.log", BUILD_LIMIT)
    if not binary.is_file():
        raise CheckError(f"Verilator built no bench; see {BUILD / 'build.log'}")
    return binary


def run(binary, plusargs, period, count):
    """One bench run; returns its name, its verdict, its edges and each gate's counts."""
    name = "_".join(re.sub(r"\W", "", word.split("=")[-1]) for word in shlex.split(plusargs))
    log = BUILD / f"{name}.log"
    try:
        tool([str(binary), *shlex.split(plusargs), f"+period_ns={period}"], log, RUN_LIMIT)
        verdict = None
    except CheckError as error:
        verdict = str(error)
    text = log.read_text() if log.is_file() else ""
    verdicts = re.findall(r"^BENCH (?:PASS|FAIL).*", text, re.M)
    if verdict is None and verdicts != ["BENCH PASS"]:
        verdict = f"run {plusargs} did not pass ({verdicts[-1] if verdicts else 'no verdict'}); see {log}"

    # Read the monitor's lines, which a failed run may still print
    counts, edges = {}, None
    for line in text.splitlines():
        if not line.startswith("gate_check:"):
            continue
        gate = re.fullmatch(r"gate_check: gate (\d+) opens (\d+) loads (\d+) same (\d+) idle (\d+) refused (\d+)",
                            line)
        total = re.fullmatch(r"gate_check: edges clk (\d+) pclk (\d+) gates (\d+)", line)
        if gate and int(gate[1]) < count:
            counts[int(gate[1])] = [int(field) for field in gate.groups()[1:]]
        elif total and int(total[3]) == count:
            edges = (int(total[1]), int(total[2]))
        else:
            raise CheckError(f"run {plusargs}: cannot read '{line}' in {log}")
    if edges is None or sorted(counts) != list(range(count)):
        raise CheckError(f"run {plusargs}: the monitor reported {len(counts)} of {count} gates; "
                         f"{verdict or 'see ' + str(log)}")
    return name, verdict, edges, counts


def simulator():
    """Verilator's version, which the random runs' stimulus depends on."""
    try:
        result = subprocess.run(["verilator", "--version"], capture_output=True, text=True, timeout=60)
    except FileNotFoundError:
        raise CheckError("verilator is not installed")
    version = result.stdout.strip()
    if result.returncode or not version.startswith("Verilator"):
        raise CheckError(f"verilator --version gives '{version}'")
    return version


def read_ceilings():
    """The committed figures by gate name, with the simulator and runs that gave them."""
    if not CEILINGS.is_file():
        raise CheckError(f"{CEILINGS} is missing; write it with scripts/gate_check.py --write")
    ceilings, settings = {}, {}
    for number, line in enumerate(CEILINGS.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields == COLUMNS:
            continue
        if len(fields) == 2 and fields[0] in ("simulator", "runs"):
            settings[fields[0]] = fields[1]
        elif len(fields) == len(COLUMNS) and all(field.isdigit() for field in fields[2:]):
            ceilings[fields[0]] = {"clock": fields[1], **{column: int(field) for column, field in
                                                          zip(COLUMNS[2:], fields[2:])}}
        else:
            raise CheckError(f"{CEILINGS} line {number} cannot be read: '{line}'")
    if not ceilings or sorted(settings) != ["runs", "simulator"]:
        raise CheckError(f"{CEILINGS} lacks its gates, simulator or runs")
    return ceilings, settings


def write_ceilings(gates, totals, version, plusargs):
    CEILINGS.parent.mkdir(parents=True, exist_ok=True)
    text = ["# Figures of each RTL clock gate, summed over the bench runs of design.json",
            "# Generated by scripts/gate_check.py --write, do not edit.",
            "# The random runs' stimulus depends on the simulator's version, so the figures hold for it alone.",
            f"simulator\t{version}",
            f"runs\t{' ; '.join(plusargs)}",
            "\t".join(COLUMNS)]
    for gate, (opens, loads, same, idle, refused) in zip(gates, totals):
        text.append("\t".join(str(field) for field in (gate["name"], gate["clock"], gate["registers"], opens,
                                                        same + idle, loads, refused)))
    CEILINGS.write_text("\n".join(text) + "\n")
    say(f"wrote {CEILINGS} with {len(gates)} gates")


def judge(gates, totals, ceilings):
    """Hold every gate to its committed figures; returns the failures."""
    ceilings = dict(ceilings)
    failures = []
    for gate, (opens, loads, same, idle, refused) in zip(gates, totals):
        name = gate["name"]
        limit = ceilings.pop(name, None)
        if limit is None:
            failures.append(f"{name}: not in {CEILINGS}")
            continue
        if limit["clock"] != gate["clock"] or limit["registers"] != gate["registers"]:
            failures.append(f"{name}: {gate['registers']} registers on {gate['clock']}, against "
                            f"{limit['registers']} on {limit['clock']} in {CEILINGS}")
        if loads < limit["loads_min"]:
            failures.append(f"{name}: lost loads, a register behind it takes a new value in {loads} cycles, "
                            f"floor {limit['loads_min']}")
        if refused > limit["refused_max"]:
            failures.append(f"{name}: lost loads, closed in {refused} cycles in which a register with a load "
                            f"condition of its own would take a new value, ceiling {limit['refused_max']}")
        if opens > limit["opens_max"]:
            failures.append(f"{name}: open in {opens} cycles, ceiling {limit['opens_max']}")
        if same + idle > limit["needless_max"]:
            failures.append(f"{name}: open in {same + idle} cycles in which no register behind it changes "
                            f"({idle} with no register enabled), ceiling {limit['needless_max']}")
    for name in ceilings:
        failures.append(f"{name}: in {CEILINGS}, but no such gate in the RTL")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-j", "--jobs", type=int, default=3, help="runs side by side, and build threads")
    parser.add_argument("--write", action="store_true", help=f"write {CEILINGS} from this run's figures")
    args = parser.parse_args()
    os.chdir(ROOT)
    BUILD.mkdir(parents=True, exist_ok=True)
    report = BUILD / "report.tsv"
    report.unlink(missing_ok=True)

    try:
        design = json.loads(Path("design.json").read_text())
        files = design["files"]
        period = design["clocks"][0]["period_ns"]
        plusargs = design["bench"]["plusargs"]
        version = simulator()
        ceilings = {}
        if not args.write:
            ceilings, settings = read_ceilings()
            if settings["simulator"] != version:
                raise CheckError(f"{CEILINGS} holds figures of {settings['simulator']}, and this is {version}; "
                                 "write them again with --write and compare")
            if settings["runs"] != " ; ".join(plusargs):
                raise CheckError(f"{CEILINGS} holds figures of other runs than design.json's; write them again "
                                 "with --write")

        # Elaborate and find the banks
        say(f"elaborating {len(files)} RTL files with Yosys")
        netlist, table = elaborate(files)
        module, gates = banks(table)
        registers = sum(len(flop["connections"]["Q"]) for gate in gates for flop in gate["flops"])
        say(f"{len(gates)} clock gates on {registers} register bits")
        monitored, bind = instrument(netlist, module, gates)

        # Build and run the bench on the monitored netlist
        say(f"building {design['bench']['top']} on the elaborated netlist with {MONITOR}")
        binary = build(design, monitored, bind, args.jobs)
        say(f"running {len(plusargs)} runs, {args.jobs} at a time")
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            done = list(pool.map(lambda one: run(binary, one, period, len(gates)), plusargs))
    except CheckError as error:
        say(f"FAIL: {error}")
        return 1

    # Sum the runs
    totals = [[0, 0, 0, 0, 0] for _ in gates]
    failures = []
    for name, verdict, (clk_edges, pclk_edges), counts in done:
        say(f"run {name}: {'BENCH PASS' if verdict is None else 'FAILED'}, {clk_edges} clk and {pclk_edges} pclk "
            f"edges, {sum(counts[i][0] for i in counts)} gate openings, "
            f"{sum(counts[i][2] + counts[i][3] for i in counts)} without a change")
        if verdict:
            failures.append(verdict)
        for i, figures in counts.items():
            for k in range(5):
                totals[i][k] += figures[k]

    # Report each gate
    with open(report, "w") as output:
        output.write("gate\tclock\tregisters\town_enable\topens\tloads\tsame\tidle\trefused\tbank\n")
        for gate, figures in zip(gates, totals):
            output.write("\t".join(str(field) for field in (gate["name"], gate["clock"], gate["registers"],
                                                            gate["own_enable"], *figures,
                                                            " ".join(gate["names"]))) + "\n")
    say(f"{sum(total[0] for total in totals)} openings, {sum(total[2] for total in totals)} loading the same value, "
        f"{sum(total[3] for total in totals)} with no register enabled; per gate in {report}")
    for gate, (opens, loads, same, idle, refused) in zip(gates, totals):
        if idle:
            say(f"  open with no register enabled: {gate['name']}, {idle} of {opens} openings")

    if args.write:
        if failures:
            say("FAIL: no figures written, since a run failed")
            return 1
        write_ceilings(gates, totals, version, plusargs)
        ceilings = read_ceilings()[0]
    failures += judge(gates, totals, ceilings)
    for failure in failures:
        say(f"FAIL: {failure}")
    if failures:
        say(f"FAIL: {len(failures)} findings on {len(gates)} gates")
        return 1
    say(f"PASS: {len(gates)} gates, each within its figures in {CEILINGS}, and every run passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
