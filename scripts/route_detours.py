# Routed nets that run far beyond their pins' box (a diagnostic for the
# ECO's routes, not a pass/fail check). Run with: openroad -python -no_init
# -exit scripts/route_detours.py DATABASE [COUNT]
# Sums the routed wire of every signal and clock net, then lists the nets of
# six loads or fewer whose wire is over 2.5 times the half perimeter of
# their pins plus 20 um, with a count per 20 x 40 um tile and the COUNT
# (default 12) longest detours.
import collections
import sys

import odb

if len(sys.argv) < 2:
    sys.exit("usage: route_detours.py DATABASE [COUNT]")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
count = int(sys.argv[2]) if len(sys.argv) > 2 else 12

total = 0.0
routed = 0
rows = []
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    length = 0.0
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                continue
            length += max(shape.shape.getDX(), shape.shape.getDY()) / dbu
    box = net.getTermBBox()
    half_perimeter = (box.xMax() - box.xMin() + box.yMax() - box.yMin()) / dbu
    loads = len(net.getITerms()) + len(net.getBTerms()) - 1
    total += length
    routed += 1
    if length > 2.5 * half_perimeter + 20 and loads <= 6:
        rows.append((length, half_perimeter, loads, net.getName(), box.xMin() / dbu, box.yMin() / dbu))

if routed == 0:
    sys.exit("no routed net in " + sys.argv[1])
print("routed nets %d, wire %.0f um; detoured nets %d, %.0f um over their half perimeter"
      % (routed, total, len(rows), sum(row[0] - row[1] for row in rows)))
tiles = collections.Counter((int(row[4] // 20) * 20, int(row[5] // 40) * 40) for row in rows)
print("by tile (x, y of its lower left corner in um): "
      + ", ".join("(%d, %d) %d" % (tile[0], tile[1], n) for tile, n in tiles.most_common(8)))
rows.sort(key=lambda row: -(row[0] - row[1]))
for row in rows[:count]:
    print("%8.1f um over %6.1f um, %d loads  %s at (%.1f, %.1f)" % row)
