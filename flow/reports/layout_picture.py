# Draws a small picture of a placed or routed database for the run records: standard cells in
# blue, macros in grey with their pin edges in yellow, signal pins in red at the die edge.
# openroad -python -exit flow/reports/layout_picture.py DATABASE PICTURE.png [WIDTH]
import struct
import sys
import zlib

import odb

database, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 250

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = round(die.dy() * scale)
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def fill(box, colour):
    left = max(0, int((box.xMin() - die.xMin()) * scale))
    right = min(width, max(left + 1, int((box.xMax() - die.xMin()) * scale)))
    bottom = max(0, int((box.yMin() - die.yMin()) * scale))
    top = min(height, max(bottom + 1, int((box.yMax() - die.yMin()) * scale)))
    for row in range(bottom, top):
        line = pixels[height - 1 - row]
        for column in range(left, right):
            line[column] = colour


# cells and macros
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isFiller():
        continue
    if master.isBlock():
        fill(inst.getBBox(), (150, 150, 150))
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            found, x, y = iterm.getAvgXY()
            if found:
                fill(odb.Rect(x - 200, y - 200, x + 200, y + 200), (230, 200, 0))
    else:
        fill(inst.getBBox(), (60, 90, 200))

# signal pins
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        box = pin.getBBox()
        fill(odb.Rect(box.xMin() - 300, box.yMin() - 300, box.xMax() + 300, box.yMax() + 300), (220, 30, 30))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)
with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"layout_picture: {picture}, {width} x {height}")
