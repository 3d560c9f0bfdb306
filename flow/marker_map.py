import re
import struct
import sys
import zlib

from openroad import Design, Tech

database_path, report_path, image_path = sys.argv[1:4]
bin_microns = 5.0
pixels_per_bin = 4

tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
die = block.getDieArea()
dbu = block.getDbUnitsPerMicron()

# marker centres from the router's report
pattern = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")
markers = []
for line in open(report_path):
    found = pattern.search(line)
    if found:
        x1, y1, x2, y2 = (float(value) for value in found.groups()[:4])
        markers.append(((x1 + x2) / 2, (y1 + y2) / 2, found.group(5)))
if not markers:
    sys.exit(f"no markers read from {report_path}")

columns = int(die.dx() / dbu / bin_microns) + 1
rows = int(die.dy() / dbu / bin_microns) + 1
counts = [[0] * columns for _ in range(rows)]
for x, y, layer in markers:
    column = min(columns - 1, max(0, int((x - die.xMin() / dbu) / bin_microns)))
    row = min(rows - 1, max(0, int((y - die.yMin() / dbu) / bin_microns)))
    counts[row][column] += 1

# shares of the markers in the fullest bins
ordered = sorted((count for row in counts for count in row), reverse=True)
total = len(markers)
print(f"{total} markers in {rows * columns} bins of {bin_microns} um")
for share in (0.01, 0.05, 0.10):
    top = ordered[:max(1, int(share * len(ordered)))]
    print(f"fullest {100 * share:.0f}% of bins hold {100 * sum(top) / total:.1f}% of the markers")
print("fullest bins (x, y of the lower left corner, um)")
places = sorted(((counts[row][column], column, row) for row in range(rows) for column in range(columns)),
                reverse=True)[:10]
for count, column, row in places:
    print(f"  {column * bin_microns:7.1f} {row * bin_microns:7.1f} {count:6d}")

# white for none, through yellow to red at the fullest bin
width = columns * pixels_per_bin
height = rows * pixels_per_bin
image = bytearray(b"\xff" * (width * height * 3))
peak = max(ordered[0], 1)
for row in range(rows):
    for column in range(columns):
        value = counts[row][column] / peak
        shade = bytes((255, int(255 * (1 - min(1.0, 2 * value))), int(255 * (1 - min(1.0, value)))))
        if not counts[row][column]:
            shade = b"\xff\xff\xff"
        for y in range(pixels_per_bin):
            line = (height - 1 - (row * pixels_per_bin + y)) * width
            for x in range(pixels_per_bin):
                offset = 3 * (line + column * pixels_per_bin + x)
                image[offset:offset + 3] = shade
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        left = int((box.xMin() - die.xMin()) / dbu / bin_microns * pixels_per_bin)
        right = min(int((box.xMax() - die.xMin()) / dbu / bin_microns * pixels_per_bin), width - 1)
        bottom = height - 1 - min(int((box.yMin() - die.yMin()) / dbu / bin_microns * pixels_per_bin), height - 1)
        top = height - 1 - min(int((box.yMax() - die.yMin()) / dbu / bin_microns * pixels_per_bin), height - 1)
        for x in range(left, right + 1):
            for y in (top, bottom):
                image[3 * (y * width + x):3 * (y * width + x) + 3] = b"\x00\x00\x00"
        for y in range(top, bottom + 1):
            for x in (left, right):
                image[3 * (y * width + x):3 * (y * width + x) + 3] = b"\x00\x00\x00"

raw = b"".join(b"\x00" + bytes(image[3 * row * width:3 * (row + 1) * width]) for row in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(image_path, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    file.write(chunk(b"IEND", b""))
print(f"{image_path}: {width} x {height} pixels")
