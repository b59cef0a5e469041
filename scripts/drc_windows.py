"""Map of the die windows that sign-off drc draws checked.

Usage: python3 scripts/drc_windows.py DIE_WIDTH DIE_HEIGHT COLUMNS ROWS NAME=DRC_FOLDER ...

Each window layout that a drc run leaves in its folder (window*.gds) is placed on a map of
COLUMNS by ROWS cells by the centre of the box around its short shapes. Long shapes (rails,
straps, pins, the outline) reach past the window, so they are left out. The windows do not lie on
the map's grid, so two of one draw can share a cell. The map prints the die's top row first, with
the first letter of each draw that checked a cell, '+' where several did, and '.' where none did.
"""

import glob
import os
import sys

import klayout.db as db


def window_centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() < 20 and box.height() < 20:
            boxes.append(box)
    if not boxes:
        raise SystemExit(f"{path}: no window-sized shapes")
    left = min(box.left for box in boxes)
    right = max(box.right for box in boxes)
    bottom = min(box.bottom for box in boxes)
    top_edge = max(box.top for box in boxes)
    return (left + right) / 2, (bottom + top_edge) / 2


def main():
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = int(sys.argv[3]), int(sys.argv[4])
    draws = [argument.split("=", 1) for argument in sys.argv[5:]]
    checked = {}
    for name, folder in draws:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            raise SystemExit(f"{folder}: no window layouts")
        cells = set()
        for path in paths:
            x, y = window_centre(path)
            cells.add((int(x / width * columns), int(y / height * rows)))
        checked[name] = cells
        print(f"{name}: {len(paths)} window layouts in {len(cells)} cells of the map")
    union = set().union(*checked.values())
    print(f"together: {len(union)} of {columns * rows} cells")
    for row in reversed(range(rows)):
        line = ""
        for column in range(columns):
            marks = [name[0] for name, cells in checked.items() if (column, row) in cells]
            line += "." if not marks else marks[0] if len(marks) == 1 else "+"
        print(line)


if __name__ == "__main__":
    main()
