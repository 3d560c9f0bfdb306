"""Nets across each macro column on the global route.

Reads a database and the global router's guide file and, for each macro column of the spine and for the device
replay stack and the host replay macros, counts on each layer the nets with a guide over the column and the nets whose guide spans the
column from its west edge to its east edge, against the horizontal tracks across its height. Columns are the
groups of macros whose x ranges overlap. The supply straps take part of the tracks counted here (M6 straps of
0.288 um every 2.7 um, about a sixth of M6), so usage near 85% on M6 is full.

    openroad -no_init -python -exit flow/spine_crossings.py DATABASE GUIDES REPORT
"""

import sys

import odb

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
KINDS = {"fakeram7_64x256": "device replay stack", "fakeram_256x128": "host replay macro"}


def columns(block):
    boxes = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        kind = KINDS.get(master, "spine column" if master.startswith("fakeregfile_") else None)
        if kind:
            box = inst.getBBox()
            boxes.append([box.xMin(), box.yMin(), box.xMax(), box.yMax(), kind, [inst.getName()]])
    boxes.sort()
    merged = []
    for box in boxes:
        if merged and box[0] < merged[-1][2] and box[4] == merged[-1][4]:
            last = merged[-1]
            last[1], last[2], last[3] = min(last[1], box[1]), max(last[2], box[2]), max(last[3], box[3])
            last[5] += box[5]
        else:
            merged.append(box)
    return merged


def read_guides(path, regions):
    over = [{layer: set() for layer in LAYERS} for _ in regions]
    across = [{layer: set() for layer in LAYERS} for _ in regions]
    net = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 1:
                if fields[0] not in "()":
                    net = fields[0]
                continue
            if len(fields) != 5:
                raise SystemExit(f"spine_crossings: unparsed guide line: {line.rstrip()}")
            x1, y1, x2, y2, layer = int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]
            if layer not in LAYERS:
                continue
            for index, (left, bottom, right, top, *_rest) in enumerate(regions):
                if x1 >= right or x2 <= left or y1 >= top or y2 <= bottom:
                    continue
                over[index][layer].add(net)
                if x1 <= left and x2 >= right:
                    across[index][layer].add(net)
    return over, across


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    database, guides, report_path = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    regions = columns(block)
    if not regions:
        raise SystemExit("spine_crossings: no macro column in the database")
    over, across = read_guides(guides, regions)
    if not any(over[index][layer] for index in range(len(regions)) for layer in LAYERS):
        raise SystemExit(f"spine_crossings: no guide over any column in {guides}")

    with open(report_path, "w") as out:
        out.write(f"nets over and across each macro column: {database}, guides {guides}\n")
        for index, (left, bottom, right, top, kind, names) in enumerate(regions):
            out.write(f"\n{kind}: {len(names)} macros, x {left / dbu:.1f} to {right / dbu:.1f} um, "
                      f"y {bottom / dbu:.1f} to {top / dbu:.1f} um\n")
            out.write(f"{'layer':6} {'nets over':>10} {'nets across':>12} {'tracks':>7} {'usage':>6}\n")
            for layer in LAYERS:
                tech_layer = tech.findLayer(layer)
                count = len(across[index][layer])
                if tech_layer.getDirection() == "HORIZONTAL":
                    tracks = int((top - bottom) / tech_layer.getPitchY())
                    usage = f"{100.0 * count / tracks:.0f}%"
                else:
                    tracks, usage = "-", "-"
                out.write(f"{layer:6} {len(over[index][layer]):10d} {count:12d} {tracks!s:>7} {usage:>6}\n")
    print(open(report_path).read(), end="")


main()
