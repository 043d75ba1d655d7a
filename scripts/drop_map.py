#!/usr/bin/env python3
# Static drop map of both rails from sign-off's ir/NET.voltage.csv, VDD above VSS
# Usage: drop_map.py IR_DIR SUPPLY_VOLTS OUT.png
import csv
import struct
import sys
import zlib

ir_dir, supply, out_png = sys.argv[1], float(sys.argv[2]), sys.argv[3]
tile = 2.0
scale = 4
width_um, height_um = 248.4, 124.2
columns = int(width_um / tile) + 1
rows = int(height_um / tile) + 1


def read_drops(net):
    drops = {}
    with open(f"{ir_dir}/{net}.voltage.csv") as handle:
        for record in csv.DictReader(handle):
            volts = float(record["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            key = (int(float(record["X location"]) / tile), int(float(record["Y location"]) / tile))
            drops[key] = max(drops.get(key, 0.0), drop)
    if not drops:
        sys.exit(f"no pins in {net}.voltage.csv")
    return drops


maps = [read_drops("VDD"), read_drops("VSS")]
worst = max(max(drops.values()) for drops in maps)
gap = 2

# Rows of pixels, top of each map first
pixels = []
for index, drops in enumerate(maps):
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            if (column, row) in drops:
                share = drops[(column, row)] / worst
                line.append((255, int(255 * (1 - share)), int(255 * (1 - share))))
            else:
                line.append((200, 200, 200))
        line = [pixel for pixel in line for _ in range(scale)]
        pixels.extend([line] * scale)
    if index == 0:
        pixels.extend([[(0, 0, 0)] * (columns * scale)] * gap)

raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


png = b"\x89PNG\r\n\x1a\n"
png += chunk(b"IHDR", struct.pack(">IIBBBBB", columns * scale, len(pixels), 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9))
png += chunk(b"IEND", b"")
with open(out_png, "wb") as handle:
    handle.write(png)
print(f"drop map {out_png}: worst {worst * 1000:.2f} mV, {len(maps[0])} and {len(maps[1])} tiles")
