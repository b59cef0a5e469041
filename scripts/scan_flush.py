#!/usr/bin/env python3
"""Scan flush of the final netlists: chains traced, a stimulus written, the shifted response compared."""

import argparse
import json
import os
import random
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
SPARE = re.compile(r"^spare_")
WINDOW = 256
MARGIN = 512


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.instances = []
        self.loads = {}
        self.aliases = {}


def tokens(text):
    for token in TOKEN.findall(text):
        if not token.startswith(("//", "/*")):
            yield token


def net_names(stream, widths):
    """Nets of one connection, most significant bit first."""
    token = next(stream)
    if token == "{":
        names = []
        while True:
            inner, token = net_names(stream, widths)
            names += inner
            if token == "}":
                return names, next(stream)
    if token == ")":
        return [], token
    name = token
    token = next(stream)
    if token == "[":
        index = next(stream)
        token = next(stream)
        if token == ":":
            low = next(stream)
            next(stream)
            high = int(index)
            return [f"{name}[{bit}]" for bit in range(high, int(low) - 1, -1)], next(stream)
        return [f"{name}[{index}]"], next(stream)
    if name in widths:
        high, low = widths[name]
        return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)], token
    return [name], token


def parse(path):
    with open(path) as file:
        stream = tokens(file.read())
    modules = {}
    module = None
    for token in stream:
        if token == "module":
            module = Module(next(stream))
            modules[module.name] = module
            while next(stream) != ";":
                pass
        elif token == "endmodule":
            module = None
        elif token in ("input", "output", "wire", "inout"):
            statement = []
            for item in stream:
                if item == ";":
                    break
                statement.append(item)
            if len(statement) >= 5 and statement[0] == "[":
                high, low = int(statement[1]), int(statement[3])
                for name in statement[5:]:
                    if name != ",":
                        module.widths[name] = (high, low)
        elif token == "assign":
            left, _ = net_names(stream, module.widths)
            right, end = net_names(stream, module.widths)
            while end != ";":
                end = next(stream)
            for target, source in zip(left, right):
                module.aliases.setdefault(source, []).append(target)
        elif module is not None:
            cell = token
            name = next(stream)
            if name == "#":
                raise ValueError(f"{path}: parameters on {cell} are not expected in a netlist")
            pins = {}
            token = next(stream)
            while True:
                token = next(stream)
                if token == ")":
                    break
                if token == ",":
                    continue
                pin = next(stream)
                next(stream)
                names, token = net_names(stream, module.widths)
                pins[pin] = names
            next(stream)
            index = len(module.instances)
            module.instances.append((cell, name, pins))
            for pin, names in pins.items():
                for bit, net in enumerate(reversed(names)):
                    module.loads.setdefault(net, []).append((index, pin, bit))
    return modules


