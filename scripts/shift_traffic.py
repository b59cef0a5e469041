#!/usr/bin/env python3
"""Traffic after scan shift: file lists and shift length from the final netlists, and the trace comparison."""

import argparse
import json
import pathlib
import random
import re
import sys

from scan_flush import parse, stops

RUNS = ("reference", "shift")
CHAINS = 17
MARGIN = 64
RESET_BITS = 2

# Flip-flops that carry a reset, with the value each holds while no reset is asserted. The shift
# leaves them at that value, because a random bit there would reset the design by itself in most
# patterns and hide a reset pin that was left out.
RELEASED_TOP = (
    (re.compile(r"u_(core|access|port)_reset\.u_sync\.stage[12]\$"), lambda bit: 1),
    (re.compile(r"u_core_reset\.g_hold\.history\[\d+\]\$"), lambda bit: 0),
    (re.compile(r"slice_rst\[\d+\]\$"), lambda bit: 0),
)
RELEASED_SLICE = ((re.compile(r"reset\$"), lambda bit: 0),)

# The register port is left with a write to WEIGHT in flight and no acknowledge seen, which only
# the register reset clears. Without it the core performs the write once the core reset ends.
PENDING_ADDRESS = 0x0010
PENDING_TOP = (
    (re.compile(r"u_register_port\.request\$"), lambda bit: 1),
    (re.compile(r"u_register_port\.request_write\$"), lambda bit: 1),
    (re.compile(r"u_register_port\.request_address\[\d+\]\$"), lambda bit: PENDING_ADDRESS >> bit & 1),
    (re.compile(r"u_register_port\.u_ack_sync\.stage[12]\$"), lambda bit: 0),
)
TOP_GROUPS = RELEASED_TOP + PENDING_TOP
INDEX = re.compile(r"\[(\d+)\]\$")


def chain_flops(module, chain, slice_chains=None):
    """Flip-flops of a chain from scan_in, each with the inversions ahead of its SI pin, and the
    inversions up to scan_out. Raises ValueError where the chain cannot be followed."""
    net = f"scan_in[{chain}]"
    inversions = 0
    flops = []
    seen = set()
    while True:
        found = stops(module, net)
        if len(found) != 1:
            raise ValueError(f"chain {chain}: {len(found)} stops after {len(flops)} flops")
        kind, item, passed = found[0]
        inversions += passed
        if kind == "port":
            if item != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain} ends on {item}")
            return flops, inversions
        if item in seen:
            raise ValueError(f"chain {chain} comes back to a stop")
        seen.add(item)
        if kind == "flop":
            cell, name, pins = module.instances[item]
            flops.append((name.lstrip("\\"), inversions))
            inversions += 1
            net = pins["QN"][0]
        else:
            index, bit = item
            if slice_chains is None:
                raise ValueError(f"chain {chain} enters a slice")
            instance = module.instances[index][1].lstrip("\\")
            inner, total = slice_chains[bit]
            flops += [(f"{instance}.{name}", inversions + parity) for name, parity in inner]
            inversions += total
            net = list(reversed(module.instances[index][2]["scan_out"]))[bit]


def pinned_value(name):
    local = name.split(".", 1)[1] if name.startswith("u_slice") else name
    table = RELEASED_SLICE if name.startswith("u_slice") else TOP_GROUPS
    for pattern, value in table:
        if pattern.match(local):
            index = INDEX.search(local)
            return value(int(index.group(1)) if index else 0)
    return None


