# Session B: trunk wiring held as special wires, every other net routed around it, trunk restored
import os, sys, time
import odb
from trunk_common import *

threads = int(os.environ["THREADS"])
design = session(threads)
tcl(design, "source flow/setup.tcl")
tcl(design, f"load_stage {os.environ['EXP_OUT']}.a.odb")
tcl(design, f"source {os.environ['EXP_RULES']}")
block = design.getBlock()
source = source_block(os.environ['EXP_OUT'] + '.a.odb')

held = []
for net in block.getNets():
    if net.isSpecial() or not is_trunk(net):
        continue
    if net.getWire() is None:
        print(f"unrouted trunk net {net.getName()}")
        continue
    held.append((net, hold_as_obstructions(net) if os.environ.get('HOLD') == 'obstructions' else hold_as_special(net, bloat=True)))
print(f"held {len(held)} trunk nets as special wiring")
tcl(design, "filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}")
tcl(design, "global_connect")
print(f"destroyed {clear_pin_access(block)} stored access points")
start = time.time()
tcl(design, f"detailed_route -output_drc {os.environ['EXP_OUT']}.drc.rpt -verbose 1")
print(f"detailed_route seconds {time.time() - start:.0f}")
for net, h in held:
    (release_obstructions if os.environ.get('HOLD') == 'obstructions' else release_held)(net, h, source)
odb.write_db(block.getDataBase(), os.environ["EXP_OUT"] + ".odb")
print("step B written")

sys.stdout.flush()
os._exit(0)
