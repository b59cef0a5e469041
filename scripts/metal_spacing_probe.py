"""Probe of scripts/metal_spacing.py: it must fail on each kind of gap that it judges.

Usage: python3 scripts/metal_spacing_probe.py FOLDER

Draws two small layouts in FOLDER. In the bad one each judged rule is broken once, 10 um from
the others: M2.S.1 between a rail and a wire whose line end lies beside the gap (as the slices'
rails against the top's wires were), M3.S.2 between a 90 x 34 nm pad and a wire (as at the
supply grid's via stacks), M2.S.3, M2.S.4 and M2.S.5 between line ends, M2.S.6 between two
corners, and M1.S.1. The good one moves every pair apart to its rule's spacing. The probe
passes only if the check fails on the bad layout and names each of those rules, and passes on
the good one.
"""

import os
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}


def draw(path, good):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("probe")
    index = {name: layout.layer(*spec) for name, spec in LAYERS.items()}

    def box(name, x1, y1, x2, y2, origin):
        ox, oy = origin
        top.shapes(index[name]).insert(db.DBox(ox + x1 / 1000, oy + y1 / 1000, ox + x2 / 1000, oy + y2 / 1000))

    # M2.S.1: a rail along y = 0 and a short wire above it, 17 nm apart (18 when good)
    gap = 18 if good else 17
    box("M2", 0, -9, 2000, 9, (0, 0))
    box("M2", 100, 9 + gap, 1000, 27 + gap, (0, 0))
    # M3.S.2: a 90 x 34 nm pad and a vertical wire 21 nm to its west (25 when good)
    gap = 25 if good else 21
    box("M3", 0, 0, 90, 34, (10, 0))
    box("M3", -gap - 18, -500, -gap, 500, (10, 0))
    # M2.S.3: two 30 nm wide line ends 25 nm apart (27 when good)
    gap = 27 if good else 25
    box("M2", 0, 0, 500, 30, (20, 0))
    box("M2", 500 + gap, 0, 1000 + gap, 30, (20, 0))
    # M2.S.4: two 18 nm wide line ends 28 nm apart (31 when good)
    gap = 31 if good else 28
    box("M2", 0, 0, 500, 18, (30, 0))
    box("M2", 500 + gap, 0, 1000 + gap, 18, (30, 0))
    # M2.S.5: a 30 nm line end against an 18 nm one, 29 nm apart (31 when good)
    gap = 31 if good else 29
    box("M2", 0, 0, 500, 30, (40, 0))
    box("M2", 500 + gap, 6, 1000 + gap, 24, (40, 0))
    # M2.S.6: two corners 13 and 14 nm apart in x and y, 19.1 nm (15 and 15, 21.2 nm, when good)
    dx, dy = (15, 15) if good else (13, 14)
    box("M2", 0, 0, 200, 200, (50, 0))
    box("M2", 200 + dx, 200 + dy, 400 + dx, 400 + dy, (50, 0))
    # M1.S.1: two long M1 wires side by side, 16 nm apart (18 when good)
    gap = 18 if good else 16
    box("M1", 0, 0, 18, 1000, (60, 0))
    box("M1", 18 + gap, 0, 36 + gap, 1000, (60, 0))
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    failures = []
    expected = ["M2.S.1", "M3.S.2", "M2.S.3", "M2.S.4", "M2.S.5", "M2.S.6", "M1.S.1"]
    for good in (False, True):
        name = "good" if good else "bad"
        gds = os.path.join(folder, f"{name}.gds")
        report = os.path.join(folder, f"{name}.txt")
        draw(gds, good)
        result = subprocess.run([sys.executable, os.path.join(HERE, "metal_spacing.py"), gds, report],
                                capture_output=True, text=True)
        text = open(report).read() if os.path.exists(report) else ""
        if good:
            if result.returncode != 0 or "metal spacing: PASS" not in text:
                failures.append(f"good layout: exit {result.returncode}, report:\n{text}{result.stderr}")
        else:
            if result.returncode != 1 or "metal spacing: FAIL" not in text:
                failures.append(f"bad layout: exit {result.returncode}, report:\n{text}{result.stderr}")
            rules = {line.split()[0] for line in text.splitlines() if line[:1] == "M" and " nm " in line}
            for rule in expected:
                if rule not in rules:
                    failures.append(f"bad layout: no {rule} marker")
        print(f"{name} layout: exit {result.returncode}")
    for failure in failures:
        print("FAIL:", failure)
    print("metal spacing probe:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