def prepare(options):
    build = options.build
    slice_module = parse(options.slice_netlist).get("spray_slice")
    top_module = parse(options.top_netlist).get("spray_top")
    if slice_module is None or top_module is None:
        print("shift_traffic: FAIL spray_slice or spray_top missing from the final netlists")
        return 1
    try:
        slice_chains = [chain_flops(slice_module, chain) for chain in range(2)]
        chains = [chain_flops(top_module, chain, slice_chains) for chain in range(CHAINS)]
    except ValueError as error:
        print(f"shift_traffic: FAIL {error}")
        return 1
    longest = max(len(flops) for flops, _ in chains)
    cycles = longest + MARGIN

    # Random bits, but for the pinned flip-flops. A flop p places behind scan_in holds the bit
    # driven p cycles before the last shift edge, inverted once for each inversion ahead of it.
    generator = random.Random(options.seed)
    stimulus = [[generator.randrange(2) for _ in range(CHAINS)] for _ in range(cycles)]
    pinned = []
    for chain, (flops, _) in enumerate(chains):
        for position, (name, parity) in enumerate(flops):
            value = pinned_value(name)
            if value is not None:
                stimulus[cycles - 1 - position][chain] = value ^ (parity % 2)
                pinned.append(f"{name} {value} (chain {chain}, flop {position})")
    for pattern, _ in TOP_GROUPS:
        if not any(pattern.match(line) for line in pinned):
            print(f"shift_traffic: FAIL no flop of the top matches {pattern.pattern}")
            return 1
    if sum(1 for line in pinned if line.startswith("u_slice")) != 8 * len(RELEASED_SLICE):
        print("shift_traffic: FAIL the reset flop of every slice was not found")
        return 1

    files = [options.cells, options.package, options.macro_model, options.slice_netlist, options.top_netlist,
             *options.bench_files, options.trace_module, options.bench]
    missing = [name for name in files if not pathlib.Path(name).is_file()]
    if missing:
        print("shift_traffic: FAIL files missing: " + " ".join(missing))
        return 1
    build.mkdir(parents=True, exist_ok=True)
    (build / "stimulus.txt").write_text(
        "".join("".join(str(bit) for bit in reversed(line)) + "\n" for line in stimulus))
    (build / "pinned.txt").write_text("\n".join(pinned) + "\n")
    for run in RUNS:
        folder = build / run
        folder.mkdir(parents=True, exist_ok=True)
        plusargs = [f"+shift_cycles={cycles if run == 'shift' else 0}", f"+stimulus={build / 'stimulus.txt'}",
                    f"+traffic_seed={options.seed}", f"+resets={options.resets}", f"+trace={folder / 'trace.txt'}"]
        (build / f"{run}.f").write_text("\n".join(files + plusargs) + "\n")
    (build / "plan.json").write_text(json.dumps({"chains": [len(flops) for flops, _ in chains],
                                                 "shift_cycles": cycles}))
    print(f"shift_traffic: {CHAINS} chains of up to {longest} flops, {cycles} shift cycles, "
          f"{len(pinned)} flip-flops pinned (reset synchronisers released, a register write in flight)")
    return 0


def run_problem(folder):
    status = folder / "status"
    log = folder / "simulation.log"
    if not status.is_file() or not log.is_file():
        return "did not run"
    code = status.read_text().strip()
    lines = log.read_text(errors="replace").splitlines()
    if "SHIFT TRAFFIC FAIL" in lines:
        errors = [line for line in lines if "rror" in line]
        return "bench FAIL" + (f" ({errors[0].strip()})" if errors else "")
    if "SHIFT TRAFFIC DONE" not in lines:
        return f"no verdict (exit {code})"
    if code != "0":
        return f"exit {code}"
    return None


def acted_cycle(folder):
    log = folder / "simulation.log"
    if log.is_file():
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith("shift_traffic: both resets acted by cycle "):
                return int(line.split()[-1])
    return None


def trace_lines(path, start):
    """Lines from the cycle in which both resets have acted, with the reset inputs left out of the
    level lines. The level and register lines are written on change, so the values in force at
    the first cycle are written first."""
    lines = path.read_text().splitlines()
    if "0 start" not in lines:
        return None
    state = {"level": None, "reg": None}
    kept = []
    opened = False
    for line in lines[lines.index("0 start") + 1:]:
        cycle, kind, rest = line.split(" ", 2)
        if kind == "level":
            rest = rest[RESET_BITS:]
        if int(cycle) > start and not opened:
            kept += [f"{start} {name} {value}" for name, value in state.items() if value is not None]
            opened = True
        if kind in state:
            if rest == state[kind]:
                continue
            state[kind] = rest
            if not opened:
                continue
        elif int(cycle) < start:
            continue
        kept.append(f"{cycle} {kind} {rest}")
    if not opened:
        kept[:0] = [f"{start} {name} {value}" for name, value in state.items() if value is not None]
    return kept


