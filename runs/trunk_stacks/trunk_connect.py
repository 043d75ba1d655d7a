# Connectivity of trunk nets: every cell pin of the net joined through its wire (ODB)
import os, sys, odb, collections
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "trunk_window"))
from trunk_common import is_trunk
db = odb.dbDatabase.create(); odb.read_db(db, os.environ["ODB"]); block = db.getChip().getBlock()
def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]
bad = 0; total = 0
for net in block.getNets():
    if not is_trunk(net): continue
    total += 1
    w = net.getWire()
    if w is None: bad += 1; print("unrouted", net.getName()); continue
    nodes = []   # (layer, box)
    links = []
    it = odb.dbWirePathItr(); path = odb.dbWirePath(); ps = odb.dbWirePathShape(); it.begin(w)
    while it.getNextPath(path):
        while it.getNextShape(ps):
            s = ps.shape
            if s.isVia():
                x, y = s.getViaXY(); via = s.getTechVia() or s.getVia()
                ids = []
                for vb in via.getBoxes():
                    l = vb.getTechLayer()
                    if l is None or l.getType() != "ROUTING": continue
                    nodes.append((l.getName(), (x+vb.xMin(), y+vb.yMin(), x+vb.xMax(), y+vb.yMax()))); ids.append(len(nodes)-1)
                for a in ids[1:]: links.append((ids[0], a))
            else:
                nodes.append((s.getTechLayer().getName(), (s.xMin(), s.yMin(), s.xMax(), s.yMax())))
    pins = []
    for iterm in net.getITerms():
        b = iterm.getBBox(); boxes = [("M1", (b.xMin(), b.yMin(), b.xMax(), b.yMax()))]
        pins.append((iterm, boxes))
    for iterm, boxes in pins:
        for lb in boxes:
            nodes.append(lb); links.append(("p", id(iterm), len(nodes)-1))
    parent = list(range(len(nodes)))
    def find(a):
        while parent[a] != a: parent[a] = parent[parent[a]]; a = parent[a]
        return a
    def union(a, b): parent[find(a)] = find(b)
    by_layer = collections.defaultdict(list)
    for i, (l, b) in enumerate(nodes): by_layer[l].append(i)
    for l, idx in by_layer.items():
        for i in range(len(idx)):
            for j in range(i+1, len(idx)):
                if overlap(nodes[idx[i]][1], nodes[idx[j]][1]): union(idx[i], idx[j])
    pin_first = {}
    for link in links:
        if link[0] == "p":
            key = link[1]
            if key in pin_first: union(pin_first[key], link[2])
            else: pin_first[key] = link[2]
        else: union(*link)
    roots = {find(v) for v in pin_first.values()}
    if len(roots) != 1:
        bad += 1; print("open", net.getName(), len(roots), "groups of", len(pin_first), "pins")
print("trunk nets", total, "open", bad)
os._exit(0)
