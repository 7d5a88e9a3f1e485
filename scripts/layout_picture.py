"""Draw the routed layout from the GDS into a small PNG.

    python3 scripts/layout_picture.py GDS PNG [--width PIXELS]

The kit's KLayout layer properties give the colours. Only the routing
layers M2 to M7 are shown, since the M8 and M9 power mesh would hide them.
The script fails when the GDS cannot be read or has no top cell, or the
image is not written.
"""
import argparse
import os
import sys

import klayout.db as kdb
import klayout.lay as klay

SHOWN = {"M2", "M3", "M4", "M5", "M6", "M7"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1100)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    layer_properties = os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyp")
    if not os.path.exists(layer_properties):
        sys.exit(f"no layer properties at {layer_properties}")

    view = klay.LayoutView()
    view.load_layout(args.gds, True)
    layout = view.cellview(0).layout()
    if layout.top_cell() is None:
        sys.exit(f"{args.gds}: no top cell")
    view.load_layer_props(layer_properties)
    shown = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        # the kit's names read "20   / 0     M2 drawing"
        words = node.name.split()
        visible = len(words) >= 2 and words[-1] == "drawing" and words[-2] in SHOWN
        node.visible = visible
        shown += visible
        iterator.next()
    if not shown:
        sys.exit("no routing layer matched the layer properties")
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    if not os.path.exists(args.png):
        sys.exit(f"{args.png} was not written")
    print(f"PICTURE {args.png}: {args.width} x {height} pixels, {shown} layers shown, "
          f"die {box.width():.3f} x {box.height():.3f} um")


if __name__ == "__main__":
    main()
