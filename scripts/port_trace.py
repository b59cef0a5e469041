"""File lists and runs of the port trace comparison, and the comparison itself."""

import argparse
import json
import pathlib
import sys

SIDES = ("reference", "design")


def run_words(plusargs):
    words = dict(word.lstrip("+").split("=", 1) for word in plusargs.split())
    return words.get("test", "random"), int(words.get("seed", 1))


def run_name(plusargs):
    test, seed = run_words(plusargs)
    return f"{test}.{seed}" if "+seed=" in plusargs else test


def file_list(tree, bench, module):
    design = json.loads((tree / "designs/spray_top.json").read_text())
    files = [str(tree / name) for name in design["files"]]
    files += sorted(str(path) for path in (tree / "rtl/models").glob("*.sv"))
    return files + bench["files"] + [module]


def prepare(options):
    design = json.loads(pathlib.Path("designs/spray_top.json").read_text())
    bench = design["bench"]
    clock = next(clock for clock in design["clocks"] if clock["port"] == "clk")
    build = options.build
    trees = {"reference": options.reference, "design": options.tree}
    for side in SIDES:
        (build / side).mkdir(parents=True, exist_ok=True)
        files = file_list(trees[side], bench, options.module)
        missing = [name for name in files if not pathlib.Path(name).is_file()]
        if missing:
            sys.exit(f"port_trace: {side} files missing: {' '.join(missing)}")
        (build / f"{side}.f").write_text("\n".join(files) + "\n")

    # One line per simulation: side, run and the bench's plusargs
    runs = [(run_name(plusargs), plusargs) for plusargs in bench["plusargs"]]
    if len({name for name, _ in runs}) != len(runs):
        sys.exit("port_trace: two runs of the bench share a name")
    lines = [f"{name} {plusargs}" for name, plusargs in runs]
    (build / "runs.txt").write_text("\n".join(lines) + "\n")
    period = f"+period_ns={clock['period_ns']}"
    jobs = [f"{side} {name} {plusargs} {period}" for side in SIDES for name, plusargs in runs]
    (build / "jobs.txt").write_text("\n".join(jobs) + "\n")


def bench_verdict(build, side, name, plusargs):
    status = build / side / f"{name}.status"
    log = build / side / f"{name}.log"
    if not status.is_file() or not log.is_file():
        return "did not run"
    code = status.read_text().strip()
    lines = log.read_text(errors="replace").splitlines()

    # The bench names the test and seed it took, which catches plusargs lost on the way
    test, seed = run_words(plusargs)
    if not any(line.startswith(f"run {test} seed {seed},") for line in lines):
        return f"not run as {test} seed {seed}"
    if "BENCH FAIL" in lines:
        return "BENCH FAIL"
    if "BENCH PASS" not in lines:
        return f"no bench verdict (exit {code})"
    if code != "0":
        return f"exit {code}"
    return None


def first_difference(reference, design):
    for number, (left, right) in enumerate(zip(reference, design), 1):
        if left != right:
            return number, left, right
    number = min(len(reference), len(design)) + 1
    return number, (reference[number - 1:] or ["end"])[0], (design[number - 1:] or ["end"])[0]


def compare(options):
    build = options.build
    runs = [line.split(" ", 1) for line in (build / "runs.txt").read_text().splitlines() if line.strip()]
    names = [name for name, _ in runs]
    failed = 0
    for name, plusargs in runs:
        problems = []
        for side in SIDES:
            verdict = bench_verdict(build, side, name, plusargs)
            if verdict:
                problems.append(f"{side} run {verdict}")
        traces = {side: build / side / f"{name}.txt" for side in SIDES}
        text = {}
        for side, path in traces.items():
            if not path.is_file() or path.stat().st_size == 0:
                problems.append(f"{side} trace {'empty' if path.is_file() else 'missing'}")
            else:
                text[side] = path.read_text().splitlines()
        if len(text) == 2 and text["reference"] != text["design"]:
            number, left, right = first_difference(text["reference"], text["design"])
            problems.append(f"differs at line {number} ({options.label}: {left}; design: {right})")
        lines = len(text.get("design", []))
        if problems:
            failed += 1
            print(f"{name}: FAIL, {lines} lines, " + ", ".join(problems))
        else:
            print(f"{name}: equal, {lines} lines")
    if failed or not names:
        print(f"port-trace FAIL: {failed} of {len(names)} runs differ from {options.label} or did not pass")
        return 1
    print(f"port-trace PASS: {len(names)} of {len(names)} traces equal to {options.label}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lists = commands.add_parser("prepare")
    lists.add_argument("--reference", type=pathlib.Path, required=True)
    lists.add_argument("--tree", type=pathlib.Path, required=True)
    lists.add_argument("--module", required=True)
    lists.add_argument("--build", type=pathlib.Path, required=True)
    check = commands.add_parser("compare")
    check.add_argument("--build", type=pathlib.Path, required=True)
    check.add_argument("--label", required=True)
    options = parser.parse_args()
    if options.command == "prepare":
        prepare(options)
        return 0
    return compare(options)


if __name__ == "__main__":
    sys.exit(main())
