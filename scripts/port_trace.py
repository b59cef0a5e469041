"""File lists and runs of the port trace comparison, and the comparison itself.

Each side takes its RTL from a tree and its bench files from a bench tree (by default this one), so
that a changed design can run with its own bench while the reference keeps the bench it passes. A
list of changed runs (compare --changed FILE, lines of a run name and its reason) names the runs
where a change of function acts: each of them must differ, with the design's bench passing, and
the first difference is printed with the reason. When both sides run the changed bench, the
reference side of a listed run may end in the bench's failure, since the changed model rejects the
old function there. Every other run must be equal, with both benches passing.
"""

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


def file_list(tree, bench_tree, bench, module):
    design = json.loads((tree / "designs/spray_top.json").read_text())
    files = [str(tree / name) for name in design["files"]]
    files += sorted(str(path) for path in (tree / "rtl/models").glob("*.sv"))
    return files + [str(bench_tree / name) for name in bench["files"]] + [module]


def prepare(options):
    design = json.loads(pathlib.Path("designs/spray_top.json").read_text())
    bench = design["bench"]
    clock = next(clock for clock in design["clocks"] if clock["port"] == "clk")
    build = options.build
    trees = {"reference": options.reference, "design": options.tree}
    benches = {"reference": options.reference_bench, "design": options.tree_bench}
    for side in SIDES:
        (build / side).mkdir(parents=True, exist_ok=True)
        files = file_list(trees[side], benches[side], bench, options.module)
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


def changed_runs(path, names):
    changed = {}
    if path is None:
        return changed
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, _, reason = line.partition(" ")
        if name not in names:
            sys.exit(f"port_trace: {path} names run {name}, which the bench does not have")
        if not reason.strip():
            sys.exit(f"port_trace: {path} gives no reason for run {name}")
        changed[name] = reason.strip()
    if not changed:
        sys.exit(f"port_trace: {path} names no run")
    return changed


def compare(options):
    build = options.build
    runs = [line.split(" ", 1) for line in (build / "runs.txt").read_text().splitlines() if line.strip()]
    names = [name for name, _ in runs]
    changed = changed_runs(options.changed, names)
    failed = 0
    differing = 0
    for name, plusargs in runs:
        problems = []
        notes = []
        for side in SIDES:
            verdict = bench_verdict(build, side, name, plusargs)
            if verdict == "BENCH FAIL" and side == "reference" and name in changed:
                # The changed bench's model rejects the reference's function where the change acts
                notes.append(f"reference run {verdict}")
            elif verdict:
                problems.append(f"{side} run {verdict}")
        traces = {side: build / side / f"{name}.txt" for side in SIDES}
        text = {}
        for side, path in traces.items():
            if not path.is_file() or path.stat().st_size == 0:
                problems.append(f"{side} trace {'empty' if path.is_file() else 'missing'}")
            else:
                text[side] = path.read_text().splitlines()
        difference = None
        if len(text) == 2 and text["reference"] != text["design"]:
            number, left, right = first_difference(text["reference"], text["design"])
            difference = f"differs at line {number} ({options.label}: {left}; design: {right})"
        lines = len(text.get("design", []))
        if name in changed:
            if len(text) == 2 and difference is None:
                problems.append(f"equal to {options.label}, although listed as changed ({changed[name]})")
            if problems:
                failed += 1
                print(f"{name}: FAIL, {lines} lines, " + ", ".join(problems))
            else:
                differing += 1
                notes.append(f"listed: {changed[name]}")
                print(f"{name}: changed as listed, {lines} lines, {difference}; " + "; ".join(notes))
            continue
        if difference:
            problems.append(difference)
        if problems:
            failed += 1
            print(f"{name}: FAIL, {lines} lines, " + ", ".join(problems))
        else:
            print(f"{name}: equal, {lines} lines")
    if failed or not names:
        print(f"port-trace FAIL: {failed} of {len(names)} runs differ from {options.label} against the list, or did not pass")
        return 1
    equal = len(names) - differing
    listed = f", {differing} changed as listed" if changed else ""
    print(f"port-trace PASS: {equal} of {len(names)} traces equal to {options.label}{listed}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lists = commands.add_parser("prepare")
    lists.add_argument("--reference", type=pathlib.Path, required=True)
    lists.add_argument("--tree", type=pathlib.Path, required=True)
    lists.add_argument("--module", required=True)
    lists.add_argument("--build", type=pathlib.Path, required=True)
    lists.add_argument("--reference-bench", type=pathlib.Path, default=pathlib.Path("."))
    lists.add_argument("--tree-bench", type=pathlib.Path, default=pathlib.Path("."))
    check = commands.add_parser("compare")
    check.add_argument("--build", type=pathlib.Path, required=True)
    check.add_argument("--label", required=True)
    check.add_argument("--changed", type=pathlib.Path)
    options = parser.parse_args()
    if options.command == "prepare":
        prepare(options)
        return 0
    return compare(options)


if __name__ == "__main__":
    sys.exit(main())
