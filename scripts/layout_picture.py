"""Small PNG of a placed or routed database: macros in colour by unit, standard
cells as grey density, ports as dots on the die edge.

Usage: openroad -python -no_init -exit scripts/layout_picture.py DATABASE.odb OUT.png [WIDTH]
"""

import struct
import sys
import zlib

import odb

UNIT_COLOURS = {
    "u_ingest": (230, 120, 40),
    "u_neighbor": (60, 120, 220),
    "u_label": (150, 70, 190),
    "u_accum": (40, 170, 90),
    "u_tracker": (210, 60, 60),
}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    die = block.getDieArea()
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    scale = width / (die.xMax() - die.xMin())
    height = int((die.yMax() - die.yMin()) * scale) + 1

    def pixel_box(box):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = int((box.xMax() - die.xMin()) * scale)
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = int((die.yMax() - box.yMin()) * scale)
        return max(x0, 0), max(y0, 0), min(x1, width - 1), min(y1, height - 1)

    # standard-cell area per pixel
    area = [0.0] * (width * height)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller():
            continue
        box = inst.getBBox()
        x0, y0, x1, y1 = pixel_box(box)
        share = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) * scale * scale / max(1, (x1 - x0 + 1) * (y1 - y0 + 1))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                area[y * width + x] += share

    pixels = bytearray([255] * (width * height * 3))
    for index, value in enumerate(area):
        shade = 255 - 50 * int(4 * min(1.0, value))
        pixels[3 * index:3 * index + 3] = bytes((shade, shade, shade))

    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        unit = inst.getName().split(".")[0]
        colour = UNIT_COLOURS.get(unit, (120, 120, 120))
        x0, y0, x1, y1 = pixel_box(inst.getBBox())
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                edge = x in (x0, x1) or y in (y0, y1)
                pixels[3 * (y * width + x):3 * (y * width + x) + 3] = bytes((0, 0, 0) if edge else colour)

    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            box = pin.getBBox()
            x = min(width - 1, max(0, int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale)))
            y = min(height - 1, max(0, int((die.yMax() - (box.yMin() + box.yMax()) / 2) * scale)))
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    px, py = x + dx, y + dy
                    if 0 <= px < width and 0 <= py < height:
                        pixels[3 * (py * width + px):3 * (py * width + px) + 3] = bytes((230, 180, 0))

    write_png(sys.argv[2], width, height, pixels)
    print(f"picture {sys.argv[2]}: {width} x {height} pixels, die {(die.xMax() - die.xMin()) / block.getDefUnits():.0f} x "
          f"{(die.yMax() - die.yMin()) / block.getDefUnits():.0f} um")


main()
