import collections
import sys

from openroad import Design, Tech

# Usage: box_cells.py DATABASE MASTER_PREFIX X1,Y1,X2,Y2 [...]
# Cells whose centres lie in each box (um), with their area, signal pins and masters, and the register scopes
# that the nets of the cells named by MASTER_PREFIX reach.
database_path, traced_prefix = sys.argv[1:3]
boxes = sys.argv[3:]
if not boxes:
    sys.exit("no box given")

tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
physical_only = ("FILLER", "DECAP", "TAPCELL")

for box in boxes:
    x1, y1, x2, y2 = (float(value) * dbu for value in box.split(","))
    masters = collections.Counter()
    scopes = collections.Counter()
    area = 0
    pins = 0
    for inst in block.getInsts():
        bbox = inst.getBBox()
        centre_x = (bbox.xMin() + bbox.xMax()) / 2
        centre_y = (bbox.yMin() + bbox.yMax()) / 2
        if not (x1 <= centre_x < x2 and y1 <= centre_y < y2):
            continue
        master = inst.getMaster()
        if master.getName().startswith(physical_only):
            continue
        masters[master.getName()] += 1
        area += master.getWidth() * master.getHeight()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            pins += 1
            if not master.getName().startswith(traced_prefix):
                continue
            for other in net.getITerms():
                name = other.getInst().getName().replace("\\", "")
                if "." in name and other.getInst() != inst:
                    scopes[".".join(name.split(".")[:3])] += 1

    box_area = (x2 - x1) * (y2 - y1)
    print(f"box {box} um: {sum(masters.values())} cells, {100.0 * area / box_area:.1f}% cell area, "
          f"{pins} signal pins, {pins / (box_area / dbu / dbu):.1f} per um2")
    print("  masters: " + ", ".join(f"{name} {count}" for name, count in masters.most_common(8)))
    print(f"  scopes reached by {traced_prefix}: " + ", ".join(f"{name} {count}" for name, count in scopes.most_common(6)))
