"""Draws the placement density and the RUDY map of a placed dcm database as PNG files."""

import argparse
import csv
import struct
import sys
import zlib

import odb

SCALE = 3.0  # pixels per micron


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def heat(value):
    """White through yellow to red for 0 to 1."""
    value = max(0.0, min(1.0, value))
    if value < 0.5:
        return (255, 255, int(255 * (1 - 2 * value)))
    return (255, int(255 * (2 - 2 * value)), 0)


class Canvas:
    def __init__(self, block):
        die = block.getDieArea()
        self.dbu = block.getDbUnitsPerMicron()
        self.width = int(die.dx() / self.dbu * SCALE) + 1
        self.height = int(die.dy() / self.dbu * SCALE) + 1
        self.pixels = bytearray([255] * (self.width * self.height * 3))

    def box(self, x0, y0, x1, y1):
        """Pixel bounds of a box in database units, with y pointing down."""
        left = int(x0 / self.dbu * SCALE)
        right = max(left + 1, int(x1 / self.dbu * SCALE))
        top = self.height - max(1, int(y1 / self.dbu * SCALE))
        bottom = self.height - int(y0 / self.dbu * SCALE)
        return left, max(0, top), min(self.width, right), min(self.height, bottom)

    def fill(self, bounds, colour):
        left, top, right, bottom = bounds
        for y in range(top, bottom):
            for x in range(left, right):
                offset = (y * self.width + x) * 3
                self.pixels[offset:offset + 3] = bytes(colour)

    def outline(self, bounds, colour):
        left, top, right, bottom = bounds
        self.fill((left, top, right, top + 1), colour)
        self.fill((left, bottom - 1, right, bottom), colour)
        self.fill((left, top, left + 1, bottom), colour)
        self.fill((right - 1, top, right, bottom), colour)

    def macros(self, block):
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                bounds = self.box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                self.fill(bounds, (110, 110, 130))
                self.outline(bounds, (0, 0, 0))

    def save(self, path):
        write_png(path, self.width, self.height, self.pixels)


def density(block, path):
    canvas = Canvas(block)
    area = [0.0] * (canvas.width * canvas.height)
    pixel_area = (canvas.dbu / SCALE) ** 2
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        x = min(canvas.width - 1, int((box.xMin() + box.xMax()) / 2 / canvas.dbu * SCALE))
        y = min(canvas.height - 1, canvas.height - 1 - int((box.yMin() + box.yMax()) / 2 / canvas.dbu * SCALE))
        area[y * canvas.width + x] += box.getDX() * box.getDY() / pixel_area
    for index, value in enumerate(area):
        if value > 0:
            shade = int(230 * (1 - min(1.0, value)))
            canvas.pixels[index * 3:index * 3 + 3] = bytes((shade, shade, 255))
    canvas.macros(block)
    canvas.save(path)


def congestion(block, table, path):
    canvas = Canvas(block)
    dbu = canvas.dbu
    peak = 0.0
    with open(table) as handle:
        for row in csv.DictReader(handle):
            value = float(row["value (%)"])
            peak = max(peak, value)
            bounds = canvas.box(float(row["x0"]) * dbu, float(row["y0"]) * dbu,
                                float(row["x1"]) * dbu, float(row["y1"]) * dbu)
            if value > 0:
                canvas.fill(bounds, heat(value / 100.0))
    canvas.macros(block)
    canvas.save(path)
    return peak


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("rudy")
    parser.add_argument("placement_png")
    parser.add_argument("congestion_png")
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    density(block, arguments.placement_png)
    peak = congestion(block, arguments.rudy, arguments.congestion_png)
    print(f"RUDY peak {peak:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
