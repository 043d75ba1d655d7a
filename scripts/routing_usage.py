# Routing usage of a routed fosston_vcs database in tiles, for scripts/routing_usage_picture.py
# Usage: USAGE_ODB=... USAGE_TILES=... openroad -python -exit scripts/routing_usage.py
import os
import sys

import odb

TILE_UM = 5.0
LAYERS = [f"M{index}" for index in range(2, 8)]


def fail(message):
    print(f"FAIL routing_usage: {message}")
    sys.exit(1)


odb_path = os.environ.get("USAGE_ODB")
tiles_path = os.environ.get("USAGE_TILES")
if not odb_path or not tiles_path:
    fail("USAGE_ODB and USAGE_TILES must be set")
if not os.path.isfile(odb_path):
    fail(f"cannot read {odb_path}")
database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDefUnits()
die = block.getDieArea()
tile = int(TILE_UM * dbu)
columns = (die.xMax() + tile - 1) // tile
rows = (die.yMax() + tile - 1) // tile
used = {layer: [[0.0] * columns for _ in range(rows)] for layer in LAYERS}


def add(layer, x_min, y_min, x_max, y_max, horizontal):
    if horizontal:
        row = min(rows - 1, ((y_min + y_max) // 2) // tile)
        for column in range(x_min // tile, min(columns, x_max // tile + 1)):
            span = min(x_max, (column + 1) * tile) - max(x_min, column * tile)
            if span > 0:
                used[layer][row][column] += span
    else:
        column = min(columns - 1, ((x_min + x_max) // 2) // tile)
        for row in range(y_min // tile, min(rows, y_max // tile + 1)):
            span = min(y_max, (row + 1) * tile) - max(y_min, row * tile)
            if span > 0:
                used[layer][row][column] += span


directions = {layer: tech.findLayer(layer).getDirection() == "HORIZONTAL" for layer in LAYERS}
pitches = {layer: tech.findLayer(layer).getPitch() for layer in LAYERS}
wired = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    wired += 1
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
            if layer in used:
                add(layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), directions[layer])
if wired == 0:
    fail(f"{odb_path} has no routed nets")

# Usage of a tile: the busiest layer's wire length over its track length in the tile
with open(tiles_path, "w") as handle:
    handle.write(f"die {dbu} " + " ".join(f"{point.getX()} {point.getY()}" for point in block.getDieAreaPolygon().getPoints()) + "\n")
    for row in range(rows):
        for column in range(columns):
            busiest = 0.0
            for layer in LAYERS:
                capacity = (tile / pitches[layer]) * tile
                busiest = max(busiest, used[layer][row][column] / capacity)
            handle.write(f"tile {column * tile} {row * tile} {(column + 1) * tile} {(row + 1) * tile} {100 * busiest:.1f}\n")
print(f"routing_usage: {wired} nets, {rows} x {columns} tiles of {TILE_UM} um")
