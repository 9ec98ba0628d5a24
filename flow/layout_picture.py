"""Picture of a routed layout: the metal layers of its GDS, each in a colour of its own."""

import argparse

import klayout.lay as lay

COLOURS = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1500)
    parser.add_argument("--metals", type=int, nargs="+", default=[30, 40, 50, 60], help="GDS layers drawn, lowest first")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.load_layout(args.gds, False)
    view.max_hier()
    view.clear_layers()

    # the upper layers are drawn last and thinner, so that the lower wiring shows through
    for index, layer in enumerate(args.metals):
        node = lay.LayerProperties()
        node.source = f"{layer}/0@1"
        node.fill_color = COLOURS[index % len(COLOURS)]
        node.frame_color = COLOURS[index % len(COLOURS)]
        node.dither_pattern = 1 if index < len(args.metals) - 1 else 5
        view.insert_layer(view.end_layers(), node)

    box = view.active_cellview().layout().top_cell().dbbox()
    view.zoom_box(box)
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()
