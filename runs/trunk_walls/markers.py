# Router markers of a window run by type and by what they involve: trunk, leaf or signal nets,
# and the walls. Usage: ODB=run.odb RPT=run.drc.rpt openroad -python -exit runs/trunk_walls/markers.py
import os, re, collections, odb
db = odb.dbDatabase.create(); odb.read_db(db, os.environ["ODB"]); block = db.getChip().getBlock()
def is_sink(it):
    m = it.getInst().getMaster()
    return m.isBlock() or (m.getName().startswith(("SDF","DFF","ICG")) and it.getMTerm().getName()=="CLK")
kind = {}
for n in block.getNets():
    if n.getSigType() == "CLOCK":
        loads = [i for i in n.getITerms() if i.isInputSignal()]
        kind[n.getName()] = "trunk" if loads and not any(is_sink(i) for i in loads) else "leaf"
    else:
        kind[n.getName()] = "signal"
ndr = collections.Counter((kind[n.getName()], n.getNonDefaultRule().getName() if n.getNonDefaultRule() else "none") for n in block.getNets() if kind[n.getName()] != "signal")
print("ndr", dict(ndr))
text = open(os.environ["RPT"]).read()
c = collections.Counter()
for b in text.split("violation type:")[1:]:
    t = b.split("\n")[0].strip()
    s = re.search(r"srcs:(.*)", b).group(1)
    nets = re.findall(r"net:(\S+)", s)
    obs = "obstruction" in s
    ks = tuple(sorted(set(kind.get(x, "?") for x in nets))) + (("walls",) if obs else ())
    layer = re.search(r"on Layer (\S+)", b).group(1)
    c[(t, ks)] += 1
for k, v in c.most_common(25): print(v, k)
os._exit(0)
