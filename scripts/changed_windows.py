"""The drc windows that the changed nets of a metal-only change cross, and which draws checked them.

Usage: python3 scripts/changed_windows.py DEF NETS NAME=DRC_FOLDER ...

DEF is the changed layout and NETS the file of changed net names, one a line. The die is cut into
ceil(width / 10 um) by ceil(height / 10 um) equal cells, the sign-off drc's windows (each drawn with
a halo of about 0.6 um). A window is crossed where a changed net's wire segment, via or patch
touches the cell. Each window layout (window*.gds) that a draw left in its folder is placed on the
grid by the centre of its short shapes, as scripts/drc_windows.py does. The report lists every
crossed window with the draws that covered it, and the crossed windows that none covered as not
checked. A net of the list that the DEF does not hold, a wiring statement that is not read, or a
folder without window layouts stops the script with an error.
"""

import glob
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_windows import window_centre  # noqa: E402

WINDOW_UM = 10.0


def read_def(path, wanted):
    """Units, die size and the wire, via and patch boxes (in um) of each wanted net."""
    units = None
    die = None
    boxes = {}
    in_nets = False
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif words[0] == "NETS" and not in_nets and len(words) >= 2:
                in_nets = True
            elif in_nets and words[:2] == ["END", "NETS"]:
                break
            elif in_nets:
                if words[0] == "-":
                    current = words[1] if words[1] in wanted else None
                    if current is not None:
                        boxes[current] = []
                    statement = []
                if current is None:
                    continue
                statement += words
                if words[-1] == ";":
                    boxes[current] += wiring_boxes(statement, current, units)
                    current = None
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    return die[0] / units, die[1] / units, boxes


def wiring_boxes(words, net, units):
    """Boxes of the ROUTED and NEW statements of one net."""
    result = []
    index = 0
    while index < len(words) and words[index] not in ("ROUTED", "FIXED", "COVER"):
        index += 1
    statements = []
    current = []
    for word in words[index + 1:]:
        if word == "NEW":
            statements.append(current)
            current = []
        elif word in ("+", ";"):
            statements.append(current)
            current = None
            break
        else:
            current.append(word)
    if current:
        statements.append(current)
    for part in statements:
        if not part:
            continue
        layer = part[0]
        points = []
        rect = None
        position = 1
        previous = None
        while position < len(part):
            word = part[position]
            if word == "(":
                close = part.index(")", position)
                values = part[position + 1:close]
                if len(values) not in (2, 3):
                    sys.exit(f"{net}: wiring point not read: {' '.join(part)}")
                x = previous[0] if values[0] == "*" else float(values[0])
                y = previous[1] if values[1] == "*" else float(values[1])
                previous = (x, y)
                points.append(previous)
                position = close + 1
            elif word == "RECT":
                values = part[position + 2:position + 6]
                if part[position + 1] != "(" or part[position + 6] != ")" or not points:
                    sys.exit(f"{net}: patch not read: {' '.join(part)}")
                dx1, dy1, dx2, dy2 = (float(value) for value in values)
                x, y = points[-1]
                rect = (x + dx1, y + dy1, x + dx2, y + dy2)
                position += 7
            elif word in ("MASK",):
                position += 2
            elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", word):
                position += 1  # a via name after its point
            else:
                sys.exit(f"{net}: wiring word '{word}' not read: {' '.join(part)}")
        if rect is not None:
            result.append(tuple(value / units for value in rect))
        elif points:
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            result.append((min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
        else:
            sys.exit(f"{net}: wiring statement without a point on {layer}")
    return result


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, nets_path = sys.argv[1], sys.argv[2]
    draws = [argument.split("=", 1) for argument in sys.argv[3:]]
    wanted = [line.strip() for line in open(nets_path) if line.strip()]
    if not wanted:
        sys.exit(f"{nets_path}: no net")
    width, height, boxes = read_def(def_path, set(wanted))
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    cell_width, cell_height = width / columns, height / rows
    crossed = {}
    unwired = []
    for net in wanted:
        if net not in boxes:
            sys.exit(f"{def_path}: changed net {net} is not in the DEF")
        if not boxes[net]:
            unwired.append(net)
        for left, bottom, right, top in boxes[net]:
            for column in range(int(left // cell_width), int(right // cell_width) + 1):
                for row in range(int(bottom // cell_height), int(top // cell_height) + 1):
                    if 0 <= column < columns and 0 <= row < rows:
                        crossed.setdefault((column, row), set()).add(net)
    checked = {}
    for name, folder in draws:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            sys.exit(f"{folder}: no window layouts")
        cells = set()
        for path in paths:
            x, y = window_centre(path)
            cells.add((int(x / width * columns), int(y / height * rows)))
        checked[name] = cells
    print(f"die {width:.3f} by {height:.3f} um, windows {columns} by {rows} of {cell_width:.3f} by {cell_height:.3f} um")
    print(f"{len(wanted)} changed nets cross {len(crossed)} windows; draws: "
          + ", ".join(f"{name} {len(cells)}" for name, cells in checked.items()))
    if unwired:
        print(f"without wiring (a single pin left): {' '.join(unwired)}")
    uncovered = []
    for cell in sorted(crossed, key=lambda item: (item[1], item[0])):
        by = [name for name, cells in checked.items() if cell in cells]
        column, row = cell
        place = (f"window column {column} row {row} "
                 f"(x {column * cell_width:.1f}-{(column + 1) * cell_width:.1f}, "
                 f"y {row * cell_height:.1f}-{(row + 1) * cell_height:.1f} um)")
        nets = " ".join(sorted(crossed[cell]))
        if by:
            print(f"{place}: drawn by {' '.join(by)}; nets {nets}")
        else:
            uncovered.append(cell)
            print(f"{place}: NOT CHECKED; nets {nets}")
    print(f"covered {len(crossed) - len(uncovered)} of {len(crossed)} crossed windows"
          + (f", {len(uncovered)} not checked" if uncovered else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
