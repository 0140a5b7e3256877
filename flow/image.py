# ============================================================================
# image.py : picture of the routed layout for the README
# ============================================================================
"""usage: python image.py --gds FINAL.gds --out LAYOUT.png [--width PIXELS]
"""

import argparse

import klayout.lay as lay

# Routing layers of the kit's GDS map and their colours. The cell layers,
# the M1 and M2 rails, the M7 straps and the supply layers M8 and M9 cover the die, so they
# are not drawn.
LAYERS = [
    ("M3", "30/0", 0xd04040),
    ("M4", "40/0", 0x30a040),
    ("M5", "50/0", 0xe09020),
    ("M6", "60/0", 0x9050c0),
    ("M7", "70/0", 0x20a0b0),
]


def add_layer(view, name, source, colour):
    node = lay.LayerPropertiesNode()
    node.name = name
    node.source = f"{source}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, False)
    view.clear_layers()
    for name, source, colour in LAYERS:
        add_layer(view, name, source, colour)
    view.max_hier()

    box = view.cellview(0).layout().top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.resize(args.width, height)
    view.zoom_box(box)
    view.save_image(args.out, args.width, height)
    print(f"image: {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
