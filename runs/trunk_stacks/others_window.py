# E3: every other net routed around the trunk wiring held as obstructions; trunk put back
import os, sys, time
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "trunk_window"))
import odb
from trunk_common import *
out = os.environ["W_OUT"]
design = session(int(os.environ["THREADS"]))
tcl(design, "source flow/setup.tcl")
tcl(design, f"load_stage {os.environ['W_IN']}")
tcl(design, f"source {os.environ['W_RULES']}")
block = design.getBlock()
source = source_block(os.environ["W_IN"])
held = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"): continue
    if is_trunk(net):
        held.append((net, hold_as_obstructions(net)))
    else:
        net.clearSpecial()
print("held", len(held), "trunk nets")
print("destroyed", clear_pin_access(block), "access points")
tcl(design, "set_global_routing_layer_adjustment M2-M7 0.25")
tcl(design, "global_route -verbose")
start = time.time()
tcl(design, f"detailed_route -output_drc {out}.drc.rpt -verbose 1 {os.environ.get('DR_ARGS', '-droute_end_iter 20')}")
print(f"others detailed_route seconds {time.time() - start:.0f}")
for net, h in held:
    release_obstructions(net, h, source)
odb.write_db(block.getDataBase(), out + ".odb")
sys.stdout.flush(); os._exit(0)
