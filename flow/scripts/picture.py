# Layout picture of a placed level: cells shaded by density, macros, pins
import os
import struct
import sys
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["PICTURE_DATABASE"])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width_px = int(os.environ.get("PICTURE_WIDTH", "720"))
scale = width_px / die.dx()
height_px = int(die.dy() * scale) + 1

white = (255, 255, 255)
core_color = (236, 236, 236)
cell_color = (120, 120, 120)
sram_color = (70, 110, 190)
block_color = (150, 190, 140)
pin_color = (200, 40, 40)

pixels = [[white] * width_px for _ in range(height_px)]
coverage = [[0.0] * width_px for _ in range(height_px)]


def span(low, high, size):
    first = max(0, int((low - die.xMin() if size == width_px else low - die.yMin()) * scale))
    last = min(size - 1, int((high - die.xMin() if size == width_px else high - die.yMin()) * scale))
    return first, last


def fill(box, color, frame=None):
    x0, x1 = span(box.xMin(), box.xMax(), width_px)
    y0, y1 = span(box.yMin(), box.yMax(), height_px)
    for y in range(y0, y1 + 1):
        row = pixels[height_px - 1 - y]
        for x in range(x0, x1 + 1):
            edge = frame and (x in (x0, x1) or y in (y0, y1))
            row[x] = frame if edge else color


# Core
fill(block.getCoreArea(), core_color)

# Standard cells as coverage
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() == "CORE_WELLTAP":
        continue
    box = inst.getBBox()
    x0, x1 = span(box.xMin(), box.xMax(), width_px)
    y0, y1 = span(box.yMin(), box.yMax(), height_px)
    share = ((box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) * scale * scale) / ((x1 - x0 + 1) * (y1 - y0 + 1))
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            coverage[y][x] += share
for y in range(height_px):
    row = pixels[height_px - 1 - y]
    for x in range(width_px):
        amount = min(1.0, coverage[y][x])
        if amount > 0:
            base = row[x]
            row[x] = tuple(int(base[i] + (cell_color[i] - base[i]) * amount) for i in range(3))

# Macros: SRAMs in blue, hardened blocks in green
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    color = sram_color if master.getName().startswith("fakeram") else block_color
    frame = tuple(max(0, channel - 60) for channel in color)
    fill(inst.getBBox(), color, frame)

# Pins
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        center_x = (box.xMin() + box.xMax()) // 2
        center_y = (box.yMin() + box.yMax()) // 2
        x = min(width_px - 1, max(0, int((center_x - die.xMin()) * scale)))
        y = min(height_px - 1, max(0, int((center_y - die.yMin()) * scale)))
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                if 0 <= x + dx < width_px and 0 <= y + dy < height_px:
                    pixels[height_px - 1 - (y + dy)][x + dx] = pin_color

# PNG
raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(os.environ["PICTURE_OUTPUT"], "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
print(f"Picture {os.environ['PICTURE_OUTPUT']}: {width_px} x {height_px} px")
sys.exit(0)
