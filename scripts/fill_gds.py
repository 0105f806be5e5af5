"""Activ and GatPoly fill in the top cell of a merged GDS.

The front-end layers have no place in the routing database, so their fill is
drawn in the GDS alone, as plain shapes in the design's top cell. It goes
only where no cell is: the keep-out is every placed instance's extent (cells,
fill cells and memories, each read from the GDS itself), grown by the fill's
largest space to a cell's layers (NWell, Cont and GatPoly), and a margin
inside the die's edge. Activ fill takes the free area first, in bars and squares
of decreasing size; GatPoly fill then takes what is left at its own space from
the Activ fill. Each pattern's origin is chosen for each free polygon, so the
narrow strips between the core and the die edge are used.
"""

import argparse
import json
import sys

import klayout.db as db

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
DIE_AREA = (189, 4)

# The kit's layout rules for fill (Activ: AFil.a, a1, b, c, d;
# GatPoly: GFil.a, b, c, d, e), in um.
# Shapes as (width, height): the width rule bounds the narrower side only, so
# bars 5 um wide run along the strips between the core and the die's edge.
ACTIV_SHAPES = [(20.0, 5.0), (5.0, 20.0), (5.0, 5.0), (20.0, 3.0), (3.0, 20.0), (3.0, 3.0), (1.5, 1.5)]
ACTIV_SPACE = 0.6                  # to other Activ fill, at least 0.42
GATPOLY_SHAPES = [(3.0, 3.0), (1.5, 1.5)]   # at most 5, at least 0.7
GATPOLY_SPACE = 1.0                # to other GatPoly fill, at least 0.8
CELL_SPACE = 1.2                   # to a cell's NWell (1.0), Cont and GatPoly (1.1)
GATPOLY_TO_ACTIV = 1.2             # GatPoly fill to Activ and its fill, at least 1.1
EDGE_SPACE = 1.0                   # inside the die's edge


def um(value, dbu):
    return int(round(value / dbu))


def fill_layer(layout, top, free, shapes, space, layer):
    """Rectangles of each shape in turn, each origin fitted to its polygon; returns the drawn region."""
    dbu = layout.dbu
    drawn = db.Region()
    remaining = free.dup()
    half = um(space / 2.0, dbu)
    for width, height in shapes:
        wide, high = um(width, dbu), um(height, dbu)
        cell = layout.create_cell("fill_%d_%d_%d_%d" % (layer[0], layer[1], wide, high))
        square = db.Box(0, 0, wide, high)
        cell.shapes(layout.layer(*layer)).insert(square)
        # The box that must lie inside the free region is the rectangle with
        # half a space all round, and the pitch is the rectangle plus a space.
        footprint = db.Box(-half, -half, wide + half, high + half)
        top.fill_region(remaining, cell.cell_index(), footprint, db.Vector(wide + 2 * half, 0), db.Vector(0, high + 2 * half),
                        None, None, db.Vector(), None)
        placed = db.Region()
        for instance in list(top.each_inst()):
            if instance.cell_index == cell.cell_index():
                for trans in instance.cell_inst.each_trans():
                    placed.insert(square.transformed(trans))
                instance.delete()
        layout.delete_cell(cell.cell_index())
        drawn += placed
        remaining -= placed.sized(um(space, dbu) + half)
    top.shapes(layout.layer(*layer)).insert(drawn)
    return drawn


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="merged GDS; rewritten with the fill")
    parser.add_argument("--report", help="JSON of the fill's figures")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    if layout.find_layer(*ACTIV_FILL) is not None and not db.Region(top.shapes(layout.find_layer(*ACTIV_FILL))).is_empty():
        sys.exit("fill: %s already holds Activ fill" % args.gds)

    die_index = layout.find_layer(*DIE_AREA)
    die = db.Region(top.shapes(die_index)) if die_index is not None else db.Region()
    if die.is_empty():
        sys.exit("fill: no die area (%d/%d) in %s" % (DIE_AREA + (args.gds,)))
    cells = db.Region()
    for instance in top.each_inst():
        if not layout.cell(instance.cell_index).name.startswith("VIA_"):
            cells.insert(instance.bbox())
    cells.merge()
    free = die.sized(-um(EDGE_SPACE, dbu)) - cells.sized(um(CELL_SPACE, dbu))

    activ = fill_layer(layout, top, free, ACTIV_SHAPES, ACTIV_SPACE, ACTIV_FILL)
    poly_free = free - activ.sized(um(GATPOLY_TO_ACTIV, dbu))
    gatpoly = fill_layer(layout, top, poly_free, GATPOLY_SHAPES, GATPOLY_SPACE, GATPOLY_FILL)
    layout.write(args.gds)

    die_area = die.area() * dbu * dbu
    figures = {
        "die_um2": round(die_area, 1),
        "free_um2": round(free.area() * dbu * dbu, 1),
        "activ_fill_shapes": activ.count(),
        "activ_fill_um2": round(activ.area() * dbu * dbu, 1),
        "activ_fill_pct_of_die": round(100.0 * activ.area() * dbu * dbu / die_area, 3),
        "gatpoly_fill_shapes": gatpoly.count(),
        "gatpoly_fill_um2": round(gatpoly.area() * dbu * dbu, 1),
        "gatpoly_fill_pct_of_die": round(100.0 * gatpoly.area() * dbu * dbu / die_area, 3),
    }
    print("front-end fill: %(activ_fill_shapes)d Activ shapes, %(activ_fill_um2).0f um2 (%(activ_fill_pct_of_die).2f%% of the die); "
          "%(gatpoly_fill_shapes)d GatPoly shapes, %(gatpoly_fill_um2).0f um2; free area %(free_um2).0f um2" % figures)
    if args.report:
        with open(args.report, "w") as handle:
            json.dump(figures, handle, indent=1)


if __name__ == "__main__":
    main()
