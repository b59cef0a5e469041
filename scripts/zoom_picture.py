"""Picture of a small window of a GDS: M1 blue, M2 red, M3 green, V1 white, V2 yellow.

Usage: python3 scripts/zoom_picture.py GDS OUT.png X1 Y1 X2 Y2   (um, window; 800 x 400 pixels)

The run records' close-ups of single gaps are made with it (runs/pictures/19_*_before.png and
_after.png).
"""

import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = {(19, 0): 0x3050FF, (20, 0): 0xFF4040, (30, 0): 0x30C030, (21, 0): 0xFFFFFF, (25, 0): 0xFFFF00}


def main():
    if len(sys.argv) != 7:
        raise SystemExit(__doc__)
    gds, out = sys.argv[1], sys.argv[2]
    x1, y1, x2, y2 = map(float, sys.argv[3:7])
    view = lay.LayoutView()
    view.load_layout(gds)
    view.max_hier()
    layout = view.cellview(0).layout()
    view.clear_layers()
    for (layer, datatype), colour in LAYERS.items():
        if layout.find_layer(layer, datatype) is None:
            continue
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 5 if (layer, datatype) == (20, 0) else 1
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#000000")
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    view.save_image(out, 800, 400)


if __name__ == "__main__":
    main()
