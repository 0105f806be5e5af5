#!/usr/bin/env python3
"""Lists the GDS layers that differ between the routed base and the routed ECO, fill included.

Both GDS files are read whole. The cells and memories placed in the top
cell are compared by name and placement. Every other shape of the top cell,
the vias of the routing inside it, and the fill drawn there are compared layer
by layer and datatype by datatype, as the exclusive or of the two. Where
those differ, the mask is compared too: the layer merged with the cells'
own shapes, around each difference. A via's landing inside a cell's pin
changes the top cell's shapes but not the mask.
"""
import argparse
import sys
from collections import Counter

import klayout.db as db

NAMES = {1: "Activ", 5: "GatPoly", 6: "Cont", 8: "Metal1", 10: "Metal2", 19: "Via1", 29: "Via2", 30: "Metal3",
         49: "Via3", 50: "Metal4", 63: "Text", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1",
         133: "TopVia2", 134: "TopMetal2", 189: "prBoundary"}
PURPOSES = {0: "drawing", 2: "pin", 4: "boundary", 22: "fill", 25: "label"}


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"eco layers: {path} has {len(tops)} top cells")
    return layout, tops[0]


def placements(layout, top):
    """The cells placed in the top cell, less the routing's vias."""
    result = Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if not name.startswith("VIA_"):
            result[(name, str(instance.cell_inst.trans))] += 1
    return result


def top_shapes(layout, top, index):
    """Shapes of the top cell on one layer, with the vias placed in it."""
    iterator = top.begin_shapes_rec(index)
    iterator.unselect_all_cells()
    iterator.select_cells(top.name)
    iterator.select_cells("VIA_*")
    return db.Region(iterator)


def mask_difference(base, base_top, eco, eco_top, layer, datatype, difference):
    """The exclusive or of the merged layer, cells included, near each top-cell difference."""
    halo = int(round(1.0 / base.dbu))
    windows = difference.sized(halo).merged()
    result = db.Region()
    for layout, top, sign in ((base, base_top, 0), (eco, eco_top, 1)):
        index = layout.find_layer(layer, datatype)
        shapes = db.Region()
        if index is not None:
            for window in windows.each():
                iterator = top.begin_shapes_rec_touching(index, window.bbox())
                shapes += db.Region(iterator)
        shapes = shapes.merged() & windows
        result = shapes if sign == 0 else result ^ shapes
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="routed base GDS")
    parser.add_argument("eco", help="routed ECO GDS")
    args = parser.parse_args()

    base, base_top = read(args.base)
    eco, eco_top = read(args.eco)
    if abs(base.dbu - eco.dbu) > 1e-12:
        sys.exit("eco layers: the two files have different database units")
    dbu = base.dbu

    moved = placements(base, base_top) - placements(eco, eco_top)
    added = placements(eco, eco_top) - placements(base, base_top)
    print(f"cells placed in the top cell: {sum(placements(base, base_top).values())} in the base, "
          f"{sum(moved.values())} not in the ECO, {sum(added.values())} new or moved in the ECO")

    pairs = sorted({(info.layer, info.datatype) for info in base.layer_infos()} |
                   {(info.layer, info.datatype) for info in eco.layer_infos()})
    print(f"{'layer':24s} {'base shapes':>12s} {'eco shapes':>12s} {'xor shapes':>11s} {'xor um2':>12s} {'mask um2':>12s}")
    changed = []
    for layer, datatype in pairs:
        name = f"{NAMES.get(layer, layer)} {PURPOSES.get(datatype, datatype)}"
        index_base = base.find_layer(layer, datatype)
        index_eco = eco.find_layer(layer, datatype)
        region_base = top_shapes(base, base_top, index_base) if index_base is not None else db.Region()
        region_eco = top_shapes(eco, eco_top, index_eco) if index_eco is not None else db.Region()
        if region_base.is_empty() and region_eco.is_empty():
            continue
        difference = region_base ^ region_eco
        mask = mask_difference(base, base_top, eco, eco_top, layer, datatype, difference) \
            if not difference.is_empty() else db.Region()
        print(f"{name:24s} {region_base.count():12d} {region_eco.count():12d} {difference.count():11d} "
              f"{difference.area() * dbu * dbu:12.1f} {mask.area() * dbu * dbu:12.1f}")
        if not mask.is_empty():
            changed.append(name)
    if moved or added:
        changed.insert(0, "placed cells")
    print(f"eco layers: the mask changes on {', '.join(changed) if changed else 'no layer'}")


if __name__ == "__main__":
    main()
