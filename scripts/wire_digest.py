# Nets whose wiring differs between two layouts
# With --odb (under openroad -python) it writes a digest of each signal net's routing, one net a
# line. With --compare (under python3) it reads two such files, the base's first, and counts the
# nets whose digests differ, that are new and that are gone, which are the nets a revision rerouted.

import argparse
import hashlib
import os
import sys


def fail(message):
    print(f"wire_digest: FAIL: {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--odb")
parser.add_argument("--out")
parser.add_argument("--compare", nargs=2, metavar=("BASE", "REVISION"))
parser.add_argument("--list", help="with --compare, write the changed and new nets here")
args = parser.parse_args()


# Write the digests of one database
def write_digests(path, out):
    import odb
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    count = 0
    with open(out, "w") as handle:
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            digest = hashlib.sha1()
            wire = net.getWire()
            if wire is not None:
                decoder = odb.dbWireDecoder()
                decoder.begin(wire)
                while True:
                    op = decoder.next()
                    if op == odb.dbWireDecoder.END_DECODE:
                        break
                    digest.update(str(op).encode())
                    if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                              odb.dbWireDecoder.VWIRE):
                        digest.update(decoder.getLayer().getName().encode())
                    elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                        digest.update(str(decoder.getPoint()).encode())
                    elif op == odb.dbWireDecoder.VIA:
                        digest.update(decoder.getVia().getName().encode())
                    elif op == odb.dbWireDecoder.TECH_VIA:
                        digest.update(decoder.getTechVia().getName().encode())
            handle.write(f"{net.getName()}\t{digest.hexdigest()}\n")
            count += 1
    if count == 0:
        fail(f"no signal net in {path}")
    print(f"wire_digest: {count} nets of {path} written to {out}", flush=True)


# Read a digest file
def read_digests(path):
    digests = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 2 or len(fields[1]) != 40:
            fail(f"{path} line {number} is not a net and its digest: {line[:80]}")
        digests[fields[0]] = fields[1]
    if not digests:
        fail(f"{path} lists no net")
    return digests


if args.odb and args.out and not args.compare:
    write_digests(args.odb, args.out)
elif args.compare and not args.odb:
    base, revision = (read_digests(path) for path in args.compare)
    changed = sorted(name for name in revision if name in base and base[name] != revision[name])
    new = sorted(name for name in revision if name not in base)
    gone = sorted(name for name in base if name not in revision)
    print(f"wire_digest: {len(changed)} nets changed, {len(new)} new, {len(gone)} gone, "
          f"of {len(base)} and {len(revision)}", flush=True)
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("".join(f"{name}\n" for name in changed + new))
else:
    fail("give --odb with --out, or --compare BASE REVISION")
