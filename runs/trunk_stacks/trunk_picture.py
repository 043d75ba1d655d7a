# Picture of the routed clock trunk: the outline and macros (grey), every clock trunk net's
# wires on M6 (red) and M7 (blue), and its runs below M6 longer than 0.5 um (black). Trunk nets are found as
# in scripts/rule_report.py: clock nets whose loads hold no register, clock gate or macro pin.
# Usage: PICTURE_ODB=X.odb PICTURE_PNG=Y.png openroad -python -exit runs/trunk_stacks/trunk_picture.py
import os
import struct
import sys
import zlib

import odb

odb_path = os.environ.get("PICTURE_ODB")
png_path = os.environ.get("PICTURE_PNG")
if not odb_path or not png_path:
    sys.exit("FAIL trunk_picture: set PICTURE_ODB and PICTURE_PNG")
if not os.path.exists(odb_path):
    sys.exit(f"FAIL trunk_picture: cannot read {odb_path}")
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDefUnits()
die = block.getDieArea()
scale = 4  # pixels per um
width = int((die.xMax() - die.xMin()) / dbu * scale) + 1
height = int((die.yMax() - die.yMin()) / dbu * scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def paint(x_min, y_min, x_max, y_max, colour, grow=0):
    x0 = max(0, int((x_min - die.xMin()) / dbu * scale) - grow)
    x1 = min(width - 1, int((x_max - die.xMin()) / dbu * scale) + grow)
    y0 = max(0, int((y_min - die.yMin()) / dbu * scale) - grow)
    y1 = min(height - 1, int((y_max - die.yMin()) / dbu * scale) + grow)
    for y in range(y0, y1 + 1):
        row = pixels[height - 1 - y]
        for x in range(x0, x1 + 1):
            row[x] = colour


# Macros
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        paint(box.xMin(), box.yMin(), box.xMax(), box.yMax(), (90, 90, 90))


def is_sink(iterm):
    master = iterm.getInst().getMaster()
    if master.isBlock():
        return True
    return master.getName().startswith(("SDF", "DFF", "ICG")) and iterm.getMTerm().getName() == "CLK"


colours = {"M6": (220, 30, 30), "M7": (30, 60, 220)}
trunk_nets = 0
low_shapes = 0
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.getWire() is None:
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if not loads or any(is_sink(iterm) for iterm in loads):
        continue
    trunk_nets += 1
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    iterator.begin(net.getWire())
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            if layer in colours:
                paint(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), colours[layer])
            elif shape.xMax() - shape.xMin() > 500 or shape.yMax() - shape.yMin() > 500:
                # a run below M6 longer than 0.5 um, drawn large enough to see
                paint(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), (0, 0, 0), grow=1)
                low_shapes += 1
if trunk_nets == 0:
    sys.exit(f"FAIL trunk_picture: no routed clock trunk net in {odb_path}")

# The die's bounding box (the L's notch shows as the empty corner)
for x in range(width):
    pixels[0][x] = pixels[height - 1][x] = (0, 0, 0)
for y in range(height):
    pixels[y][0] = pixels[y][width - 1] = (0, 0, 0)

raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


png = b"\x89PNG\r\n\x1a\n"
png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9))
png += chunk(b"IEND", b"")
with open(png_path, "wb") as handle:
    handle.write(png)
print(f"trunk picture {png_path}: {trunk_nets} trunk nets, {low_shapes} trunk runs below M6 longer than 0.5 um")
