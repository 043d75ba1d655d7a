# Stub segments below M6 outside the pin's box grown by 0.25 um (ODB in the environment)
import os, odb, collections
db = odb.dbDatabase.create(); odb.read_db(db, os.environ["ODB"]); block = db.getChip().getBlock()
prefix = os.environ.get("PREFIX", "stub_")
def shapes(wire):
    it = odb.dbWirePathItr(); path = odb.dbWirePath(); ps = odb.dbWirePathShape()
    it.begin(wire)
    while it.getNextPath(path):
        while it.getNextShape(ps):
            s = ps.shape
            if not s.isVia():
                yield s.getTechLayer().getName(), s.xMin(), s.yMin(), s.xMax(), s.yMax()
hits = collections.Counter(); nets = 0; unrouted = 0; lens = []
for n in block.getNets():
    if not n.getName().startswith(prefix): continue
    nets += 1
    w = n.getWire()
    if w is None: unrouted += 1; continue
    boxes = []
    for it in n.getITerms():
        b = it.getBBox(); boxes.append((b.xMin()-250, b.yMin()-250, b.xMax()+250, b.yMax()+250))
    for layer, x0, y0, x1, y1 in shapes(w):
        if layer in ("M6", "M7"): continue
        if not any(x0 >= b[0] and y0 >= b[1] and x1 <= b[2] and y1 <= b[3] for b in boxes):
            hits[layer] += 1; lens.append((n.getName(), layer, max(x1-x0, y1-y0)))
print("nets", nets, "unrouted", unrouted, "outside", sum(hits.values()), dict(hits))
for l in lens[:20]: print(*l)
os._exit(0)
