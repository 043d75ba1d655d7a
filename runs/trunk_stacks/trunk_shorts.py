# Shorts between trunk nets: metal of one trunk net's wire overlapping metal of another on the
# same layer (ODB in the environment). The joined trunk of run R9 had four such shorts, across
# buffers, where a top crossed a stub's M6 run into its landing.
import os, sys, collections, odb
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "trunk_window"))
from trunk_common import is_trunk
db = odb.dbDatabase.create(); odb.read_db(db, os.environ["ODB"]); block = db.getChip().getBlock()
BIN = 2000
grid = collections.defaultdict(list)
nets = 0
for net in block.getNets():
    if not is_trunk(net): continue
    nets += 1
    w = net.getWire()
    if w is None: print("FAIL unrouted", net.getName()); sys.stdout.flush(); os._exit(1)
    it = odb.dbWirePathItr(); p = odb.dbWirePath(); ps = odb.dbWirePathShape(); it.begin(w)
    while it.getNextPath(p):
        while it.getNextShape(ps):
            s = ps.shape
            boxes = []
            if s.isVia():
                x, y = s.getViaXY(); v = s.getTechVia() or s.getVia()
                for vb in v.getBoxes():
                    if vb.getTechLayer() is not None:
                        boxes.append((vb.getTechLayer().getName(), x + vb.xMin(), y + vb.yMin(), x + vb.xMax(), y + vb.yMax()))
            else:
                boxes.append((s.getTechLayer().getName(), s.xMin(), s.yMin(), s.xMax(), s.yMax()))
            for b in boxes:
                for gx in range(b[1] // BIN, b[3] // BIN + 1):
                    for gy in range(b[2] // BIN, b[4] // BIN + 1):
                        grid[(b[0], gx, gy)].append((net.getName(), b))
pairs = set()
for key, items in grid.items():
    for i in range(len(items)):
        for j in range(i + 1, len(items)):
            (na, a), (nb, b) = items[i], items[j]
            if na != nb and a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]:
                pairs.add(tuple(sorted((na, nb))) + (a[0],))
for p in sorted(pairs): print("short", *p)
print(f"{'FAIL' if pairs else 'PASS'} trunk_shorts: {nets} trunk nets, {len(pairs)} shorts between trunk nets")
sys.stdout.flush()
os._exit(1 if pairs else 0)
