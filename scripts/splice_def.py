#!/usr/bin/env python3
"""Splice the changed nets of a metal-only ECO into the released DEF."""

import argparse
import re
import sys


def sections(lines):
    """Start and end line of each section that closes with END NAME."""
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS) (\d+) ;", line)
        if match:
            found[match.group(1)] = [index, None]
        match = re.match(r"^END (VIAS|COMPONENTS|PINS|SPECIALNETS|NETS)\s*$", line)
        if match and match.group(1) in found:
            found[match.group(1)][1] = index
    for name, (start, end) in found.items():
        if end is None:
            sys.exit(f"splice: section {name} has no end")
    return found


def entries(lines, span):
    """Entries of a section as (name, lines), in file order."""
    start, end = span
    result = []
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            match = re.match(r"^\s*- (\S+)", line)
            if not match:
                sys.exit(f"splice: unparsed line in section: {line.rstrip()}")
            current = (match.group(1), [])
        current[1].append(line)
        if line.rstrip().endswith(";"):
            result.append(current)
            current = None
    if current is not None:
        sys.exit(f"splice: entry {current[0]} has no end")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="the released level's final DEF")
    parser.add_argument("--routed", required=True, help="the scratch session's DEF")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.release) as file:
        release = file.readlines()
    with open(options.routed) as file:
        routed = file.readlines()
    with open(options.nets) as file:
        changed = [line.strip() for line in file if line.strip()]
    if not changed:
        sys.exit("splice: no changed nets")

    release_sections = sections(release)
    routed_sections = sections(routed)
    for name in ("VIAS", "COMPONENTS", "PINS", "NETS"):
        if name not in release_sections or name not in routed_sections:
            sys.exit(f"splice: section {name} missing")

    # Cells and pins must come back exactly as released
    for name in ("COMPONENTS", "PINS"):
        start, end = release_sections[name]
        other_start, other_end = routed_sections[name]
        if release[start:end + 1] != routed[other_start:other_end + 1]:
            sys.exit(f"splice: section {name} differs from the release")

    # Vias that the router made are added
    release_vias = dict(entries(release, release_sections["VIAS"]))
    added_vias = []
    for name, text in entries(routed, routed_sections["VIAS"]):
        if name not in release_vias:
            added_vias.append(text)
        elif release_vias[name] != text:
            sys.exit(f"splice: via {name} differs from the release's")

    # Nets
    routed_nets = dict(entries(routed, routed_sections["NETS"]))
    for name in changed:
        if name not in routed_nets:
            sys.exit(f"splice: changed net {name} is not in {options.routed}")
    release_nets = entries(release, release_sections["NETS"])
    release_names = {name for name, _ in release_nets}
    nets = []
    replaced = 0
    for name, text in release_nets:
        if name in changed:
            nets.append(routed_nets[name])
            replaced += 1
        else:
            nets.append(text)
    created = sorted(name for name in changed if name not in release_names)
    nets += [routed_nets[name] for name in created]

    start, end = release_sections["VIAS"]
    via_count = len(release_vias) + len(added_vias)
    net_start, net_end = release_sections["NETS"]
    out = release[:start]
    out.append(f"VIAS {via_count} ;\n")
    out += release[start + 1:end]
    out += [line for text in added_vias for line in text]
    out += release[end:net_start]
    out.append(f"NETS {len(nets)} ;\n")
    out += [line for text in nets for line in text]
    out += release[net_end:]
    with open(options.out, "w") as file:
        file.writelines(out)
    print(f"splice: {replaced} nets replaced, {len(created)} created, {len(added_vias)} vias added, "
          f"{len(release_nets) - replaced} nets as released")


if __name__ == "__main__":
    main()
