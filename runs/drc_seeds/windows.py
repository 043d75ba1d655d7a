# Windows that the sign-off command's DRC drew in each run folder, each named by the centre of the
# shapes in its window GDS (layers whose shapes reach past the window left out). Usage: $PYTHON_EXE runs/drc_seeds/windows.py FOLDER ...
import sys, glob, os
import klayout.db as db
seen = {}
for folder in sys.argv[1:]:
    boxes = set()
    for gds in sorted(glob.glob(os.path.join(folder, "drc", "window*.gds"))):
        layout = db.Layout(); layout.read(gds)
        top = layout.top_cell()
        region = db.DBox()
        for index in layout.layer_indexes():
            box = top.bbox_per_layer(index).to_dtype(layout.dbu)
            if not box.empty() and box.width() <= 20 and box.height() <= 20:
                region += box
        if region.empty():
            sys.exit(f"no window shapes in {gds}")
        boxes.add((round(region.center().x), round(region.center().y)))
    new = boxes - set().union(set(), *seen.values())
    seen[folder] = boxes
    print(folder, len(boxes), "windows,", len(new), "new")
union = set().union(*seen.values())
print("distinct windows", len(union))
