# Layout picture of a placed or routed level, with a detailed router's violations marked when
# its report is given: layout_picture.py DB.odb PICTURE.png [WIDTH [DRC_REPORT]]
# With LAYOUT_NETS="NET ..." in the environment, the routed wires of those nets are drawn in
# orange, with their pins' cells in black.
import os
import re
import struct
import sys
import zlib

import odb

database_path = sys.argv[1]
picture_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
drc_path = sys.argv[4] if len(sys.argv) > 4 else None

# Read the database
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = max(1, int(die.dy() * scale))
print(f"layout_picture: {database_path} {die.dx() / 1000:.1f} x {die.dy() / 1000:.1f} um -> {width} x {height} px")

# Shade every standard cell, macros apart
pixels = bytearray([255] * (width * height * 3))
macros = []
cells = []
for inst in block.getInsts():
    box = inst.getBBox()
    # Leave out fillers, decaps and taps, which would grey every row of a filled layout
    if inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    if inst.getMaster().isBlock():
        macros.append(box)
    else:
        cells.append(box)

# Draw macros as filled blue boxes with a dark frame
def fill(x0, y0, x1, y1, color):
    for y in range(max(0, y0), min(height, y1)):
        for x in range(max(0, x0), min(width, x1)):
            pixels[3 * (y * width + x):3 * (y * width + x) + 3] = color

for box in cells:
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    fill(x0, y0, x1, y1, bytes([185, 185, 195]))

for box in macros:
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = int((box.xMax() - die.xMin()) * scale)
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = int((die.yMax() - box.yMin()) * scale)
    fill(x0, y0, x1, y1, bytes([70, 110, 180]))
    fill(x0, y0, x1, y0 + 1, bytes([20, 30, 60]))
    fill(x0, y1 - 1, x1, y1, bytes([20, 30, 60]))
    fill(x0, y0, x0 + 1, y1, bytes([20, 30, 60]))
    fill(x1 - 1, y0, x1, y1, bytes([20, 30, 60]))

# Mark the pins in red
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            x = int((box.xMin() - die.xMin()) * scale)
            y = int((die.yMax() - box.yMax()) * scale)
            fill(x - 1, y - 1, x + 2, y + 2, bytes([200, 30, 30]))

# Mark each of the router's violations with a small black square
if drc_path:
    text = open(drc_path).read()
    boxes = re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text)
    entries = text.count("violation type:")
    if entries == 0 or len(boxes) != entries:
        sys.exit(f"layout_picture: {drc_path}: {entries} violations but {len(boxes)} boxes read")
    dbu = block.getDbUnitsPerMicron()
    for x0, y0, x1, y1 in boxes:
        x = int(((float(x0) + float(x1)) / 2 * dbu - die.xMin()) * scale)
        y = int((die.yMax() - (float(y0) + float(y1)) / 2 * dbu) * scale)
        fill(x - 1, y - 1, x + 1, y + 1, bytes([0, 0, 0]))
    print(f"layout_picture: {len(boxes)} violations of {drc_path} marked")

# Draw the routed wires of the named nets, segment by segment along each wire path
def line(xa, ya, xb, yb, color):
    fill(min(xa, xb), min(ya, yb), max(xa, xb) + 1, max(ya, yb) + 1, color)

for name in os.environ.get("LAYOUT_NETS", "").split():
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        sys.exit(f"layout_picture: net {name} is missing or has no routed wire")
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    previous = None
    length = 0
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            previous = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if previous is not None:
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                line(int((previous[0] - die.xMin()) * scale), int((die.yMax() - previous[1]) * scale),
                     int((point[0] - die.xMin()) * scale), int((die.yMax() - point[1]) * scale), bytes([240, 130, 0]))
            previous = point
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        fill(int((box.xMin() - die.xMin()) * scale) - 1, int((die.yMax() - box.yMax()) * scale) - 1,
             int((box.xMax() - die.xMin()) * scale) + 2, int((die.yMax() - box.yMin()) * scale) + 2, bytes([0, 0, 0]))
    print(f"layout_picture: net {name}: {length / block.getDbUnitsPerMicron():.1f} um of routed wire")

# Write the PNG
rows = b"".join(b"\x00" + bytes(pixels[3 * width * y:3 * width * (y + 1)]) for y in range(height))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
    picture.write(chunk(b"IEND", b""))
print(f"layout_picture: wrote {picture_path}")
