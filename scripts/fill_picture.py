"""A picture of the filled layout from its GDS: Metal3 fill, whose gaps show the memories,
the clock tree's keep-out and the densest routing, the Activ fill round the core, and the
TopMetal1 supply straps."""

import argparse

import klayout.db as db
import klayout.lay as lay

# layer, datatype, colour, label
SHOWN = [
    (30, 22, "#3070ff", "Metal3 fill"),
    (1, 22, "#ffd000", "Activ fill"),
    (126, 0, "#ff4080", "TopMetal1"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, True)
    view.max_hier()
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    view.clear_layers()
    for layer, datatype, colour, label in SHOWN:
        properties = lay.LayerProperties()
        properties.source = "%d/%d@%d" % (layer, datatype, index + 1)
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        properties.name = label
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    box = view.cellview(index).layout().top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print("fill picture: %s, %d by %d pixels" % (args.out, args.width, height))


if __name__ == "__main__":
    main()
