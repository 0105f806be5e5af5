"""Fill shapes beside one routed net, for a trial of whether extraction counts fill.

Reads a routed DEF, takes the signal net with the longest straight wire on the
given layer, and writes that net's name and, as 'layer x1 y1 x2 y2' lines in
database units, fill rectangles beside that wire on its own layer at the
given gap, and over and under it on the layers above and below.
"""

import argparse
import re

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
# Default wire widths of the technology LEF, in database units
WIDTH = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200, "TopMetal1": 1640}
HORIZONTAL = {"Metal1", "Metal3", "Metal5", "TopMetal1"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def longest_wire(def_path, layer):
    best = (0, None, None)
    in_nets = False
    name = None
    for line in open(def_path):
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
        match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+\s+)?(\(.*)", text)
        if not match or match.group(1) != layer:
            continue
        points = POINT.findall(match.group(3))
        if len(points) < 2:
            continue
        (x1, y1), (x2, y2) = points[0], points[1]
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        length = abs(x2 - x1) + abs(y2 - y1)
        if length > best[0] and not name.startswith(("clk", "ring_clk")):
            best = (length, name, (x1, y1, x2, y2, int(match.group(2) or WIDTH[layer])))
    return best


def spef_capacitance(path, name):
    """Total capacitance of one net in a SPEF, in pF, by its name map."""
    wanted = name.replace("\\", "")
    index = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if index is None and len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit() \
                    and words[1].replace("\\", "") == wanted:
                index = words[0]
            elif words[:1] == ["*D_NET"] and words[1] in (index, name, wanted):
                return float(words[2])
    raise SystemExit("fill extraction: no net %s in %s" % (name, path))


def compare(args):
    with open(args.rects) as handle:
        name = handle.readline().split()[1]
    lines = []
    for folder in args.compare:
        without = spef_capacitance(folder + "/without_fill.spef", name)
        with_fill = spef_capacitance(folder + "/with_fill.spef", name)
        change = 100.0 * (with_fill - without) / without
        lines.append("%-10s %s: %.4f pF without fill, %.4f pF with it (%+.1f%%), fill %s"
                     % (folder.rstrip("/").split("/")[-1], name, without, with_fill, change,
                        "counted" if abs(change) > 0.1 else "not counted"))
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", nargs="?")
    parser.add_argument("--compare", nargs="+", help="folders with without_fill.spef and with_fill.spef")
    parser.add_argument("--rects", help="the rectangle file, for the net's name")
    parser.add_argument("--layer", default="Metal3")
    parser.add_argument("--gap", type=float, default=1.0, help="fill to wire edge, um")
    parser.add_argument("--width", type=float, default=2.0, help="fill width, um")
    parser.add_argument("--out")
    args = parser.parse_args()
    if args.compare:
        compare(args)
        return
    if not args.def_path or not args.out:
        parser.error("a DEF and --out are needed")
    length, name, (x1, y1, x2, y2, width) = longest_wire(args.def_path, args.layer)
    gap, fill = int(args.gap * 1000), int(args.width * 1000)
    half = width // 2
    lo_x, hi_x, lo_y, hi_y = min(x1, x2), max(x1, x2), min(y1, y2), max(y1, y2)
    rects = []
    index = LAYERS.index(args.layer)
    if args.layer in HORIZONTAL:
        for sign in (-1, 1):
            edge = y1 + sign * (half + gap)
            rects.append((args.layer, lo_x, min(edge, edge + sign * fill), hi_x, max(edge, edge + sign * fill)))
        for other in (LAYERS[index - 1], LAYERS[index + 1]):
            rects.append((other, lo_x, y1 - fill // 2, hi_x, y1 + fill // 2))
    else:
        for sign in (-1, 1):
            edge = x1 + sign * (half + gap)
            rects.append((args.layer, min(edge, edge + sign * fill), lo_y, max(edge, edge + sign * fill), hi_y))
        for other in (LAYERS[index - 1], LAYERS[index + 1]):
            rects.append((other, x1 - fill // 2, lo_y, x1 + fill // 2, hi_y))
    with open(args.out, "w") as handle:
        handle.write("net %s\n" % name)
        for rect in rects:
            handle.write("%s %d %d %d %d\n" % rect)
    print("net %s: straight %s wire of %.1f um; %d fill rectangles" % (name, args.layer, length / 1000, len(rects)))


if __name__ == "__main__":
    main()
