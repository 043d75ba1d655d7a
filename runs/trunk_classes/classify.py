# Classes of the clock trunk segments below M6 on a routed fosston_vcs database, by the rule
# report's own test (pin box grown by 0.25 um), with the obstacle found at the segment's pin
# Usage: ODB=7_final.odb OUT=segments.tsv openroad -python -exit runs/trunk_classes/classify.py
import collections
import os
import odb

REACH = 250
NEAR = 1500

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
dbu = block.getDefUnits()


def is_sink(iterm):
    master = iterm.getInst().getMaster()
    if master.isBlock():
        return True
    return master.getName().startswith(("SDF", "DFF", "ICG")) and iterm.getMTerm().getName() == "CLK"


def is_trunk(net):
    if net.getSigType() != "CLOCK":
        return False
    loads = [i for i in net.getITerms() if i.isInputSignal()]
    return bool(loads) and not any(is_sink(i) for i in loads)


def wire_shapes(wire):
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    iterator.begin(wire)
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                yield shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def gap(a, b):
    return max(0, max(a[0], b[0]) - min(a[2], b[2]), max(a[1], b[1]) - min(a[3], b[3]))


def overlaps(box, boxes, grow):
    return any(b[0] - grow < box[2] and b[2] + grow > box[0] and b[1] - grow < box[3] and b[3] + grow > box[1]
               for b in boxes)


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


trunk = [net for net in block.getNets() if is_trunk(net)]
trunk_names = {net.getName() for net in trunk}

# Trunk level: root, placed taps, the nets into the last-level drivers, and the rest
level = {}
for net in trunk:
    drivers = [i for i in net.getITerms() if i.isOutputSignal()]
    driver = drivers[0].getInst().getName() if drivers else ""
    loads = [output_net(i.getInst()) for i in net.getITerms() if i.isInputSignal()]
    if net.getBTerms() or driver.startswith("clk_core_trunk_root"):
        level[net.getName()] = "root"
    elif driver.startswith("clk_core_trunk_"):
        level[net.getName()] = "tap"
    elif all(load is not None and load.getName() not in trunk_names for load in loads):
        level[net.getName()] = "last-level driver input"
    else:
        level[net.getName()] = "intermediate"

supply = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() in ("M5", "M6"):
                supply[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

pins = []
for net in trunk:
    for iterm in net.getITerms():
        box = iterm.getBBox()
        pins.append((net.getName(), iterm.getInst().getName(), iterm.getMTerm().getName(),
                     (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
bins = collections.defaultdict(list)
for pin in pins:
    bins[(pin[3][0] // 3000, pin[3][1] // 3000)].append(pin)


def pins_near(box, distance):
    found = []
    for i in (-1, 0, 1):
        for j in (-1, 0, 1):
            found += [p for p in bins[(box[0] // 3000 + i, box[1] // 3000 + j)] if gap(p[3], box) <= distance]
    return found


segments = []
for net in trunk:
    wire = net.getWire()
    if wire is None:
        continue
    reach = [(b[0] - REACH, b[1] - REACH, b[2] + REACH, b[3] + REACH)
             for b in (p[3] for p in pins if p[0] == net.getName())]
    for layer, box in wire_shapes(wire):
        if layer in ("M6", "M7"):
            continue
        if any(box[0] >= r[0] and box[1] >= r[1] and box[2] <= r[2] and box[3] <= r[3] for r in reach):
            continue
        segments.append((net.getName(), layer, box))

# Obstacle at the segment's own pin, first that applies
order = ["M6 supply over the pin", "M5 strap over the pin", "own pin hop", "other trunk cell's pin",
         "other trunk pin of the same cell", "none found"]
counts = {key: collections.Counter() for key in ("layer", "level", "driver", "length", "cause")}
hit_pins = set()
rows = []
for name, layer, box in segments:
    own = sorted((p for p in pins if p[0] == name), key=lambda p: gap(p[3], box))
    pin = own[0]
    hit_pins.add((pin[1], pin[2]))
    causes = []
    if overlaps(pin[3], supply["M6"], 40):
        causes.append(order[0])
    if overlaps(pin[3], supply["M5"], 60):
        causes.append(order[1])
    if any(p[1] != pin[1] and gap(p[3], box) <= 300 and gap(p[3], pin[3]) <= NEAR for p in own):
        causes.append(order[2])
    near = pins_near(pin[3], NEAR)
    if any(p[1] != pin[1] and p[0] != name for p in near):
        causes.append(order[3])
    if any(p[1] == pin[1] and p[0] != name for p in near):
        causes.append(order[4])
    cause = causes[0] if causes else order[5]
    length = max(box[2] - box[0], box[3] - box[1]) / dbu
    bucket = "under 0.5 um" if length < 0.5 else "0.5 to 1 um" if length < 1 else \
        "1 to 2 um" if length < 2 else "2 to 5 um" if length < 5 else "5 um and more"
    counts["layer"][layer] += 1
    counts["level"][level[name]] += 1
    drivers = [i for i in block.findNet(name).getITerms() if i.isOutputSignal()]
    counts["driver"][drivers[0].getInst().getMaster().getName() if drivers else "port"] += 1
    counts["length"][bucket] += 1
    counts["cause"][cause] += 1
    rows.append((name, level[name], layer, f"{length:.3f}", pin[1], pin[2], "+".join(causes) or "none"))

print(f"trunk nets {len(trunk)}, trunk pins {len(pins)}, segments {len(segments)}, pins with segments {len(hit_pins)}")
under_m6 = [p for p in pins if overlaps(p[3], supply["M6"], 40)]
under_m5 = [p for p in pins if overlaps(p[3], supply["M5"], 60)]
print(f"pins under M6 supply {len(under_m6)} ({sum((p[1], p[2]) in hit_pins for p in under_m6)} with segments), "
      f"under an M5 strap {len(under_m5)} ({sum((p[1], p[2]) in hit_pins for p in under_m5)} with segments)")
for key in ("layer", "level", "driver", "length", "cause"):
    print(key + ": " + ", ".join(f"{k} {v}" for k, v in counts[key].most_common()))
with open(os.environ.get("OUT", "segments.tsv"), "w") as handle:
    for row in rows:
        handle.write("\t".join(row) + "\n")
os._exit(0)
