# SLVT share and L utilization of a fosston_vcs database
# Usage: openroad -python -exit scripts/cell_report.py  (CELL_ODB and CELL_REPORT in the environment)
import os
import sys

import odb

# The specification's SLVT ceiling, and the floorplan check's utilization ceiling
SLVT_LIMIT_PCT = 28.0
UTILIZATION_LIMIT_PCT = 65.0


def fail(message):
    print(f"FAIL cell_report: {message}")
    sys.exit(1)


odb_path = os.environ.get("CELL_ODB")
report_path = os.environ.get("CELL_REPORT")
if not odb_path or not report_path:
    fail("CELL_ODB and CELL_REPORT must be set")
if not os.path.isfile(odb_path):
    fail(f"cannot read {odb_path}")
database = odb.dbDatabase.create()
try:
    odb.read_db(database, odb_path)
except Exception as error:
    fail(f"cannot load {odb_path}: {error}")
if database.getChip() is None:
    fail(f"{odb_path} holds no design")
block = database.getChip().getBlock()
dbu = block.getDefUnits()

# Cells: taps count to the area, not to the Vt share; fill and decap count to neither
logic_cells = 0
slvt_cells = 0
taps = 0
macros = 0
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    box = inst.getBBox()
    area = box.getDX() * box.getDY() / (dbu * dbu)
    if master.isBlock():
        macros += 1
        macro_area += area
        continue
    if name.startswith(("FILLER", "DECAP")):
        continue
    cell_area += area
    if name.startswith("TAPCELL"):
        taps += 1
        continue
    logic_cells += 1
    if name.endswith("_ASAP7_75t_SL"):
        slvt_cells += 1
if logic_cells == 0 or macros == 0:
    fail(f"{odb_path} has {logic_cells} cells and {macros} macros")

# L core: the die inset by the core margin, less the notch
die = block.getDieArea()
core = block.getCoreArea()
margin = core.xMin()
polygon = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
notch_x = min(x for x, y in polygon if 0 < x < die.xMax())
notch_y = min(y for x, y in polygon if 0 < y < die.yMax())
core_area = ((die.xMax() - 2 * margin) * (die.yMax() - 2 * margin)
             - (die.xMax() - notch_x) * (die.yMax() - notch_y)) / (dbu * dbu)

slvt_pct = 100.0 * slvt_cells / logic_cells
utilization_pct = 100.0 * (cell_area + macro_area) / core_area
rows = [
    ("slvt_share", f"{slvt_pct:.1f}%", f"{slvt_cells} of {logic_cells} cells, limit {SLVT_LIMIT_PCT:.0f}%",
     slvt_pct <= SLVT_LIMIT_PCT),
    ("l_utilization", f"{utilization_pct:.1f}%",
     f"cells and taps {cell_area:.1f} um2, macros {macro_area:.1f} um2, L core {core_area:.1f} um2, "
     f"limit {UTILIZATION_LIMIT_PCT:.0f}%", utilization_pct <= UTILIZATION_LIMIT_PCT),
]
lines = [f"Cell report of {os.path.basename(odb_path)} ({taps} taps, {macros} macros)"]
for key, value, detail, passed in rows:
    lines.append(f"{key:<14} {value:>7}  {'PASS' if passed else 'FAIL'}  {detail}")
text = "\n".join(lines)
with open(report_path, "w") as handle:
    handle.write(text + "\n")
print(text)
if not all(row[3] for row in rows):
    print("FAIL cell_report: a limit is missed")
    sys.exit(1)
print("PASS cell_report")
