"""Layers whose shapes a metal-only change adds or removes, by comparing the routing of two DEFs.

Usage: mask_layers.py --release REL.def --changed NEW.def [--nets changed_nets.txt] [--tech-lef TECH.lef]
"""

import argparse
import collections
import os
import re
import sys

WIRE_STATEMENTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class Unreadable(Exception):
    pass


def tech_layers(path):
    """Routing and cut layers, bottom up, and the layers of each fixed via of the tech LEF."""
    order = []
    routing = set()
    vias = {}
    layer = None
    via = None
    with open(path) as file:
        for line in file:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and layer is None and len(words) == 2:
                layer = words[1]
            elif layer is not None and words[0] == "TYPE" and len(words) >= 2:
                if words[1] in ("ROUTING", "CUT") and layer not in order:
                    order.append(layer)
                if words[1] == "ROUTING":
                    routing.add(layer)
            elif layer is not None and words == ["END", layer]:
                layer = None
            elif words[0] == "VIA" and layer is None and via is None and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif via is not None and words[0] == "LAYER" and len(words) >= 2:
                vias[via].append(words[1].rstrip(";"))
            elif via is not None and words == ["END", via]:
                via = None
    if not order or not vias:
        raise Unreadable(f"{path}: no routing layers or no vias")
    return order, routing, vias


def sections(path):
    """Lines of the VIAS, COMPONENTS, PINS, SPECIALNETS and NETS sections."""
    found = {}
    current = None
    with open(path) as file:
        for line in file:
            if current is None:
                match = re.match(r"(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;", line)
                if match:
                    current = match.group(1)
                    found[current] = []
            elif line.startswith(f"END {current}"):
                current = None
            else:
                found[current].append(line)
    if current is not None:
        raise Unreadable(f"{path}: section {current} has no end")
    for name in ("VIAS", "COMPONENTS", "PINS", "NETS"):
        if name not in found:
            raise Unreadable(f"{path}: no {name} section")
    return found


def entries(lines, where):
    """Each '- name ... ;' entry of a section as a list of words."""
    result = []
    current = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] != "-":
                raise Unreadable(f"{where}: unparsed line: {line.rstrip()}")
            current = []
        current += words
        if words[-1] == ";":
            result.append(current)
            current = None
    if current is not None:
        raise Unreadable(f"{where}: entry {current[1]} has no end")
    return result


def def_vias(lines, where):
    vias = {}
    for words in entries(lines, where):
        layers = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers += words[index + 1:index + 4]
            elif word in ("RECT", "POLYGON") and words[index - 1] == "+":
                layers.append(words[index + 1])
        if not layers:
            raise Unreadable(f"{where}: via {words[1]} has no layers")
        vias[words[1]] = list(dict.fromkeys(layers))
    return vias


def components(lines, where):
    cells = {}
    for words in entries(lines, where):
        state = [words[2]]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                state += [word, words[index + 2], words[index + 3], words[index + 5]]
            elif word == "UNPLACED":
                state.append(word)
        cells[words[1]] = tuple(state)
    return cells