def scan_covered(reference, shift):
    """A scan line of the reference run covers the same cycle's line after shift where they differ
    only in digits of scan_out that are unknown in the reference."""
    left, right = reference.split(), shift.split()
    if len(left) != 4 or len(right) != 4 or left[1] != "scan" or left[:3] != right[:3] or len(left[3]) != len(right[3]):
        return False
    return all(a == b or a in "xX" for a, b in zip(left[3], right[3]))


def compare(options):
    build = options.build
    problems = []
    text = {}
    start = acted_cycle(build / "reference")
    if start is None:
        problems.append("the reference run gives no cycle in which both resets had acted")
    for run in RUNS:
        folder = build / run
        problem = run_problem(folder)
        if problem:
            problems.append(f"{run} run {problem}")
        path = folder / "trace.txt"
        lines = trace_lines(path, start) if path.is_file() and start is not None else None
        if not lines and start is not None:
            problems.append(f"{run} trace {'missing' if lines is None else 'empty'}")
        else:
            text[run] = lines
        log = folder / "simulation.log"
        if log.is_file():
            for line in log.read_text(errors="replace").splitlines():
                if line.startswith("shift_traffic:"):
                    print(f"{run}: {line.split(':', 1)[1].strip()}")

    covered = []
    if len(text) == 2:
        reference, shift = text["reference"], text["shift"]
        differing = [number for number, (left, right) in enumerate(zip(reference, shift), 1)
                     if left != right and not scan_covered(left, right)]
        covered = [left for left, right in zip(reference, shift) if left != right and scan_covered(left, right)]
        if len(reference) != len(shift):
            differing.append(min(len(reference), len(shift)) + 1)
        if differing:
            number = differing[0]
            left = reference[number - 1] if number <= len(reference) else "end"
            right = shift[number - 1] if number <= len(shift) else "end"
            problems.append(f"traces of {len(reference)} and {len(shift)} lines differ at line {number} "
                            f"(from X: {left}; after shift: {right})")
            other = [n for n in differing if n <= min(len(reference), len(shift)) and
                     not reference[n - 1].split()[1] == shift[n - 1].split()[1] == "scan"]
            if other and other[0] != number:
                problems.append(f"first outside the scan lines at line {other[0]} "
                                f"(from X: {reference[other[0] - 1]}; after shift: {shift[other[0] - 1]})")
    if covered:
        print(f"{len(covered)} scan lines up to cycle {covered[-1].split()[0]} differ only where scan_out is "
              "unknown in the reference run")

    lines = len(text.get("reference", []))
    if problems:
        print("shift-traffic FAIL: " + ", ".join(problems))
        return 1
    print(f"shift-traffic PASS: the trace after shift equals the trace from X, {lines} lines from cycle {start}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lists = commands.add_parser("prepare")
    lists.add_argument("--build", type=pathlib.Path, required=True)
    lists.add_argument("--slice-netlist", required=True)
    lists.add_argument("--top-netlist", required=True)
    lists.add_argument("--cells", required=True)
    lists.add_argument("--package", required=True)
    lists.add_argument("--macro-model", required=True)
    lists.add_argument("--bench-files", nargs="*", default=[])
    lists.add_argument("--trace-module", required=True)
    lists.add_argument("--bench", required=True)
    lists.add_argument("--seed", type=int, default=1)
    lists.add_argument("--resets", default="together")
    check = commands.add_parser("compare")
    check.add_argument("--build", type=pathlib.Path, required=True)
    options = parser.parse_args()
    return prepare(options) if options.command == "prepare" else compare(options)


if __name__ == "__main__":
    sys.exit(main())
