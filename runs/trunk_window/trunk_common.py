# Helpers of the walled trunk routing (window run T8): trunk nets, colour groups, walls, held nets
import os
import odb
import openroad

_keep = []

def session(threads):
    # the Tech object must outlive the session, or its database goes with it
    tech = openroad.Tech()
    design = openroad.Design(tech)
    _keep.append(tech)
    design.evalTclString(f"set_thread_count {threads}")
    return design

def tcl(design, text):
    return design.evalTclString(text)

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

def save_guides(net):
    saved = []
    for g in net.getGuides():
        b = g.getBox()
        saved.append((g.getLayer(), g.getViaLayer(), (b.xMin(), b.yMin(), b.xMax(), b.yMax()),
                      g.isCongested(), g.isJumper(), g.isConnectedToTerm()))
    return saved

def restore_guides(net, saved):
    for layer, via, box, congested, jumper, term in saved:
        g = odb.dbGuide_create(net, layer, via, odb.Rect(*box), congested)
        if jumper:
            g.setIsJumper(True)
        if term:
            g.setIsConnectedToTerm(True)

def complement(die, windows):
    """Rectangles covering die minus the union of windows (all as (x0,y0,x1,y1))."""
    dx0, dy0, dx1, dy1 = die
    ys = sorted({dy0, dy1} | {max(dy0, min(dy1, w[1])) for w in windows} | {max(dy0, min(dy1, w[3])) for w in windows})
    rects = []
    open_rects = {}  # (x0,x1) -> y0 of a rect still growing upward
    for y_low, y_high in zip(ys, ys[1:]):
        if y_high <= y_low:
            continue
        covered = sorted((w[0], w[2]) for w in windows if w[1] < y_high and w[3] > y_low)
        free = []
        x = dx0
        for a, b in covered:
            if a > x:
                free.append((x, min(a, dx1)))
            x = max(x, b)
            if x >= dx1:
                break
        if x < dx1:
            free.append((x, dx1))
        free = [(a, b) for a, b in free if b > a]
        still = {}
        for span in free:
            if span in open_rects:
                still[span] = open_rects.pop(span)
            else:
                still[span] = y_low
        for span, y0 in open_rects.items():
            rects.append((span[0], y0, span[1], y_low))
        open_rects = still
    for span, y0 in open_rects.items():
        rects.append((span[0], y0, span[1], dy1))
    return rects


