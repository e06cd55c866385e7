# Rerouted nets by layer

import argparse
import sys

import odb


def fail(message):
    print(f"rerouted_layers: FAIL: {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--nets", required=True, help="one net name a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
names = [line.strip() for line in open(args.nets) if line.strip()]
if not names:
    fail(f"{args.nets} names no net")

# Sum each net's wire by layer, from its path points
rows = []
for name in names:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        fail(f"{name} has no wire in {args.odb}")
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    lengths = {}
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if last is not None and layer is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
            layer = via.getTopLayer().getName()
            lengths.setdefault(via.getName().split("_")[0], 0)
    for layer, length in sorted(lengths.items()):
        rows.append((name, layer, length / units))

# Write the table and the count of nets on each layer
with open(args.out, "w") as handle:
    handle.write("net\tlayer\tlength_um\n")
    for name, layer, length in rows:
        handle.write(f"{name}\t{layer}\t{length:.2f}\n")
layers = {}
for name, layer, length in rows:
    count, total = layers.get(layer, (0, 0.0))
    layers[layer] = (count + 1, total + length)
for layer in sorted(layers):
    count, total = layers[layer]
    print(f"rerouted_layers: {layer}: {count} nets, {total:.1f} um", flush=True)
print(f"rerouted_layers: {len(names)} nets written to {args.out}", flush=True)
