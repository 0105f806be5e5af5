"""Stream a routed DEF to GDS with the cells' and memories' own layouts."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_def(args):
    technology = db.Technology()
    technology.load(str(Path(args.technology).resolve()))
    options = technology.load_layout_options
    config = options.lefdef_config
    # Paths in the technology count from the DEF's folder, so every LEF and
    # the layer map are given whole; without them the vias go missing.
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.map_file = str(Path(args.layer_map).resolve())
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(str(Path(args.routed).resolve()), options)
    return layout


def layer_numbers(layer_map):
    """Drawing and pin datatypes of each metal, from the map's PIN rows."""
    numbers = {}
    for line in Path(layer_map).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] in METALS and "PIN" in fields[1].split(","):
            numbers.setdefault(fields[0], set()).add((int(fields[2]), int(fields[3])))
    return numbers


def flatten_fill(layout, top):
    """The DEF's fill shapes, which the reader puts in a cell of their own, go into the top cell itself."""
    shapes = 0
    for instance in list(top.each_inst()):
        cell = layout.cell(instance.cell_index)
        if cell.name.endswith("_DEF_FILL"):
            shapes += sum(1 for layer in layout.layer_indexes() for _ in cell.each_shape(layer))
            instance.flatten()
    for cell in list(layout.each_cell()):
        if cell.name.endswith("_DEF_FILL") and cell.cell_index() != top.cell_index():
            layout.delete_cell(cell.cell_index())
    return shapes


def merge_cells(layout, top, gds_files):
    keep = {top.cell_index()}
    for cell in layout.each_cell():
        if cell.cell_index() not in keep and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_files:
        layout.read(str(path))
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    # Only the cells that the DEF places are checked: the memories' own GDS
    # holds empty bit cells.
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    return sorted(name for name in placed if layout.cell(name).is_empty() and not name.startswith("VIA_"))


def cover_pins(layout, top, numbers):
    """Block pins that lack drawn metal under them get it, so that wires of the next level connect."""
    added = 0
    for metal, pairs in numbers.items():
        drawing = [pair for pair in pairs if pair[1] == 0]
        pins = [pair for pair in pairs if pair[1] != 0]
        if not drawing or not pins:
            continue
        drawn = layout.layer(*drawing[0])
        for pin in pins:
            index = layout.find_layer(*pin)
            if index is None:
                continue
            missing = db.Region(top.shapes(index)) - db.Region(top.shapes(drawn))
            added += missing.count()
            top.shapes(drawn).insert(missing)
    return added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed DEF")
    parser.add_argument("--technology", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--layer-map", required=True, help="LEF/DEF to GDS layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS of the cells and macros")
    parser.add_argument("--out", required=True, help="merged GDS")
    args = parser.parse_args()

    layout = read_def(args)
    tops = [cell for cell in layout.top_cells() if not cell.name.startswith("VIA_")]
    if len(tops) != 1:
        sys.exit(f"error: the DEF gave {len(tops)} top cells")
    top = tops[0]
    fill = flatten_fill(layout, top)
    empty = merge_cells(layout, top, args.gds)
    if empty:
        sys.exit(f"error: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")
    added = cover_pins(layout, top, layer_numbers(args.layer_map))

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    layout.write(args.out, options)
    instances = sum(1 for _ in top.each_inst())
    print(f"{args.out}: top {top.name}, {instances} instances of {len(list(top.called_cells()))} cells, "
          f"{added} pin shapes given drawn metal, {fill} fill shapes")


if __name__ == "__main__":
    main()
