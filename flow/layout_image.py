# -----------------------------------------------------------------------------
# layout_image.py : small PNG of a placed or routed database
# -----------------------------------------------------------------------------

# Run as: openroad -python flow/layout_image.py OUT.png WIDTH LEF... ODB
# Cells are drawn as density, macros and blocks in grey, supply straps and
# pins by layer. No GUI is needed.
import struct
import sys
import zlib

import numpy
import odb

out_path, width = sys.argv[1], int(sys.argv[2])
lef_paths, odb_path = sys.argv[3:-1], sys.argv[-1]

database = odb.dbDatabase.create()
for path in lef_paths:
    odb.read_lef(database, path)
odb.read_db(database, odb_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale)
image = numpy.full((height, width, 3), 255.0)


def paint(box, color, alpha=1.0):
    x0 = int(max(0, (box.xMin() - die.xMin()) * scale))
    x1 = int(min(width, max(x0 + 1, (box.xMax() - die.xMin()) * scale)))
    y0 = int(max(0, (die.yMax() - box.yMax()) * scale))
    y1 = int(min(height, max(y0 + 1, (die.yMax() - box.yMin()) * scale)))
    image[y0:y1, x0:x1] = (1 - alpha) * image[y0:y1, x0:x1] + alpha * numpy.array(color)


# Standard cells by density, filler left out, macros and blocks on top
density = numpy.zeros((height, width))
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock() or master.isFiller():
        continue
    x = int((box.xMin() + box.xMax()) / 2 * scale)
    y = int((die.yMax() - (box.yMin() + box.yMax()) / 2) * scale)
    if 0 <= x < width and 0 <= y < height:
        density[y, x] += master.getWidth() * master.getHeight() * scale * scale
# Spread over a 5 x 5 pixel window, so that the shade is the local
# utilization rather than a dot per cell.
padded = numpy.pad(density, 2)
window = sum(padded[dy:dy + height, dx:dx + width] for dy in range(5) for dx in range(5)) / 25.0
density = (numpy.round(numpy.clip(window, 0, 1) * 6) / 6)[:, :, None]
image = image * (1 - 0.75 * density) + numpy.array([40, 90, 170]) * 0.75 * density

for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        paint(box, (150, 150, 150), 0.8)
        edge = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMin() + int(1 / scale))
        paint(edge, (60, 60, 60))

# Supply straps on the upper layers
strap_colors = {"M5": (220, 150, 60), "M6": (80, 170, 90), "M7": (160, 80, 200),
                "M8": (200, 70, 110), "M9": (70, 170, 170)}
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            if layer in strap_colors and box.getWireShapeType() == "STRIPE":
                paint(box, strap_colors[layer], 0.35)

# Signal pins
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            grown = odb.Rect(box.xMin() - int(1 / scale), box.yMin() - int(1 / scale),
                             box.xMax() + int(1 / scale), box.yMax() + int(1 / scale))
            paint(grown, (200, 30, 30))

rows = image.astype(numpy.uint8)
raw = b"".join(b"\x00" + rows[y].tobytes() for y in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(out_path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
