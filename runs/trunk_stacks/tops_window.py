# E2: tops. Each stub's landing becomes a block pin of its trunk net; the trunk nets are routed
# on M6 and M7 only between their landings; then stubs and tops are joined into the trunk nets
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
source = source_block(os.environ['W_IN'])
stubs = []
for line in open(os.environ["W_MAP"]):
    name, trunk, inst, pin = line.split()
    stubs.append((block.findNet(name), block.findNet(trunk), block.findBTerm(name)))
for stub, trunk, bterm in stubs:
    bterm.disconnect(); bterm.connect(trunk)
    stub.setSpecial(); stub.clearGuides()
for stub, trunk, bterm in stubs:
    trunk.clearSpecial(); trunk.clearGuides(); trunk.setNonDefaultRule(None)
print("destroyed", clear_pin_access(block), "access points")
tcl(design, "set_routing_layers -signal M6-M7 -clock M6-M7")
tcl(design, "set_global_routing_layer_adjustment M2-M7 0.25")
tcl(design, "global_route -verbose")
start = time.time()
tcl(design, f"detailed_route -output_drc {out}.drc.rpt -verbose 1 -droute_end_iter 10")
print(f"top detailed_route seconds {time.time() - start:.0f}")
odb.write_db(block.getDataBase(), out + ".odb")
# join
missing = 0
for stub, trunk, bterm in stubs:
    src = source.findNet(stub.getName()).getWire()
    if trunk.getWire() is None or src is None:
        missing += 1; continue
    trunk.getWire().append(src)
m6 = block.getDataBase().getTech().findLayer("M6")
half = m6.getWidth() // 2
for stub, trunk, bterm in stubs:
    # the landing box was a pin to both sessions: it becomes metal of the trunk net
    box = bterm.getBBox()
    enc = odb.dbWireEncoder(); enc.append(trunk.getWire())
    yc = (box.yMin() + box.yMax()) // 2
    enc.newPath(m6, "ROUTED"); enc.addPoint(box.xMin() + half, yc); enc.addPoint(box.xMax() - half, yc); enc.end()
for stub, trunk, bterm in stubs:
    iterms = list(stub.getITerms())
    if stub.getWire() is not None: odb.dbWire_destroy(stub.getWire())
    odb.dbBTerm_destroy(bterm)
    for it in iterms:
        it.disconnect(); it.connect(trunk)
    odb.dbNet_destroy(stub)
print("joined; missing", missing)
odb.write_db(block.getDataBase(), out + ".m.odb")
sys.stdout.flush(); os._exit(0)
