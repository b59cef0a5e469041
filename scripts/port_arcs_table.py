"""The top's Liberty figures beside the flat timing of the same ports, for the worst flat port of each group."""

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--corners", nargs="+", required=True)
    options = parser.parse_args()

    failed = False
    print(f"{'corner':8} {'group':9} {'arc':14} {'port':18} {'Liberty':>9} {'flat':>9} {'gap':>8}")
    for corner in options.corners:
        try:
            model = read_arcs(options.folder / f"model.{corner}.txt")
            flat = read_arcs(options.folder / f"flat.{corner}.txt")
        except (OSError, ValueError) as error:
            print(f"{corner:8} FAIL: {error}")
            failed = True
            continue
        groups = sorted({key[0] for key in flat}, key=lambda group: [key[0] for key in flat].index(group))
        for group in groups:
            for direction, names in (("input", ("setup", "hold")), ("output", ("clock-to-out", "min clock-to-out"))):
                # A port without a path reads as an infinite slack in the model and as none in the
                # flat design, so only ports timed in both views are compared; the others are counted.
                members = [key for key in flat if key[0] == group and key[1] == direction]
                ports = [key for key in members if key in model and all(map(math.isfinite, model[key] + flat[key]))]
                if len(ports) < len(members):
                    print(f"{corner:8} {group:9} {direction:14} {len(members) - len(ports)} of {len(members)} ports untimed in a view")
                if not ports:
                    print(f"{corner:8} {group:9} {direction} FAIL: no timed port")
                    failed = True
                    continue
                worst = max(ports, key=lambda key: flat[key][0])
                for index, name in enumerate(names):
                    liberty, timed = model[worst][index], flat[worst][index]
                    print(f"{corner:8} {group:9} {name:14} {worst[2]:18} {liberty:9.1f} {timed:9.1f} {liberty - timed:8.1f}")
    if failed:
        print("port arcs FAIL: a port or a figure is missing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
