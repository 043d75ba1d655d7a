# Session C: every net regular again; the router's own check and repair of the joined wiring
import os, sys, time
import odb
from trunk_common import *

threads = int(os.environ["THREADS"])
design = session(threads)
tcl(design, "source flow/setup.tcl")
tcl(design, f"load_stage {os.environ['EXP_OUT']}.odb")
tcl(design, f"source {os.environ['EXP_RULES']}")
block = design.getBlock()
print(f"destroyed {clear_pin_access(block)} stored access points")
start = time.time()
tcl(design, f"detailed_route -output_drc {os.environ['EXP_OUT']}.c_drc.rpt -verbose 1 {os.environ.get('C_DR_ARGS', '')}")
print(f"repair detailed_route seconds {time.time() - start:.0f}")
odb.write_db(block.getDataBase(), os.environ["EXP_OUT"] + ".c.odb")
print("step C written")
sys.stdout.flush()
os._exit(0)
