"""Each density layer's global figure and its lowest and highest window, from a GDS.

The layers, the chip area and the windows are those of the kit's density
rules: Activ with its fill and mask shapes, GatPoly with its fill, each metal
with its fill less its slits; the chip is the placement boundary if drawn,
else the seal ring's boundary, else the layout's extent; the windows are
800 by 800 um at a step of 400 um, with extra windows that end on the top and
right edges where the steps miss them. This is a report of figures only. The
rules themselves are judged by the sign-off command's density run.
"""

import argparse
import json
import math
import multiprocessing
import sys

import klayout.db as db

WINDOW_UM = 800.0
STEP_UM = 400.0

# name: (drawn layers, fill layers, slit layers, global min, global max, window min, window max)
LAYERS = {
    "Activ": ([(1, 0), (1, 20)], [(1, 22)], [], 0.35, 0.55, 0.25, 0.65),
    "GatPoly": ([(5, 0)], [(5, 22)], [], 0.15, None, None, None),
    "Metal1": ([(8, 0)], [(8, 22)], [(8, 24)], 0.35, 0.60, 0.25, 0.75),
    "Metal2": ([(10, 0)], [(10, 22)], [(10, 24)], 0.35, 0.60, 0.25, 0.75),
    "Metal3": ([(30, 0)], [(30, 22)], [(30, 24)], 0.35, 0.60, 0.25, 0.75),
    "Metal4": ([(50, 0)], [(50, 22)], [(50, 24)], 0.35, 0.60, 0.25, 0.75),
    "Metal5": ([(67, 0)], [(67, 22)], [(67, 24)], 0.35, 0.60, 0.25, 0.75),
    "TopMetal1": ([(126, 0)], [(126, 22)], [(126, 24)], 0.25, 0.70, None, None),
    "TopMetal2": ([(134, 0)], [(134, 22)], [(134, 24)], 0.25, 0.70, None, None),
}


def region(layout, top, pairs):
    result = db.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            result += db.Region(top.begin_shapes_rec(index))
    return result


def chip_region(layout, top):
    for pair in [(189, 0), (39, 4)]:
        boundary = region(layout, top, [pair])
        if not boundary.is_empty():
            return boundary.merged(), "%d/%d" % pair
    return db.Region(top.bbox()), "extent"


def starts(low, high):
    """Window origins along one axis, with a last window that ends on the edge."""
    length = high - low
    if length <= WINDOW_UM:
        return [low]
    count = 1 + int(math.floor((length - WINDOW_UM) / STEP_UM + 1e-9))
    origins = [low + STEP_UM * i for i in range(count)]
    if origins[-1] + WINDOW_UM < high - 1e-6:
        origins.append(high - WINDOW_UM)
    return origins


def windows(box):
    xs = starts(box.left, box.right)
    ys = starts(box.bottom, box.top)
    return [db.DBox(x, y, min(x + WINDOW_UM, box.right), min(y + WINDOW_UM, box.top)) for x in xs for y in ys]


def measure(task):
    """One layer's global figure, fill share and windows; run in a process of its own."""
    path, top_name, name = task
    drawn, fill, slit = LAYERS[name][:3]
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    dbu = layout.dbu
    chip, source = chip_region(layout, top)
    chip_area = chip.area() * dbu * dbu
    shapes = (region(layout, top, drawn) + region(layout, top, fill)).merged()
    if slit:
        shapes -= region(layout, top, slit)
    shapes &= chip
    filled = (region(layout, top, fill).merged() & chip).area() * dbu * dbu
    ratios = []
    for box in windows(chip.bbox().to_dtype(dbu)):
        window = db.Region(box.to_itype(dbu)) & chip
        area = window.area()
        if area:
            ratios.append(((shapes & window).area() / area, [box.left, box.bottom]))
    return name, source, chip_area, shapes.area() * dbu * dbu / chip_area, filled / chip_area, ratios


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--json", help="write the figures here too")
    parser.add_argument("--jobs", type=int, default=4, help="layers measured at once")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        sys.exit("density: no top cell %s in %s" % (args.top, args.gds))
    tasks = [(args.gds, top.name, name) for name in LAYERS]
    del layout
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(measure, tasks)

    source, chip_area = results[0][1], results[0][2]
    count = len(results[0][5])
    figures = {"gds": args.gds, "chip": source, "chip_area_um2": round(chip_area, 1), "windows": count, "layers": {}}
    lines = ["density of %s: chip from %s, %.0f um2, %d windows of %.0f um at %.0f um"
             % (args.gds, source, chip_area, count, WINDOW_UM, STEP_UM),
             "%-10s %9s %9s %9s %9s  %s" % ("layer", "global", "fill", "lowest", "highest", "limits")]
    failed = []
    for name, _, _, total, filled, ratios in results:
        gmin, gmax, wmin, wmax = LAYERS[name][3:]
        if not ratios:
            sys.exit("density: no window inside the chip for %s" % name)
        low = min(ratios, key=lambda item: item[0])
        high = max(ratios, key=lambda item: item[0])
        limits = "global %s" % ("%g-%g%%" % (gmin * 100, gmax * 100) if gmax else "%g%% min" % (gmin * 100))
        if wmin is not None:
            limits += ", window %g-%g%%" % (wmin * 100, wmax * 100)
        lines.append("%-10s %8.2f%% %8.2f%% %8.2f%% %8.2f%%  %s" % (name, total * 100, filled * 100,
                                                                   low[0] * 100, high[0] * 100, limits))
        figures["layers"][name] = {
            "global_pct": round(total * 100, 2), "fill_pct": round(filled * 100, 2),
            "lowest_window_pct": round(low[0] * 100, 2), "lowest_window": low[1],
            "highest_window_pct": round(high[0] * 100, 2), "highest_window": high[1]}
        if total < gmin or (gmax and total > gmax) or (wmin is not None and (low[0] < wmin or high[0] > wmax)):
            failed.append(name)
    lines.append("outside the kit's density limits: %s" % (", ".join(failed) if failed else "none"))
    lines.append("windows are named by their lower left corner in um")
    figures["outside_limits"] = failed
    print("\n".join(lines))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1)


if __name__ == "__main__":
    main()