def stops(module, net):
    """Chain stops that a net reaches through repeaters, with the inverters passed."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            found.append(("port", net, inversions))
        for target in module.aliases.get(net, []):
            frontier.append((target, inversions))
        for index, pin, bit in module.loads.get(net, []):
            cell, name, pins = module.instances[index]
            if SCAN_FLOP.match(cell):
                if pin == "SI":
                    found.append(("flop", index, inversions))
            elif cell == "spray_slice":
                if pin == "scan_in":
                    found.append(("slice", (index, bit), inversions))
            elif REPEATER.match(cell) and pin == "A":
                frontier.append((pins["Y"][0], inversions + bool(INVERTER.match(cell))))
    return found


def trace(module, chain, visited, slice_chains=None):
    """Length and inversions from scan_in[chain] to its scan output, or an error text."""
    net = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    while True:
        found = stops(module, net)
        if len(found) != 1:
            return f"{len(found)} stops after {length} flops"
        kind, item, passed = found[0]
        inversions += passed
        if kind == "port":
            if item != f"scan_out[{chain}]":
                return f"ends on {item} after {length} flops"
            return length, inversions
        if item in visited:
            return f"comes back to a stop after {length} flops"
        visited.add(item)
        if kind == "flop":
            cell, name, pins = module.instances[item]
            length += 1
            inversions += 1
            net = pins["QN"][0]
        else:
            index, bit = item
            if slice_chains is None or isinstance(slice_chains[bit], str):
                return f"slice chain {bit} has no trace"
            length += slice_chains[bit][0]
            inversions += slice_chains[bit][1]
            pins = module.instances[index][2]
            net = list(reversed(pins["scan_out"]))[bit]


def observed(stimulus, response):
    """Delay and polarity at which the response repeats the stimulus to its end."""
    flipped = stimulus.translate(str.maketrans("01", "10"))
    best = None
    for polarity, pattern in ((0, stimulus), (1, flipped)):
        start = 1
        while True:
            delay = response.find(pattern[:WINDOW], start)
            if delay < 0:
                break
            if response[delay:] == pattern[:len(response) - delay]:
                if best is None or delay < best[0]:
                    best = (delay, polarity)
                break
            start = delay + 1
    return best


def prepare(args):
    slice_module = parse(args.slice_netlist).get("spray_slice")
    if slice_module is None:
        print(f"FAIL no module spray_slice in {args.slice_netlist}")
        return 1
    chained = set()
    slice_chains = [trace(slice_module, chain, chained) for chain in range(2)]
    module = slice_module
    sources = [args.slice_netlist]
    if args.level == "slice":
        chains = slice_chains
    else:
        module = parse(args.top_netlist).get("spray_top")
        if module is None:
            print(f"FAIL no module spray_top in {args.top_netlist}")
            return 1
        chained = set()
        chains = [trace(module, chain, chained, slice_chains) for chain in range(17)]
        sources.append(args.top_netlist)
    # Spare flops stay off the chains, with SE, SI and CLK tied low
    flops = sum(1 for cell, name, pins in module.instances if SCAN_FLOP.match(cell) and not SPARE.match(name))
    spares = sum(1 for cell, name, pins in module.instances if SCAN_FLOP.match(cell) and SPARE.match(name))
    chained_spares = sum(1 for item in chained if not isinstance(item, tuple) and SPARE.match(module.instances[item][1]))
    covered = sum(1 for item in chained if not isinstance(item, tuple)) - chained_spares

    # A random pattern for each chain, long enough to fill the longest. A chain without a trace
    # may hold every scan flop of the level.
    longest = max((chain[0] for chain in chains if not isinstance(chain, str)), default=0)
    if any(isinstance(chain, str) for chain in chains):
        slice_flops = sum(1 for cell, name, pins in slice_module.instances if SCAN_FLOP.match(cell) and not SPARE.match(name))
        longest = max(longest, flops + (slice_flops if args.level == "top" else 0))
    cycles = longest + MARGIN
    generator = random.Random(args.seed)
    patterns = ["".join(generator.choice("01") for _ in range(cycles)) for _ in chains]

    os.makedirs(args.build, exist_ok=True)
    stimulus = os.path.join(args.build, "stimulus.txt")
    response = os.path.join(args.build, "response.txt")
    with open(stimulus, "w") as file:
        for cycle in range(cycles):
            file.write("".join(pattern[cycle] for pattern in reversed(patterns)) + "\n")
    if os.path.exists(response):
        os.remove(response)
    with open(os.path.join(args.build, "chains.json"), "w") as file:
        json.dump({"level": args.level, "chains": chains, "patterns": patterns,
                   "flops": flops, "covered": covered, "spares": spares, "chained_spares": chained_spares}, file)
    with open(os.path.join(args.build, "run.f"), "w") as file:
        for line in [args.cells, args.macro_model, *sources, args.testbench]:
            file.write(line + "\n")
        if args.level == "top":
            file.write("+define+SPRAY_TOP\n")
        file.write(f"+stimulus={stimulus}\n+response={response}\n+cycles={cycles}\n")
    return 0


def compare(args):
    with open(os.path.join(args.build, "chains.json")) as file:
        plan = json.load(file)
    chains = plan["chains"]
    patterns = plan["patterns"]
    cycles = len(patterns[0])
    response_file = os.path.join(args.build, "response.txt")
    if not os.path.exists(response_file):
        print("FAIL the simulation wrote no response")
        return 1
    with open(response_file) as file:
        lines = [line.strip() for line in file if line.strip() and not line.startswith("//")]
    if len(lines) != cycles or any(len(line) != len(chains) for line in lines):
        print(f"FAIL the response has {len(lines)} lines, {cycles} expected, or lines of the wrong width")
        return 1

    print(f"scan flush of the {plan['level']}: {len(chains)} chains, {cycles} cycles")
    print(f"{'chain':>5}  {'length':>6}  {'inversions':>10}  {'seen':>12}  result")
    passed = 0
    failed = 0
    for chain, expected in enumerate(chains):
        response = "".join(line[len(chains) - 1 - chain] for line in lines).lower()
        seen = observed(patterns[chain], response)
        seen_text = "nothing" if seen is None else f"{seen[0]}{' inverted' if seen[1] else ''}"
        if seen is None:
            for other, pattern in enumerate(patterns):
                found = observed(pattern, response) if other != chain else None
                if found is not None:
                    seen_text = f"chain {other} at {found[0]}{' inverted' if found[1] else ''}"
        if isinstance(expected, str):
            print(f"{chain:>5}  {'-':>6}  {'-':>10}  {seen_text:>12}  FAIL trace: {expected}")
            failed += 1
            continue
        length, inversions = expected
        ok = seen is not None and tuple(seen) == (length, inversions % 2)
        passed += ok
        failed += not ok
        print(f"{chain:>5}  {length:>6}  {inversions:>10}  {seen_text:>12}  {'pass' if ok else 'FAIL'}")
    flops = plan["flops"]
    covered = plan["covered"]
    if covered == flops:
        passed += 1
        print(f"coverage: all {flops} scan flops of spray_{plan['level']} are on a chain")
    else:
        failed += 1
        print(f"coverage: FAIL {covered} of the {flops} scan flops of spray_{plan['level']} are on a chain")
    spares = plan.get("spares", 0)
    chained_spares = plan.get("chained_spares", 0)
    if chained_spares == 0:
        passed += 1
        print(f"spares: the {spares} spare flops of spray_{plan['level']} are off the chains")
    else:
        failed += 1
        print(f"spares: FAIL {chained_spares} of the {spares} spare flops of spray_{plan['level']} are on a chain")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "compare"))
    parser.add_argument("--build", required=True)
    parser.add_argument("--level", choices=("slice", "top"))
    parser.add_argument("--slice-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--cells")
    parser.add_argument("--macro-model")
    parser.add_argument("--testbench")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.step == "compare":
        return compare(args)
    if None in (args.level, args.slice_netlist, args.cells, args.macro_model, args.testbench):
        parser.error("prepare needs --level, --slice-netlist, --cells, --macro-model and --testbench")
    return prepare(args)


if __name__ == "__main__":
    sys.exit(main())
