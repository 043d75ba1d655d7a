# Window of a global-routed fosston_vcs database for the trunk window runs (T1 to T8)
# Usage: CROP_IN=6_global_route.odb CROP_OUT=window.odb CROP_BOX="90 60 120 120" openroad -python -exit crop_window.py
import os, odb
source = os.environ["CROP_IN"]; target = os.environ["CROP_OUT"]
x0, y0, x1, y1 = [int(float(v) * 1000) for v in os.environ["CROP_BOX"].split()]
db = odb.dbDatabase.create(); odb.read_db(db, source)
block = db.getChip().getBlock()
window = odb.Rect(x0, y0, x1, y1)

def inside(b):
    return b.xMin() >= x0 and b.yMin() >= y0 and b.xMax() <= x1 and b.yMax() <= y1

def is_sink(it):
    m = it.getInst().getMaster()
    return m.isBlock() or (m.getName().startswith(("SDF", "DFF", "ICG")) and it.getMTerm().getName() == "CLK")

# trunk nets by their full pin list, before any cell goes
trunk_names = set()
for net in block.getNets():
    if net.getSigType() != "CLOCK": continue
    loads = [i for i in net.getITerms() if i.isInputSignal()]
    if loads and not any(is_sink(i) for i in loads):
        trunk_names.add(net.getName())

# nets: keep a net only when every pin lies in the window; a trunk net keeps its pins inside
drop = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"): continue
    pins = [it.getBBox() for it in net.getITerms()] + [bp.getBBox() for bt in net.getBTerms() for bp in bt.getBPins()]
    if net.getName() in trunk_names:
        if sum(1 for b in pins if inside(b)) < 2 or net.getBTerms():
            drop.append(net)
    elif not pins or not all(inside(b) for b in pins):
        drop.append(net)
for net in drop:
    odb.dbNet_destroy(net)

# cells outside the window
gone = [inst for inst in block.getInsts() if not inside(inst.getBBox())]
for inst in gone:
    odb.dbInst_destroy(inst)
for bt in list(block.getBTerms()):
    odb.dbBTerm_destroy(bt)

# single-pin leftovers
for net in list(block.getNets()):
    if net.getSigType() in ("POWER", "GROUND"): continue
    if len(list(net.getITerms())) < 2:
        odb.dbNet_destroy(net)

# guides dropped; the cropped block is routed again globally
for net in block.getNets():
    for g in list(net.getGuides()):
        odb.dbGuide_destroy(g)

# rows cut to the window
rows = list(block.getRows())
for index, row in enumerate(rows):
    box = row.getBBox()
    site = row.getSite()
    width = site.getWidth()
    if box.yMin() < y0 or box.yMax() > y1:
        odb.dbRow_destroy(row); continue
    origin_x = row.getOrigin()[0]
    start = max(origin_x, origin_x + ((x0 - origin_x + width - 1) // width) * width)
    end = min(box.xMax(), x1)
    count = (end - start) // width
    name, orient, direction = row.getName(), row.getOrient(), row.getDirection()
    y = row.getOrigin()[1]
    odb.dbRow_destroy(row)
    if count > 0:
        odb.dbRow_create(block, name, site, start, y, orient, direction, count, width)

block.setDieArea(window)
core = block.getCoreArea()
print("nets", sum(1 for n in block.getNets()), "trunk", sum(1 for n in block.getNets() if n.getName() in trunk_names),
      "insts", sum(1 for i in block.getInsts()))
odb.write_db(db, target)
