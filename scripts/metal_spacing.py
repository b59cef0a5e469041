"""Whole-die check of the M1 to M3 spacing rules at every edge length.

Usage: python3 scripts/metal_spacing.py GDS REPORT [LAYER ...]

The ASAP7 PDK Design Rule Manual (Table 3.12.1, M1 to M3 design rules) gives the spacing of two
facing edges by their lengths: 18 nm when both are longer than 36 nm (S.1), 25 nm when one is 36
nm or shorter and the other longer (S.2), 27 nm when both lie from 24 to 36 nm (S.3), 31 nm when
both are shorter than 24 nm (S.4) or one is shorter than 24 nm and the other from 24 to 36 nm
(S.5), and 20 nm from corner to corner (S.6). The flow's KLayout deck, which the sign-off runs,
drops every marker that touches an edge of the other length class, so a gap beside a line end
goes unseen, and the sign-off runs it on a share of a large die's windows only.

This check reads the whole die flat, merges each layer, and measures every pair of facing edges
closer than 31 nm with their whole lengths, and every pair of corners closer than 20 nm. Each
pair below its rule's spacing is a marker. The kit's own cells break M1.S.2, M1.S.4, M1.S.5 and
M1.S.6 (the sign-off's deck does not judge those either): their markers are counted and printed
but not judged. Every other marker fails the check, as does a layer with no shapes.

The report lists each rule's markers by count and spacing, with the first places in um. The exit
status is 0 only when no judged marker was found.
"""

import collections
import sys
import time

import klayout.db as db

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}
NOT_JUDGED = {"M1.S.2", "M1.S.4", "M1.S.5", "M1.S.6"}
SHOWN = 20


def rule_of(first, second, nm):
    """The rule and spacing in nm that apply to two facing edges of these lengths (dbu)."""
    short, long_ = sorted((first, second))
    if short > nm(36):
        return "S.1", 18
    if long_ > nm(36):
        return "S.2", 25
    if short >= nm(24):
        return "S.3", 27
    if long_ < nm(24):
        return "S.4", 31
    return "S.5", 31


def gap(pair):
    """The box between two edges that face each other over some length, or None (corner to corner)."""
    a, b = pair.first, pair.second
    if a.dx() == 0 and b.dx() == 0:
        low = max(min(a.p1.y, a.p2.y), min(b.p1.y, b.p2.y))
        high = min(max(a.p1.y, a.p2.y), max(b.p1.y, b.p2.y))
        return db.Box(min(a.p1.x, b.p1.x), low, max(a.p1.x, b.p1.x), high) if high > low else None
    if a.dy() == 0 and b.dy() == 0:
        low = max(min(a.p1.x, a.p2.x), min(b.p1.x, b.p2.x))
        high = min(max(a.p1.x, a.p2.x), max(b.p1.x, b.p2.x))
        return db.Box(low, min(a.p1.y, b.p1.y), high, max(a.p1.y, b.p1.y)) if high > low else None
    return None


def check_layer(layout, top, name, nm, found, places):
    index = layout.find_layer(*LAYERS[name])
    if index is None:
        raise SystemExit(f"{name}: layer {LAYERS[name]} is not in the layout")
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    if region.is_empty():
        raise SystemExit(f"{name}: no shapes")
    facing = region.space_check(nm(31), True, db.Metrics.Projection)
    for pair in facing.each():
        box = gap(pair)
        if box is None:
            continue
        rule, spacing = rule_of(pair.first.length(), pair.second.length(), nm)
        if pair.distance() < nm(spacing):
            key = (f"{name}.{rule}", spacing, pair.distance())
            found[key] += 1
            if len(places[key]) < SHOWN:
                places[key].append(box)
    corners = region.space_check(nm(20), False, db.Metrics.Euclidian)
    seen = set()
    for pair in corners.each():
        if gap(pair) is not None:
            continue
        # A corner gives a pair of its horizontal edges and a pair of its vertical ones
        centre = pair.bbox().center()
        if (centre.x, centre.y) in seen:
            continue
        seen.add((centre.x, centre.y))
        key = (f"{name}.S.6", 20, pair.distance())
        found[key] += 1
        if len(places[key]) < SHOWN:
            places[key].append(pair.bbox())
    return region.count(), facing.count()


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    gds, report_path = sys.argv[1], sys.argv[2]
    names = sys.argv[3:] or list(LAYERS)
    start = time.time()
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu_nm = layout.dbu * 1000

    def nm(value):
        return int(round(value / dbu_nm))

    found = collections.Counter()
    places = collections.defaultdict(list)
    lines = [f"metal spacing of {gds} (top cell {top.name}), whole die, flat", ""]
    for name in names:
        polygons, pairs = check_layer(layout, top, name, nm, found, places)
        lines.append(f"{name}: {polygons} merged polygons, {pairs} facing pairs under 31 nm")
    judged = 0
    lines.append("")
    lines.append("rule       spacing  found at  markers  judged  first places (um)")
    for key in sorted(found):
        rule, spacing, distance = key
        counted = rule not in NOT_JUDGED
        if counted:
            judged += found[key]
        shown = "; ".join(
            f"({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}, {box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f})"
            for box in places[key][:3])
        lines.append(f"{rule:<10} {spacing:>4} nm  {distance * dbu_nm:5.1f} nm  {found[key]:>7}  "
                     f"{'yes' if counted else 'no':<6}  {shown}")
    if not found:
        lines.append("(none)")
    lines.append("")
    lines.append(f"judged markers: {judged}")
    lines.append(f"not judged (the kit's cells break these rules): "
                 f"{sum(count for key, count in found.items() if key[0] in NOT_JUDGED)}")
    lines.append(f"time: {time.time() - start:.0f} s")
    lines.append("metal spacing: " + ("PASS" if judged == 0 else "FAIL"))
    text = "\n".join(lines) + "\n"
    with open(report_path, "w") as report:
        report.write(text)
    sys.stdout.write(text)
    return 0 if judged == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
