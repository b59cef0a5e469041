"""Compare the slacks of the project's SDC with those of the standalone SDC, level by level."""

import argparse
import math
import pathlib
import sys

TOLERANCE = 1.0


def read_slacks(path):
    figures = {}
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "worst" and words[1] in ("setup", "hold"):
            figures[words[1]] = float(words[2])
        elif len(words) == 4 and words[0] == "port":
            ports[words[1]] = (float(words[2]), float(words[3]))
        else:
            raise ValueError(f"{path}:{number}: unread line '{line}'")
    if set(figures) != {"setup", "hold"} or not ports:
        raise ValueError(f"{path}: no worst slacks or no ports")
    return figures, ports


def gap(a, b):
    # An unconstrained port reads as a huge slack on both sides.
    if math.isinf(a) and math.isinf(b) or abs(a) > 1e20 and abs(b) > 1e20:
        return 0.0
    return abs(a - b)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    options = parser.parse_args()

    failed = False
    print(f"{'level':6} {'mode':6} {'corner':8} {'setup project':>14} {'standalone':>11} "
          f"{'hold project':>13} {'standalone':>11} {'ports':>6} {'worst port gap':>15}  result")
    for level in options.levels:
        for mode in options.modes:
            for corner in options.corners:
                stem = f"{level}.{mode}.{corner}"
                try:
                    project, project_ports = read_slacks(options.folder / f"{stem}.project.txt")
                    standalone, standalone_ports = read_slacks(options.folder / f"{stem}.standalone.txt")
                except (OSError, ValueError) as error:
                    print(f"{level:6} {mode:6} {corner:8} FAIL: {error}")
                    failed = True
                    continue
                gaps = [gap(project[side], standalone[side]) for side in ("setup", "hold")]
                worst_port, worst_gap, off = "", 0.0, 0
                if set(project_ports) != set(standalone_ports):
                    worst_port, worst_gap = "port lists differ", math.inf
                else:
                    for port, (setup, hold) in sorted(project_ports.items()):
                        other = standalone_ports[port]
                        port_gap = max(gap(setup, other[0]), gap(hold, other[1]))
                        off += port_gap > TOLERANCE
                        if port_gap > worst_gap:
                            worst_port, worst_gap = port, port_gap
                    worst_port = f"{off} ports off, worst {worst_port}"
                bad = max(gaps) > TOLERANCE or worst_gap > TOLERANCE
                failed |= bad
                print(f"{level:6} {mode:6} {corner:8} {project['setup']:14.3f} {standalone['setup']:11.3f} "
                      f"{project['hold']:13.3f} {standalone['hold']:11.3f} {len(project_ports):6d} "
                      f"{worst_gap:15.3f}  {'FAIL' if bad else 'ok'} {worst_port if bad else ''}".rstrip())
    print(f"standalone SDC check {'FAIL' if failed else 'PASS'} (slacks within {TOLERANCE:g} ps)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
