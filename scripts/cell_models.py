#!/usr/bin/env python3
"""Simulation models of the kit cells that netlists use, written under build/ at run time."""

import argparse
import os
import re
import sys

KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
)
CELL = re.compile(r"\b([A-Z][A-Za-z0-9]*)_ASAP7_75t_(L|SL|R)\b")
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+\w+.*?^endprimitive\b", re.M | re.S)
DELAYED = re.compile(r"\bdelayed_(\w+)")


def cells_in(netlists):
    found = set()
    for path in netlists:
        with open(path) as file:
            for line in file:
                match = CELL.match(line.strip())
                if match:
                    found.add((match.group(1), match.group(2)))
    return found


# A model keeps the kit's function and loses its timing part. The flops read their inputs through
# the delayed_* nets of $setuphold, which go with it, so they read the pins instead.
def function_of(text):
    lines = []
    for line in text[:text.index("// Timing")].splitlines():
        names = DELAYED.findall(line)
        if line.strip().startswith("wire") and names and all("__" not in name for name in names):
            continue
        lines.append(DELAYED.sub(r"\1", line))
    return "\n".join(lines).rstrip() + "\nendmodule\n"


def kit_models(folder):
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        with open(os.path.join(folder, name)) as file:
            text = file.read()
        for match in MODULE.finditer(text):
            modules[match.group(1)] = function_of(match.group(0))
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(0).split()[1], match.group(0) + "\n")
    return modules, primitives


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules, primitives = kit_models(args.kit)
    lines = ["`timescale 1ns/1ps", *primitives.values()]
    missing = []
    for base, flavour in sorted(cells_in(args.netlists)):
        name = f"{base}_ASAP7_75t_{flavour}"
        if base in modules:
            lines.append(modules[base].replace(f"{base}_ASAP7_75t_R", name, 1))
        else:
            missing.append(name)
    if missing:
        print("no model for " + " ".join(missing), file=sys.stderr)
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as file:
        file.write("\n".join(lines))
    print(f"{len(lines) - 1 - len(primitives)} cell models in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
