#!/usr/bin/env python3
"""Draws where the ECO's cells went: the die, the macros, the base's standard
cells as a density shade, every spare cell as a yellow mark, and every cell
that the ECO's DEF has and the base's lacks, or that its patch report uses,
as a red mark. Writes a PNG with no library beyond the standard one."""
import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)", re.M)
FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")


def read_def(path):
    text = Path(path).read_text()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    cells = {}
    for name, master, rest in COMPONENT.findall(text[start:end]):
        place = PLACE.search(rest)
        if place:
            cells[name] = (master, int(place.group(1)), int(place.group(2)))
    die = DIE.search(text)
    units = UNITS.search(text)
    if not cells or not die or not units:
        sys.exit(f"eco picture: could not read components, die area or units from {path}")
    return cells, tuple(int(value) for value in die.groups()), int(units.group(1))


def macro_size(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="routed base DEF")
    parser.add_argument("eco", help="routed ECO DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
    parser.add_argument("--patch", help="patch report whose used spares are marked")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=0.4, help="pixels per um")
    args = parser.parse_args()

    base, _, _ = read_def(args.base)
    eco, die, units = read_def(args.eco)
    sizes = macro_size(args.lef)
    x0, y0, x1, y1 = die
    width = int((x1 - x0) / units * args.scale) + 1
    height = int((y1 - y0) / units * args.scale) + 1
    pixels = bytearray(width * height * 3)

    def pixel(x, y):
        px = int((x - x0) / units * args.scale)
        py = height - 1 - int((y - y0) / units * args.scale)
        return min(max(px, 0), width - 1), min(max(py, 0), height - 1)

    def fill(xa, ya, xb, yb, colour):
        for py in range(max(ya, 0), min(yb, height - 1) + 1):
            for px in range(max(xa, 0), min(xb, width - 1) + 1):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)

    # standard cells of the base as a shade: each pixel brightens with the cells in it
    count = [0] * (width * height)
    for name, (master, x, y) in eco.items():
        if name in base and not FILL.match(master) and master not in sizes:
            px, py = pixel(x, y)
            count[py * width + px] += 1
    for index, cells in enumerate(count):
        level = min(70 + 30 * cells, 170) if cells else 0
        pixels[index * 3:index * 3 + 3] = bytes((level, level, level))
    # macros
    for name, (master, x, y) in eco.items():
        if master in sizes:
            w, h = sizes[master]
            xa, yb = pixel(x, y)
            xb, ya = pixel(x + w * units, y + h * units)
            fill(xa, ya, xb, yb, (40, 60, 110))
    # die outline
    fill(0, 0, width - 1, 0, (200, 200, 200))
    fill(0, height - 1, width - 1, height - 1, (200, 200, 200))
    fill(0, 0, 0, height - 1, (200, 200, 200))
    fill(width - 1, 0, width - 1, height - 1, (200, 200, 200))
    # the ECO's cells
    for name in eco:
        if name.startswith("spare_"):
            _, x, y = eco[name]
            px, py = pixel(x, y)
            fill(px - 1, py - 1, px + 1, py + 1, (230, 200, 40))
    added = [name for name, (master, _, _) in eco.items() if name not in base and not FILL.match(master)]
    if args.patch:
        added += [use["spare"] for use in json.loads(Path(args.patch).read_text())["used"]]
    for name in added:
        _, x, y = eco[name]
        px, py = pixel(x, y)
        fill(px - 2, py - 2, px + 2, py + 2, (240, 40, 40))
    write_png(args.out, width, height, pixels)
    print(f"eco picture: {len(added)} added or used cells marked on {width} by {height} pixels in {args.out}")


if __name__ == "__main__":
    main()
