# E4: every net regular; the router's own check and repair of the joined wiring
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
print("destroyed", clear_pin_access(block), "access points")
start = time.time()
tcl(design, f"detailed_route -output_drc {out}.drc.rpt -verbose 1 {os.environ.get('DR_ARGS', '-droute_end_iter 3')}")
print(f"repair detailed_route seconds {time.time() - start:.0f}")
odb.write_db(block.getDataBase(), out + ".odb")
sys.stdout.flush(); os._exit(0)