def point(words, index, last, where):
    """A '( x y [ext] )' point at words[index], '*' repeating the last one."""
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise Unreadable(f"{where}: bad point {' '.join(words[index:end + 1])}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = None if len(values) == 2 else (last[2] if values[2] == "*" else int(values[2]))
    return (x, y, extension), end + 1


def wiring(words, start, vias, routing, where):
    """Shapes of the wiring statement from words[start] to the next '+' or ';'.

    A shape is (kind, layer or via, geometry...); a wire is written with its lower end first."""
    shapes = []
    index = start
    layer = None
    last = None
    modifiers = ()
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            break
        if word == "NEW" or layer is None:
            if word == "NEW":
                index += 1
            layer = words[index]
            index += 1
            last = None
            modifiers = []
            while words[index] in ("MASK", "TAPER", "TAPERRULE", "STYLE"):
                if words[index] == "TAPER":
                    modifiers.append("TAPER")
                    index += 1
                else:
                    modifiers.append(f"{words[index]} {words[index + 1]}")
                    index += 2
            modifiers = tuple(modifiers)
            continue
        if word == "(":
            here, index = point(words, index, last or (0, 0, None), where)
            if last is not None:
                ends = tuple(sorted([last, here], key=lambda p: (p[0], p[1])))
                shapes.append(("wire", layer, ends, modifiers))
            last = here
        elif word == "VIRTUAL":
            last, index = point(words, index + 1, last, where)
        elif word == "RECT":
            offsets = tuple(int(value) for value in words[index + 2:index + 6])
            if last is None or words[index + 6] != ")":
                raise Unreadable(f"{where}: bad RECT")
            box = (last[0] + offsets[0], last[1] + offsets[1], last[0] + offsets[2], last[1] + offsets[3])
            shapes.append(("rect", layer, box, modifiers))
            index += 7
        elif word == "MASK":
            modifiers = modifiers + (f"MASK {words[index + 1]}",)
            index += 2
        else:
            if word not in vias:
                raise Unreadable(f"{where}: unknown via or word {word}")
            if last is None:
                raise Unreadable(f"{where}: via {word} without a point")
            index += 1
            orient = "N"
            if index < len(words) and re.fullmatch(r"N|S|E|W|FN|FS|FE|FW", words[index]):
                orient = words[index]
                index += 1
            shapes.append(("via", word, (last[0], last[1]), orient))
            # The path goes on from the via's other metal layer
            metals = [name for name in vias[word] if name in routing]
            if layer in metals and len(metals) == 2:
                layer = metals[1 - metals.index(layer)]
    return shapes, index


def nets(lines, vias, routing, where):
    """Per net: a multiset of shapes and its pins, use and rule."""
    result = {}
    for words in entries(lines, where):
        name = words[1]
        shapes = collections.Counter()
        pins = set()
        attributes = []
        index = 2
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            pins.add(tuple(words[index + 1:end]))
            index = end + 1
        while index < len(words) and words[index] != ";":
            if words[index] != "+":
                raise Unreadable(f"{where}: net {name}: unparsed word {words[index]}")
            keyword = words[index + 1]
            index += 2
            if keyword in WIRE_STATEMENTS:
                found, index = wiring(words, index, vias, routing, f"{where}: net {name}")
                shapes.update(found)
            else:
                end = index
                while words[end] not in ("+", ";"):
                    end += 1
                attributes.append((keyword, *words[index:end]))
                index = end
        result[name] = (shapes, frozenset(pins), tuple(sorted(attributes)))
    return result


def read_def(path, routing, tech_vias):
    parts = sections(path)
    vias = dict(tech_vias)
    vias.update(def_vias(parts["VIAS"], f"{path} VIAS"))
    return {
        "vias": vias,
        "cells": components(parts["COMPONENTS"], f"{path} COMPONENTS"),
        "nets": nets(parts["NETS"], vias, routing, f"{path} NETS"),
        "pins": parts["PINS"],
        "special": parts.get("SPECIALNETS", []),
    }


def shape_layers(shape, vias):
    return vias[shape[1]] if shape[0] == "via" else [shape[1]]


def names(nets, limit=3):
    nets = sorted(nets)
    text = " ".join(nets[:limit])
    return text + (f" and {len(nets) - limit} more" if len(nets) > limit else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--nets", help="changed nets, one a line")
    parser.add_argument("--tech-lef", default=os.environ.get("TECH_LEF"))
    options = parser.parse_args()
    if not options.tech_lef:
        print("mask layers: give --tech-lef or set TECH_LEF")
        return 2

    try:
        order, routing, tech_vias = tech_layers(options.tech_lef)
        release = read_def(options.release, routing, tech_vias)
        changed = read_def(options.changed, routing, tech_vias)
        listed = None
        if options.nets:
            with open(options.nets) as file:
                listed = [line.strip() for line in file if line.strip()]
            if not listed:
                raise Unreadable(f"{options.nets}: no nets")
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print(f"mask layers: {error}")
        return 2

    # Shapes per layer
    added = collections.Counter()
    removed = collections.Counter()
    added_nets = collections.defaultdict(set)
    removed_nets = collections.defaultdict(set)
    wiring_changed = set()
    other_changed = set()
    empty = (collections.Counter(), frozenset(), ())
    for net in sorted(set(release["nets"]) | set(changed["nets"])):
        before = release["nets"].get(net, empty)
        after = changed["nets"].get(net, empty)
        if before[1:] != after[1:] or (net in release["nets"]) != (net in changed["nets"]):
            other_changed.add(net)
        if before[0] == after[0]:
            continue
        wiring_changed.add(net)
        for shapes, counts, owners, vias in ((after[0] - before[0], added, added_nets, changed["vias"]),
                                              (before[0] - after[0], removed, removed_nets, release["vias"])):
            for shape, number in shapes.items():
                for layer in shape_layers(shape, vias):
                    if layer not in order:
                        print(f"mask layers: net {net} has a shape on {layer}, "
                              f"no layer of {options.tech_lef}")
                        return 2
                    counts[layer] += number
                    owners[layer].add(net)

    metal_and_cut = [layer for layer in order if re.fullmatch(r"[MV][1-9]", layer)]
    touched = [layer for layer in order if added[layer] or removed[layer]]
    print(f"{'layer':6} {'added':>6} {'removed':>8}  nets")
    for layer in order:
        if layer not in metal_and_cut and layer not in touched:
            continue
        owners = added_nets[layer] | removed_nets[layer]
        print(f"{layer:6} {added[layer]:6d} {removed[layer]:8d}  {names(owners) if owners else '-'}")
    print("(a via counts once on its cut layer and once on each of its two metal layers)")
    print()

    failed = False
    if not touched:
        print("no wiring differs between the two DEFs")
        failed = True
    else:
        highest = touched[-1]
        reached = added_nets[highest] or removed_nets[highest]
        how = "added" if added_nets[highest] else "removed only"
        print(f"changed layers: {' '.join(touched)}")
        print(f"highest changed layer: {highest} ({how}), nets {names(reached, 10)}")
    print(f"nets with changed wiring: {len(wiring_changed)}; "
          f"with changed pins or attributes: {len(other_changed)}")

    # Changed nets list
    if listed is None:
        print("changed nets list: not given, not checked")
    else:
        missing = sorted((wiring_changed | other_changed) - set(listed))
        unknown = sorted(net for net in listed if net not in release["nets"] and net not in changed["nets"])
        quiet = sorted(set(listed) - wiring_changed - other_changed - set(unknown))
        if missing:
            failed = True
            print(f"changed nets list: FAIL, {len(missing)} changed nets not in {options.nets}:")
            for net in missing:
                print(f"  {net}")
        if unknown:
            failed = True
            print(f"changed nets list: FAIL, listed nets in neither DEF: {names(unknown, 10)}")
        if not missing and not unknown:
            print(f"changed nets list: ok, all {len(wiring_changed | other_changed)} changed nets are among "
                  f"the {len(listed)} listed")
        if quiet:
            print(f"listed nets left as released: {names(quiet, 10)}")

    # Cells
    before, after = release["cells"], changed["cells"]
    moved = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    if not before:
        failed = True
        print("components: FAIL, none in the release DEF")
    elif moved:
        failed = True
        print(f"components: FAIL, {len(moved)} differ:")
        for name in moved[:10]:
            old_state = " ".join(before.get(name, ("absent",)))
            new_state = " ".join(after.get(name, ("absent",)))
            print(f"  {name}: {old_state} -> {new_state}")
    else:
        print(f"components: ok, {len(before)} identical in master, place and orientation")

    for key, title in (("pins", "PINS"), ("special", "SPECIALNETS")):
        if release[key] != changed[key]:
            failed = True
            print(f"{title}: FAIL, the sections differ")
        else:
            print(f"{title}: ok, identical")

    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
