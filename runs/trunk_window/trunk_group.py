# Session A, one group of trunk nets: the group's layers below M6 are walled off around its
# pins except a window over each pin; earlier groups are held as special wires, later groups
# and every other net wait without guides
import os, sys, time
import odb
from trunk_common import *

threads = int(os.environ["THREADS"])
group = int(os.environ["GROUP"])
design = session(threads)
tcl(design, "source flow/setup.tcl")
tcl(design, f"load_stage {os.environ['G_IN']}")
tcl(design, f"source {os.environ['EXP_RULES']}")
if group == 0 and not os.environ.get("SKIP_GR"):
    # the window has no guides: global routing of every net with the settings of runs T1 to T7
    tcl(design, "set_global_routing_layer_adjustment M2-M7 0.25")
    tcl(design, "global_route -verbose")
block = design.getBlock()
source = source_block(os.environ['G_IN'])
tech = block.getDataBase().getTech()
dbu = block.getDefUnits()
reach = int(float(os.environ.get("WALL_REACH_UM", "0.25")) * dbu)
margin = int(float(os.environ.get("WALL_MARGIN_UM", "0.06")) * dbu)
zone = int(float(os.environ.get("WALL_ZONE_UM", "1.5")) * dbu)
wall_layers = os.environ.get("WALL_LAYERS", "M2 M3 M4 M5").split()

trunks, others = [], []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    (trunks if is_trunk(net) else others).append(net)
colour = trunk_groups(trunks, reach, margin)
groups = max(colour.values()) + 1
print(f"trunk groups: {groups} for {len(trunks)} nets; sizes {[list(colour.values()).count(g) for g in range(groups)]}")
held, waiting, current = [], [], []
for net in trunks:
    c = colour[net.getName()]
    if c < group and c >= int(os.environ.get("HOLD_MAX", group)):
        net.clearGuides()
        net.setSpecial()
        waiting.append(net)
    elif c < group:
        if net.getWire() is None:
            print(f"FAIL: trunk net {net.getName()} of group {c} is not routed")
            sys.exit(1)
        held.append((net, hold_as_obstructions(net) if os.environ.get('HOLD') == 'obstructions' else hold_as_special(net)))
    elif c > group:
        net.clearGuides()
        net.setSpecial()
        waiting.append(net)
    else:
        net.clearGuides()
        current.append(net)
saved = []
for net in others:
    saved.append((net, save_guides(net)))
    net.clearGuides()
    net.setSpecial()
windows, zones = [], []
for net in current:
    for b in pin_boxes(net):
        windows.append(grow(b, reach))
        zones.append(grow(b, zone))
rects = union_minus(zones, windows)
walls = []
for name in wall_layers:
    layer = tech.findLayer(name)
    for r in rects:
        walls.append(odb.dbObstruction_create(block, layer, *r))
print(f"group {group}: {len(current)} nets routed, {len(held)} held, {len(waiting)} waiting, {len(windows)} pin windows, {len(rects)} wall rectangles on each of {wall_layers}")
tcl(design, "global_route -verbose")
print(f"destroyed {clear_pin_access(block)} stored access points")
start = time.time()
tcl(design, f"detailed_route -output_drc {os.environ['EXP_OUT']}.g{group}_drc.rpt -verbose 1 {os.environ.get('A_DR_ARGS', '')}")
print(f"group {group} detailed_route seconds {time.time() - start:.0f}")
for w in walls:
    odb.dbObstruction_destroy(w)
for net, wire in held:
    (release_obstructions if os.environ.get('HOLD') == 'obstructions' else release_held)(net, wire, source)
for net in waiting:
    net.clearSpecial()
for net, guides in saved:
    net.clearSpecial()
    restore_guides(net, guides)
odb.write_db(block.getDataBase(), os.environ["G_OUT"])
print(f"group {group} written")
sys.stdout.flush()
os._exit(0)
