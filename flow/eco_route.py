# Routing of the revision's changed nets

import argparse
import os
import sys
import time

import odb
from openroad import Design, Tech


def fail(message):
    print(f"eco_route: FAIL: {message}", flush=True)
    sys.exit(1)


def report(message):
    print(f"eco_route: {message}", flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--nets", required=True, help="the nets to route, one name a line")
parser.add_argument("--routes", required=True, help="the routed nets' wires, written here")
parser.add_argument("--drc", required=True, help="the detailed router's violation report")
parser.add_argument("--jumpers", action="store_true", help="repair antennas with jumpers after routing")
parser.add_argument("--iterations", type=int, default=6, help="the detailed router's last iteration")
args = parser.parse_args()
start = time.time()

# Read the kit and the patched layout
tech = Tech()
for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"], *os.environ.get("ADDITIONAL_LEFS", "").split()]:
    tech.readLef(lef)
design = Design(tech)
design.readDef(args.def_file)
block = design.getBlock()

# Give the session's own interpreter the stage's threads, which -threads leaves at one
design.evalTclString(f"set_thread_count {os.environ.get('NUM_CORES', '4')}")

# Find the nets to route
# A name that the DEF escaped differently is found without its backslashes.
names = [line.strip() for line in open(args.nets) if line.strip()]
plain = {net.getName().replace("\\", ""): net for net in block.getNets()}
route = {}
for name in names:
    net = block.findNet(name) or plain.get(name.replace("\\", ""))
    if net is None:
        fail(f"{name} is not in {args.def_file}")
    if net.getWire() is not None:
        fail(f"{name} is still routed in {args.def_file}")
    route[name] = net
routed_ids = {net.getId() for net in route.values()}
report(f"{len(route)} nets to route, read in {time.time() - start:.0f} s")


# Copy a wire's shapes into special wires: segments and vias from its paths,
# and the router's patches from its RECT operations, which the paths leave out
def hold(net):
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    count = 0
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    x, y = shape.getViaXY()
                    via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                    odb.dbSBox_create(swire, via, x, y, "NONE")
                else:
                    odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                      shape.xMax(), shape.yMax(), "NONE")
                count += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        x = y = None
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
            elif op == odb.dbWireDecoder.POINT_EXT:
                x, y = decoder.getPoint_ext()[:2]
            elif op == odb.dbWireDecoder.RECT:
                first = decoder.getJunctionId()
                dx1, dy1, dx2, dy2 = (wire.getData(first + k) for k in range(4))
                odb.dbSBox_create(swire, decoder.getLayer(), x + dx1, y + dy1, x + dx2, y + dy2, "NONE")
                count += 1
        odb.dbWire_destroy(wire)
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    return count


# Hold every other signal net in place as special wiring
held = 0
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getId() in routed_ids:
        continue
    shapes += hold(net)
    held += 1
report(f"{held} nets held as special wiring, {shapes} shapes, at {time.time() - start:.0f} s")

# Route the changed nets
if os.path.exists(args.drc):
    os.remove(args.drc)
design.evalTclString(f"source {os.environ['FASTROUTE_TCL']}")
design.evalTclString("global_route -allow_congestion -verbose")
route_args = f"-output_drc {args.drc} -verbose 1 -droute_end_iter {args.iterations}"
design.evalTclString(f"detailed_route {route_args}")
if args.jumpers and design.evalTclString("check_antennas") != "0":
    design.evalTclString("repair_antennas -jumper_only")
    design.evalTclString(f"detailed_route {route_args}")
violations = sum(1 for line in open(args.drc) if line.startswith("violation type")) if os.path.exists(args.drc) else 0
report(f"{violations} violations left by the detailed router, at {time.time() - start:.0f} s")


# Write each routed net's wire, one decoder operation a line
def write_wire(handle, name, net):
    wire = net.getWire()
    if wire is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            fail(f"{name} was not routed")
        return
    handle.write(f"net\t{name}\n")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        ident = decoder.getJunctionId()
        if op == odb.dbWireDecoder.PATH:
            fields = ["path", decoder.getLayer().getName(), decoder.getWireType()]
        elif op == odb.dbWireDecoder.JUNCTION:
            fields = ["junction", decoder.getJunctionValue(), decoder.getWireType()]
        elif op == odb.dbWireDecoder.SHORT:
            fields = ["short", decoder.getJunctionValue(), decoder.getLayer().getName(), decoder.getWireType()]
        elif op == odb.dbWireDecoder.VWIRE:
            fields = ["vwire", decoder.getJunctionValue(), decoder.getLayer().getName(), decoder.getWireType()]
        elif op == odb.dbWireDecoder.POINT:
            fields = ["point", *decoder.getPoint()]
        elif op == odb.dbWireDecoder.POINT_EXT:
            fields = ["point", *decoder.getPoint_ext()]
        elif op == odb.dbWireDecoder.TECH_VIA:
            fields = ["techvia", decoder.getTechVia().getName()]
        elif op == odb.dbWireDecoder.VIA:
            fields = ["via", decoder.getVia().getName()]
        elif op == odb.dbWireDecoder.RECT:
            fields = ["rect", *(wire.getData(ident + k) for k in range(4))]
        else:
            fail(f"{name}: wire operation {op} is not handled")
        handle.write("\t".join(str(field) for field in [fields[0], ident, *fields[1:]]) + "\n")


with open(args.routes, "w") as handle:
    for name in sorted(route):
        write_wire(handle, name, route[name])
report(f"{len(route)} nets written to {args.routes}, {violations} violations, {time.time() - start:.0f} s in all")