def grow(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_boxes(net):
    for it in net.getITerms():
        b = it.getBBox()
        yield (b.xMin(), b.yMin(), b.xMax(), b.yMax())


def trunk_groups(trunks, reach, margin):
    """Greedy colouring of the trunk nets so that no two nets of a group have pin windows
    (pin box grown by reach) within margin of each other."""
    windows = {net.getName(): [grow(b, reach + margin // 2) for b in pin_boxes(net)] for net in trunks}
    cell = 5000
    buckets = {}
    for name, boxes in windows.items():
        for b in boxes:
            for bx in range(b[0] // cell, b[2] // cell + 1):
                for by in range(b[1] // cell, b[3] // cell + 1):
                    buckets.setdefault((bx, by), set()).add(name)
    neighbours = {name: set() for name in windows}
    for name, boxes in windows.items():
        for b in boxes:
            for bx in range(b[0] // cell, b[2] // cell + 1):
                for by in range(b[1] // cell, b[3] // cell + 1):
                    for other in buckets[(bx, by)]:
                        if other != name and other not in neighbours[name] and any(overlaps(b, c) for c in windows[other]):
                            neighbours[name].add(other)
                            neighbours[other].add(name)
    colour = {}
    for name in sorted(windows, key=lambda n: (-len(neighbours[n]), n)):
        used = {colour[o] for o in neighbours[name] if o in colour}
        c = 0
        while c in used:
            c += 1
        colour[name] = c
    return colour


def union_minus(zones, holes):
    """Rectangles covering the union of zones minus the union of holes."""
    ys = sorted({v for z in zones for v in (z[1], z[3])} | {v for h in holes for v in (h[1], h[3])})
    rects = []
    open_rects = {}
    def intervals(boxes, y_low, y_high):
        spans = sorted((b[0], b[2]) for b in boxes if b[1] < y_high and b[3] > y_low)
        merged = []
        for a, b in spans:
            if merged and a <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], b)
            else:
                merged.append([a, b])
        return merged
    for y_low, y_high in zip(ys, ys[1:]):
        keep = intervals(zones, y_low, y_high)
        cut = intervals(holes, y_low, y_high)
        free = []
        for a, b in keep:
            x = a
            for c, d in cut:
                if d <= x or c >= b:
                    continue
                if c > x:
                    free.append((x, c))
                x = max(x, d)
            if x < b:
                free.append((x, b))
        still = {}
        for span in free:
            still[span] = open_rects.pop(span) if span in open_rects else y_low
        for span, y0 in open_rects.items():
            rects.append((span[0], y0, span[1], y_low))
        open_rects = still
    for span, y0 in open_rects.items():
        rects.append((span[0], y0, span[1], ys[-1]))
    return rects


def hold_as_special(net, bloat=False):
    """Copy a routed net's wiring into special wires, detach its wire and mark it special."""
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    itr.begin(wire)
    shapes = []
    while itr.getNextPath(path):
        while itr.getNextShape(path_shape):
            shapes.append(path_shape.shape)
    rule = net.getNonDefaultRule()
    def extra(layer):
        # a special wire keeps only the default spacing, so a held net with a wider-spaced
        # rule is grown by the difference (M1, the pins' layer, excepted)
        if not bloat or rule is None or layer.getName() == "M1":
            return 0
        layer_rule = rule.getLayerRule(layer)
        return 0 if layer_rule is None else max(0, layer_rule.getSpacing() - layer.getSpacing())
    for shape in shapes:
        if shape.isVia():
            x, y = shape.getViaXY()
            via = shape.getTechVia()
            via = via if via is not None else shape.getVia()
            odb.dbSBox_create(swire, via, x, y, "NONE")
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING" and extra(layer):
                    d = extra(layer)
                    odb.dbSBox_create(swire, layer, x + box.xMin() - d, y + box.yMin() - d, x + box.xMax() + d, y + box.yMax() + d, "NONE")
        else:
            d = extra(shape.getTechLayer())
            odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin() - d, shape.yMin() - d, shape.xMax() + d, shape.yMax() + d, "NONE")
    odb.dbWire_destroy(wire)
    net.clearGuides()
    rule = net.getNonDefaultRule()
    if os.environ.get("HOLD_DROP_NDR"):
        net.setNonDefaultRule(None)
    net.setSpecial()
    return rule


def release_held(net, rule, source_block):
    """Give a held net its wiring back, copied from the same net in source_block."""
    net.destroySWires()
    net.clearSpecial()
    if rule is not None:
        net.setNonDefaultRule(rule)
    wire = odb.dbWire_create(net)
    wire.append(source_block.findNet(net.getName()).getWire())


def source_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    _keep.append(db)
    return db.getChip().getBlock()


def clear_pin_access(block):
    """Destroy the access points that earlier detailed_route sessions stored, so that this one
    computes its own (stale ones crashed the router's write-back in a later session)."""
    points = list(block.getAccessPoints())
    for point in points:
        odb.dbAccessPoint_destroy(point)
    return len(points)


def hold_as_obstructions(net):
    """Stand a routed net's wiring in as obstructions (metal grown by its rule's extra spacing,
    M1 left to the pins; cuts as they are), destroy its wire and mark it special."""
    block = net.getBlock()
    rule = net.getNonDefaultRule()
    def extra(layer):
        if rule is None or layer.getName() == "M1":
            return 0
        layer_rule = rule.getLayerRule(layer)
        return 0 if layer_rule is None else max(0, layer_rule.getSpacing() - layer.getSpacing())
    boxes = []
    itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    itr.begin(net.getWire())
    while itr.getNextPath(path):
        while itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is None or layer.getName() == "M1":
                        continue
                    d = extra(layer) if layer.getType() == "ROUTING" else 0
                    boxes.append((layer, x + box.xMin() - d, y + box.yMin() - d, x + box.xMax() + d, y + box.yMax() + d))
            else:
                layer = shape.getTechLayer()
                if layer.getName() == "M1":
                    continue
                d = extra(layer)
                boxes.append((layer, shape.xMin() - d, shape.yMin() - d, shape.xMax() + d, shape.yMax() + d))
    obstructions = [odb.dbObstruction_create(block, *b) for b in boxes]
    odb.dbWire_destroy(net.getWire())
    net.clearGuides()
    net.setSpecial()
    return (rule, obstructions)


def release_obstructions(net, held, source_block):
    rule, obstructions = held
    for o in obstructions:
        odb.dbObstruction_destroy(o)
    net.clearSpecial()
    if rule is not None:
        net.setNonDefaultRule(rule)
    wire = odb.dbWire_create(net)
    wire.append(source_block.findNet(net.getName()).getWire())
