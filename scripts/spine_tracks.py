"""Track use of the spine's M4 and M6 at its busiest cross-section, from the routed top DEF.

The spine was sized so that its long wires take at most half of the M4 and M6 tracks together;
every signal wire crossing a cut counts here, the spine's own logic included.

python3 scripts/spine_tracks.py FINAL.def SLICE.lef
"""

import re
import sys
from collections import Counter

LAYERS = ("M4", "M6")
LIMIT = 0.5
SLICE = "spray_slice"


def fail(message):
    print(f"spine tracks: {message}")
    sys.exit(2)


def slice_size(lef_path):
    with open(lef_path) as lef:
        text = lef.read()
    macro = re.search(rf"MACRO\s+{SLICE}\b(.*?)END\s+{SLICE}", text, re.S)
    size = macro and re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    if not size:
        fail(f"{lef_path} gives no size of {SLICE}")
    return float(size.group(1)), float(size.group(2))


def read_def(def_path):
    """Units, slice outlines, horizontal track positions and horizontal wires on the spine layers."""
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail(f"{def_path} has no UNITS")
    units = float(units.group(1))

    tracks = {layer: set() for layer in LAYERS}
    for start, count, step, layers in re.findall(
            r"TRACKS\s+Y\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+(?:MASK\s+\d+\s+(?:SAMEMASK\s+)?)?LAYER\s+([^;]+);", text):
        for layer in layers.split():
            if layer in tracks:
                tracks[layer].update(int(start) + index * int(step) for index in range(int(count)))

    components = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND\s+COMPONENTS", text, re.S)
    slices = []
    for name, x, y, orientation in re.findall(
            rf"-\s+(\S+)\s+{SLICE}\b[^;]*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
            components.group(1) if components else ""):
        slices.append((name, int(x), int(y), orientation))

    nets = re.search(r"\nNETS\s+\d+\s*;(.*?)\nEND\s+NETS", text, re.S)
    if not nets:
        fail(f"{def_path} has no NETS")
    wires = {layer: [] for layer in LAYERS}
    for statement in nets.group(1).split(";"):
        name = statement.split(None, 2)[1] if statement.strip().startswith("-") else None
        for route in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", statement)[1:]:
            tokens = route.split()
            if not tokens or tokens[0] not in LAYERS:
                continue
            layer = tokens[0]
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route.split("RECT")[0].split("VIRTUAL")[0]):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if y1 == y2 and x1 != x2:
                    wires[layer].append((min(x1, x2), max(x1, x2), y1, name))
    return units, slices, tracks, wires


def main():
    if len(sys.argv) != 3:
        fail("give the routed top DEF and the slice LEF")
    def_path, lef_path = sys.argv[1:]
    for path in (def_path, lef_path):
        try:
            open(path).close()
        except OSError:
            fail(f"no {path}")

    width, height = slice_size(lef_path)
    units, slices, tracks, wires = read_def(def_path)
    if len(slices) != 8:
        fail(f"{len(slices)} slices in {def_path}, not 8")

    # Spine: between the top of the south bank and the bottom of the north bank
    bottoms = sorted(y for _, _, y, _ in slices)
    split = len(bottoms) // 2
    low = bottoms[split - 1] + height * units
    high = bottoms[split]
    west = min(x for _, x, _, _ in slices)
    east = max(x for _, x, _, _ in slices) + width * units
    if high <= low:
        fail("the slice banks leave no spine")

    # Wires and tracks inside the spine, clipped to the slice columns
    counts = {}
    for layer in LAYERS:
        counts[layer] = sum(1 for y in tracks[layer] if low < y < high)
        if not counts[layer]:
            fail(f"no {layer} tracks in the spine")
    events = []
    for layer in LAYERS:
        for x1, x2, y, _ in wires[layer]:
            if low < y < high and x2 > west and x1 < east:
                events.append((max(x1, west), 0, layer, y))
                events.append((min(x2, east), 1, layer, y))
    events.sort()

    # Sweep west to east, counting the distinct tracks that carry a wire at each cut
    active = {layer: Counter() for layer in LAYERS}
    worst = {layer: (0, west) for layer in LAYERS}
    worst_total = (0, west, 0, 0)
    for x, kind, layer, y in events:
        if kind == 0:
            active[layer][y] += 1
        else:
            active[layer][y] -= 1
            if not active[layer][y]:
                del active[layer][y]
            continue
        used = {name: len(active[name]) for name in LAYERS}
        for name in LAYERS:
            if used[name] > worst[name][0]:
                worst[name] = (used[name], x)
        total = sum(used.values())
        if total > worst_total[0]:
            worst_total = (total, x, used["M4"], used["M6"])

    tracks_total = sum(counts.values())
    print(f"spine y {low / units:.3f} to {high / units:.3f} um, x {west / units:.3f} to {east / units:.3f} um")
    for layer in LAYERS:
        used, x = worst[layer]
        share = used / counts[layer]
        print(f"{layer}: at most {used} of {counts[layer]} tracks ({100 * share:.1f}%) at x = {x / units:.3f} um")
    total, x, m4, m6 = worst_total
    failed = total / tracks_total > LIMIT
    print(f"busiest cross-section x = {x / units:.3f} um: {total} of {tracks_total} tracks "
          f"({100 * total / tracks_total:.1f}%; M4 {m4}, M6 {m6}), limit {100 * LIMIT:.0f}%")
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


main()
