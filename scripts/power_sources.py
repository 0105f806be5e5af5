"""Feed points of the block's supplies, where the chip's TopMetal2 rails cross its TopMetal1 straps.

The chip grid is taken as rails running east-west, VDD and VSS alternating,
one pair every pitch, the first VDD rail a quarter pitch above the die's
south edge. A rail feeds a strap of its own net wherever it crosses one.
"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

LAYER = "TopMetal1"
NETS = ("VDD", "VSS")


def straps(def_text):
    """{net: [(x, y_low, y_high)]} of the TopMetal1 stripes that run north-south, in microns."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    section = def_text[def_text.index("\nSPECIALNETS"):def_text.index("\nEND SPECIALNETS")]
    found = {net: [] for net in NETS}
    net = None
    for line in section.splitlines():
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
            continue
        shape = re.search(LAYER + r"\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(-?\d+)\s*\)", line)
        if net in found and shape:
            x0, y0, x1, y1 = shape.groups()
            if x1 in ("*", x0):
                low, high = sorted((int(y0), int(y1)))
                found[net].append((int(x0) / units, low / units, high / units))
    return found


def die_height(def_text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    box = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text)
    return int(box.group(2)) / units, int(box.group(4)) / units


def feed_points(def_text, pitch):
    bottom, top = die_height(def_text)
    points = {}
    for index, net in enumerate(NETS):
        rails = []
        y = bottom + pitch / 4 + index * pitch / 2
        while y < top:
            rails.append(round(y, 3))
            y += pitch
        points[net] = sorted([LAYER, x, y] for x, low, high in straps(def_text)[net] for y in rails if low <= y <= high)
    return points


def toml_lines(points):
    lines = []
    for net in NETS:
        entries = [f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[net]]
        rows = [", ".join(entries[start:start + 4]) for start in range(0, len(entries), 4)]
        lines.append(f"sources.{net} = [\n    " + ",\n    ".join(rows) + ",\n]")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("routed", help="routed DEF")
    parser.add_argument("--pitch", type=float, default=150.0, help="pitch of a VDD and VSS rail pair, um")
    parser.add_argument("--check", help="sign-off configuration whose [power] sources must match")
    args = parser.parse_args()
    points = feed_points(Path(args.routed).read_text(), args.pitch)
    for net in NETS:
        if not points[net]:
            sys.exit(f"error: no {LAYER} strap of {net} crosses a rail")
    if args.check:
        given = tomllib.loads(Path(args.check).read_text()).get("power", {}).get("sources", {})
        for net in NETS:
            theirs = sorted([layer, round(x, 3), round(y, 3)] for layer, x, y in given.get(net, []))
            ours = [[layer, round(x, 3), round(y, 3)] for layer, x, y in points[net]]
            if theirs != ours:
                sys.exit(f"error: {args.check} lists {len(theirs)} {net} feed points, the layout has {len(ours)} others;"
                         f" run python3 scripts/power_sources.py {args.routed} and replace them")
        print(f"{args.check}: feed points match the layout ({', '.join(f'{len(points[net])} {net}' for net in NETS)})")
        return
    print("\n".join(toml_lines(points)))


if __name__ == "__main__":
    main()
