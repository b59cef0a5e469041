"""The top's Liberty figures beside the flat timing of the same ports, in every mode and corner."""

import argparse
import math
import pathlib
import sys


def read_arcs(path):
    arcs = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5 or words[1] not in ("input", "output"):
            raise ValueError(f"{path}:{number}: unread line '{line}'")
        group, direction, port = words[:3]
        late, early = float(words[3]), float(words[4])
        arcs[(group, direction, port)] = (late, early)
    if not arcs:
        raise ValueError(f"{path}: no ports")
    return arcs


def tolerance(text):
    mode, _, value = text.partition("=")
    return mode, float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=tolerance, action="append", default=[], metavar="MODE=PS",
                        help="largest gap allowed on any port of that mode, either way")
    options = parser.parse_args()
    tolerances = dict(options.tolerance)
    widest = {mode: (0.0, "-", "-", "-") for mode in tolerances}

    failed = False
    print(f"{'mode':6} {'corner':8} {'group':9} {'arc':16} {'port':18} {'Liberty':>9} {'flat':>9} {'gap':>8}")
    for mode in options.modes:
        for corner in options.corners:
            label = f"{mode:6} {corner:8}"
            try:
                model = read_arcs(options.folder / f"model.{mode}.{corner}.txt")
                flat = read_arcs(options.folder / f"flat.{mode}.{corner}.txt")
            except (OSError, ValueError) as error:
                print(f"{label} FAIL: {error}")
                failed = True
                continue
            order = [key[0] for key in flat]
            for group in sorted(set(order), key=order.index):
                for direction, names in (("input", ("setup", "hold")), ("output", ("clock-to-out", "min clock-to-out"))):
                    # A port without a path reads as an infinite slack in the model and as none in the
                    # flat design, so only ports timed in both views are compared. The others are
                    # counted, and fail a mode that has a tolerance, where every port must be timed.
                    members = [key for key in flat if key[0] == group and key[1] == direction]
                    ports = [key for key in members if key in model and all(map(math.isfinite, model[key] + flat[key]))]
                    if len(ports) < len(members):
                        verdict = " FAIL" if mode in tolerances else ""
                        print(f"{label} {group:9} {direction:16} {len(members) - len(ports)} of {len(members)} ports untimed in a view{verdict}")
                        failed = failed or mode in tolerances
                    if not ports:
                        print(f"{label} {group:9} {direction} FAIL: no timed port")
                        failed = True
                        continue
                    worst = max(ports, key=lambda key: flat[key][0])
                    for index, name in enumerate(names):
                        liberty, timed = model[worst][index], flat[worst][index]
                        print(f"{label} {group:9} {name:16} {worst[2]:18} {liberty:9.1f} {timed:9.1f} {liberty - timed:8.1f}")
                    if mode not in tolerances:
                        continue
                    for index, name in enumerate(names):
                        key = max(ports, key=lambda key: abs(model[key][index] - flat[key][index]))
                        gap = model[key][index] - flat[key][index]
                        if abs(gap) > abs(widest[mode][0]):
                            widest[mode] = (gap, corner, name, key[2])
                        if abs(gap) > tolerances[mode]:
                            print(f"{label} {group:9} {name:16} {key[2]:18} {model[key][index]:9.1f} "
                                  f"{flat[key][index]:9.1f} {gap:8.1f} FAIL: beyond {tolerances[mode]} ps")
                            failed = True
    for mode, limit in tolerances.items():
        gap, corner, name, port = widest[mode]
        print(f"{mode}: widest gap {gap:.2f} ps ({corner}, {name} of {port}) of every port, tolerance {limit} ps")
    print("port arcs FAIL" if failed else "port arcs PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
