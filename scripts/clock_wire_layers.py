# Routed length of the clock nets per metal layer (a diagnostic, not a
# pass/fail check). Run with: openroad -python -no_init -exit
# scripts/clock_wire_layers.py DATABASE [COUNT]
# Prints the total per layer over every net of signal type CLOCK, then the
# COUNT longest clock nets (default 20) with their length on each layer.
import collections
import sys

import odb

if len(sys.argv) < 2:
    sys.exit("usage: clock_wire_layers.py DATABASE [COUNT]")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
count = int(sys.argv[2]) if len(sys.argv) > 2 else 20

rows = []
unrouted = 0
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    wire = net.getWire()
    if wire is None:
        unrouted += 1
        continue
    per_layer = collections.Counter()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                continue
            per_layer[shape.layer.getName()] += max(shape.shape.getDX(), shape.shape.getDY()) / dbu
    rows.append((sum(per_layer.values()), net.getName(), per_layer))

if not rows:
    sys.exit("no routed clock net in " + sys.argv[1])
total = collections.Counter()
for length, name, per_layer in rows:
    total.update(per_layer)
print("clock nets %d routed, %d without wires, %.0f um" % (len(rows), unrouted, sum(r[0] for r in rows)))
print("  " + ", ".join("%s %.0f um" % (layer, total[layer]) for layer in sorted(total)))
rows.sort(key=lambda row: -row[0])
for length, name, per_layer in rows[:count]:
    print("%8.1f um  %s  %s" % (length, name, ", ".join("%s %.1f" % (layer, per_layer[layer]) for layer in sorted(per_layer))))
