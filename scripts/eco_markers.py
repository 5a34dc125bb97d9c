# Markers of a stopped ECO route, with the cells under each and the nets it names
#   openroad -python -no_init -exit scripts/eco_markers.py STOPPED_ODB DRC_REPORT
import re
import sys

from openroad import Design, Tech

odb_path, report = sys.argv[-2], sys.argv[-1]
text = open(report).read()
markers = re.findall(r"violation type: (.*?)\n\s*srcs:(.*?)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)",
                     text)
if not markers or len(markers) != text.count("violation type:"):
    print(f"FAIL: eco_markers: {len(markers)} of {text.count('violation type:')} markers read in {report}")
    sys.exit(1)

tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
instances = list(block.getInsts())

under_new = 0
for kind, sources, x1, y1, x2, y2, layer in markers:
    x1, y1, x2, y2 = [round(float(value) * dbu) for value in (x1, y1, x2, y2)]
    print(f"{kind} on {layer} at ({x1 / dbu:.3f}, {y1 / dbu:.3f}) - ({x2 / dbu:.3f}, {y2 / dbu:.3f}): {sources.strip()}")
    cells = [inst for inst in instances
             if inst.getBBox().xMin() <= x2 and inst.getBBox().xMax() >= x1
             and inst.getBBox().yMin() <= y2 and inst.getBBox().yMax() >= y1]
    for inst in cells:
        box = inst.getBBox()
        print(f"    cell {inst.getName()} {inst.getMaster().getName()} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}),"
              f" {(box.xMax() - box.xMin()) / dbu:.3f} um wide")
    if any(inst.getName().startswith("hold") for inst in cells):
        under_new += 1
    for source in sources.split():
        if not source.startswith("net:"):
            continue
        net = block.findNet(source[4:])
        if net is None:
            print(f"FAIL: eco_markers: no net {source[4:]} in {odb_path}")
            sys.exit(1)
        pins = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
        print(f"    net {net.getName()} ({net.getSigType()}): {len(pins)} pins, {' '.join(pins[:4])}")
print(f"{len(markers)} markers, {under_new} inside a new hold buffer's outline")
