"""Clock net detours on the global route.

Reads a database and the global router's segment file (grt::write_segments) and compares, for each clock net,
the routed wire length with the half perimeter of its pins' bounding box. A branch net that has to go round
the macro columns shows a wire length several times its half perimeter. Writes a report with the totals and
the nets with the most excess wire.

    openroad -no_init -python -exit flow/clock_detours.py DATABASE SEGMENTS REPORT
"""

import sys

import odb

SHOWN = 20


def read_segments(path, wanted):
    """Wire length (dbu) and vertical extent of the routed wire of each wanted net."""
    lengths = {}
    extent = {}
    net = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0] if fields[0] in wanted else None
                continue
            if net is None or len(fields) == 1:
                continue
            if len(fields) != 6:
                raise SystemExit(f"clock_detours: unparsed segment line: {line.rstrip()}")
            x1, y1, layer1, x2, y2, layer2 = fields
            x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
            lengths[net] = lengths.get(net, 0) + abs(x2 - x1) + abs(y2 - y1)
            low, high = extent.get(net, (y1, y1))
            extent[net] = (min(low, y1, y2), max(high, y1, y2))
    return lengths, extent


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    database, segments, report_path = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    pins = {}
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        boxes = []
        for iterm in net.getITerms():
            found, x, y = iterm.getAvgXY()
            if not found:
                box = iterm.getInst().getBBox()
                x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
            boxes.append((x, y))
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            boxes.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
        if len(boxes) > 1:
            pins[net.getName()] = boxes
    if not pins:
        raise SystemExit("clock_detours: no clock net with two pins or more in the database")

    lengths, extent = read_segments(segments, set(pins))
    missing = sorted(set(pins) - set(lengths))
    rows = []
    for name, points in pins.items():
        if name not in lengths:
            continue
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        hpwl = (max(xs) - min(xs)) + (max(ys) - min(ys))
        rows.append((lengths[name] - hpwl, name, lengths[name], hpwl, min(ys), max(ys), *extent[name], len(points)))
    rows.sort(reverse=True)
    wire = sum(row[2] for row in rows)
    half = sum(row[3] for row in rows)
    detoured = [row for row in rows if row[2] > 2 * row[3] + 20 * dbu]

    with open(report_path, "w") as out:
        out.write(f"clock nets of {database} on the global route of {segments}\n")
        out.write(f"nets: {len(rows)} routed, {len(missing)} with no route segment\n")
        out.write(f"wire: {wire / dbu:.0f} um against {half / dbu:.0f} um of pin half perimeters\n")
        out.write(f"nets with more than twice their half perimeter and 20 um: {len(detoured)}, "
                  f"{sum(row[0] for row in detoured) / dbu:.0f} um of excess wire\n\n")
        out.write(f"{'net':48} {'pins':>5} {'wire':>8} {'hpwl':>8} {'pins y':>15} {'wire y':>15}\n")
        for excess, name, length, hpwl, pin_low, pin_high, wire_low, wire_high, count in rows[:SHOWN]:
            out.write(f"{name:48} {count:5d} {length / dbu:8.1f} {hpwl / dbu:8.1f} "
                      f"{pin_low / dbu:7.1f}-{pin_high / dbu:<7.1f} {wire_low / dbu:7.1f}-{wire_high / dbu:<7.1f}\n")
        for name in missing[:SHOWN]:
            out.write(f"no route segment: {name}\n")
    print(open(report_path).read(), end="")


main()
