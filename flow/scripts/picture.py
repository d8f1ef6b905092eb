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
block_color = (205, 205, 220)
pin_color = (200, 40, 40)

pixels = [[white] * width_px for _ in range(height_px)]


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

# Standard cells, by unit, as density over 4-pixel tiles
tile = 4
unit_colors = {"u_fft": (220, 130, 40), "u_bin": (60, 150, 80), "u_ctl": (140, 90, 170),
               "u_front": (220, 130, 40), "u_train": (60, 150, 80), "u_merge": (140, 90, 170),
               "u_dealer": (200, 170, 40), "u_regs": (40, 150, 170), "u_mbist": (170, 60, 60)}
columns = width_px // tile + 1
rows = height_px // tile + 1
tiles = [[{} for _ in range(columns)] for _ in range(rows)]
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() == "CORE_WELLTAP":
        continue
    box = inst.getBBox()
    x = int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale) // tile
    y = int(((box.yMin() + box.yMax()) / 2 - die.yMin()) * scale) // tile
    unit = inst.getName().split("/")[0].split(".")[0]
    area = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) * scale * scale
    if 0 <= x < columns and 0 <= y < rows:
        tiles[y][x][unit] = tiles[y][x].get(unit, 0.0) + area
for y in range(rows):
    for x in range(columns):
        if not tiles[y][x]:
            continue
        unit = max(tiles[y][x], key=tiles[y][x].get)
        color = unit_colors.get(unit, cell_color)
        amount = min(1.0, sum(tiles[y][x].values()) / (tile * tile))
        amount = round(amount * 4) / 4
        for py in range(y * tile, min(height_px, (y + 1) * tile)):
            row = pixels[height_px - 1 - py]
            for px in range(x * tile, min(width_px, (x + 1) * tile)):
                base = row[px]
                row[px] = tuple(int(base[i] + (color[i] - base[i]) * amount) for i in range(3))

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
