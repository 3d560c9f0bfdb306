import struct
import sys
import zlib

from openroad import Design, Tech

database_path, segment_path, image_path = sys.argv[1:4]
pixels_per_bin = 4
bin_microns = 4.0

tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
die = block.getDieArea()

# route segments of each net, from gcell centre to gcell centre
segments = []
for line in open(segment_path):
    words = line.split()
    if len(words) == 6 and words[2] == words[5] and (words[0], words[1]) != (words[3], words[4]):
        x1, y1, x2, y2 = int(words[0]), int(words[1]), int(words[3]), int(words[4])
        segments.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), words[2]))
if not segments:
    sys.exit(f"no route segments in {segment_path}")
bin_size = int(bin_microns * block.getDbUnitsPerMicron())
columns = die.dx() // bin_size + 1
rows = die.dy() // bin_size + 1

# Demand is the wire length in each bin on each layer, and capacity the whole track length the bin holds,
# before the router's adjustments and the supply straps. The map shows the fullest layer of each bin.
layers = {}
for name in {segment[4] for segment in segments}:
    layer = tech.getDB().getTech().findLayer(name)
    pitch = layer.getPitchY() if layer.getDirection() == "HORIZONTAL" else layer.getPitchX()
    capacity = bin_size / pitch * bin_size
    layers[name] = (capacity, [[0.0] * columns for _ in range(rows)])
for x1, y1, x2, y2, name in segments:
    demand = layers[name][1]
    row = (y1 - die.yMin()) // bin_size
    column = (x1 - die.xMin()) // bin_size
    if y1 == y2:
        for column in range(column, (x2 - die.xMin()) // bin_size + 1):
            left = die.xMin() + column * bin_size
            demand[row][column] += max(0, min(x2, left + bin_size) - max(x1, left))
    else:
        for row in range(row, (y2 - die.yMin()) // bin_size + 1):
            bottom = die.yMin() + row * bin_size
            demand[row][column] += max(0, min(y2, bottom + bin_size) - max(y1, bottom))
usage = [[max(layers[name][1][row][column] / layers[name][0] for name in layers) for column in range(columns)]
         for row in range(rows)]

width = columns * pixels_per_bin
height = rows * pixels_per_bin
image = bytearray(width * height * 3)


def colour(value):
    # blue below half, through green and yellow to red at full and beyond
    value = max(0.0, min(value, 1.0))
    if value < 0.5:
        return (0, int(510 * value), int(255 * (1 - 2 * value)))
    return (int(510 * (value - 0.5)), int(255 * (1 - (value - 0.5) * 2) + 0.5), 0) if value < 1.0 else (255, 0, 0)


for row in range(rows):
    for column in range(columns):
        shade = bytes(colour(usage[row][column]))
        for y in range(pixels_per_bin):
            line = (height - 1 - (row * pixels_per_bin + y)) * width
            for x in range(pixels_per_bin):
                offset = 3 * (line + column * pixels_per_bin + x)
                image[offset:offset + 3] = shade


def outline(box, shade):
    left = (box.xMin() - die.xMin()) * pixels_per_bin // bin_size
    right = min((box.xMax() - die.xMin()) * pixels_per_bin // bin_size, width - 1)
    top = height - 1 - min((box.yMax() - die.yMin()) * pixels_per_bin // bin_size, height - 1)
    bottom = height - 1 - (box.yMin() - die.yMin()) * pixels_per_bin // bin_size
    for x in range(left, right + 1):
        for y in (top, bottom):
            image[3 * (y * width + x):3 * (y * width + x) + 3] = shade
    for y in range(top, bottom + 1):
        for x in (left, right):
            image[3 * (y * width + x):3 * (y * width + x) + 3] = shade


for inst in block.getInsts():
    if inst.getMaster().isBlock():
        outline(inst.getBBox(), b"\xff\xff\xff")
for blockage in block.getBlockages():
    outline(blockage.getBBox(), b"\x80\x80\x80")

raw = b"".join(b"\x00" + bytes(image[3 * row * width:3 * (row + 1) * width]) for row in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(image_path, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    file.write(chunk(b"IEND", b""))
fullest = max(max(row) for row in usage)
print(f"{'layer':<6} {'mean':>6} {'bins >= 80%':>12} {'bins >= 100%':>13}")
for name in sorted(layers):
    capacity, demand = layers[name]
    shares = [value / capacity for row in demand for value in row]
    print(f"{name:<6} {100 * sum(shares) / len(shares):5.1f}% {sum(share >= 0.8 for share in shares):12d} "
          f"{sum(share >= 1.0 for share in shares):13d}")
print(f"{image_path}: {width} x {height} pixels, bins of {bin_microns} um, "
      f"fullest bin {100 * fullest:.0f}% of its tracks")
