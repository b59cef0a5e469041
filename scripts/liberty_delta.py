"""Largest table and capacitance differences between two timing models of a cell.

Usage: liberty_delta.py OLD.lib NEW.lib [--show N]
"""

import argparse
import collections
import re
import sys

TIME_SCALE = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAPACITANCE_SCALE = {"ff": 1.0, "pf": 1e3, "nf": 1e6}
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when")
PIN_CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance",
                    "rise_capacitance_range", "fall_capacitance_range")

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def first(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end"
            raise Unreadable(f"{path}: expected '{token}', found '{found}' at token {position}")
        position += 1

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position >= len(tokens):
                raise Unreadable(f"{path}: file ends after {name}")
            if tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    value.append(unquote(tokens[position]))
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes.setdefault(name, []).append(" ".join(value))
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(unquote(tokens[position]))
                    position += 1
                expect(")")
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, arguments)
                    body(child)
                    expect("}")
                    group.children.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, []).append(arguments)
            else:
                raise Unreadable(f"{path}: unparsed statement at '{name} {tokens[position]}'")

    top = Group("file", [])
    body(top)
    if position != len(tokens):
        raise Unreadable(f"{path}: unbalanced '}}' at token {position}")
    libraries = [child for child in top.children if child.kind == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def unit_scale(text, scales, what, path):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([A-Za-z]+)\s*", text or "")
    if not match or match.group(2).lower() not in scales:
        raise Unreadable(f"{path}: unknown {what} unit '{text}'")
    return float(match.group(1)) * scales[match.group(2).lower()]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, axes, variables, values):
        self.axes = axes
        self.variables = variables
        self.values = values

    def at(self, point):
        """Value at a point, linear between and beyond the index values."""
        def corner(level, offset, values):
            if level == len(self.axes):
                return values[offset]
            axis = self.axes[level]
            stride = 1
            for other in self.axes[level + 1:]:
                stride *= len(other)
            if len(axis) == 1:
                return corner(level + 1, offset, values)
            index = 0
            while index < len(axis) - 2 and point[level] > axis[index + 1]:
                index += 1
            low = corner(level + 1, offset + index * stride, values)
            high = corner(level + 1, offset + (index + 1) * stride, values)
            share = (point[level] - axis[index]) / (axis[index + 1] - axis[index])
            return low + share * (high - low)
        return corner(0, 0, self.values)

    def points(self):
        grid = [[]]
        for axis in self.axes:
            grid = [point + [value] for point in grid for value in axis]
        return grid


def read_table(group, templates, scale, where):
    name = group.arguments[0] if group.arguments else "scalar"
    template = templates.get(name, {})
    if name != "scalar" and name not in templates:
        raise Unreadable(f"{where}: no template {name}")
    axes = []
    variables = []
    for number in (1, 2, 3):
        key = f"index_{number}"
        index = group.attributes[key][0] if key in group.attributes else template.get(key)
        if index is None:
            break
        axes.append(numbers(" ".join(index)))
        variables.append(template.get(f"variable_{number}", key))
    rows = group.attributes.get("values")
    if not rows:
        raise Unreadable(f"{where}: no values")
    values = [value * scale for row in rows[0] for value in numbers(row)]
    size = 1
    for axis in axes:
        size *= len(axis)
    if size != len(values):
        shape = "x".join(str(len(axis)) for axis in axes) or "a scalar"
        raise Unreadable(f"{where}: {len(values)} values for {shape}")
    return Table(axes, tuple(variables), values)


def read_model(path):
    library = parse(path)
    time_scale = unit_scale(library.first("time_unit"), TIME_SCALE, "time", path)
    load = library.attributes.get("capacitive_load_unit")
    if not load:
        raise Unreadable(f"{path}: no capacitive_load_unit")
    capacitance_scale = unit_scale("".join(load[0][0:2]), CAPACITANCE_SCALE, "capacitance", path)

    templates = {}
    for group in library.children:
        if group.kind.endswith("_template") and group.arguments:
            template = {key: values[0] for key, values in group.attributes.items()}
            templates[group.arguments[0]] = template

    pins = {}
    arcs = {}
    cells = [group for group in library.children if group.kind == "cell"]
    if not cells:
        raise Unreadable(f"{path}: no cell")

    def walk(cell, group):
        for child in group.children:
            if child.kind == "bus":
                walk(cell, child)
            if child.kind != "pin":
                continue
            pin = (cell, child.arguments[0])
            pins[pin] = {}
            for name in PIN_CAPACITANCES:
                if name in child.attributes:
                    value = child.attributes[name][0]
                    value = [value] if isinstance(value, str) else value
                    pins[pin][name] = [float(part) * capacitance_scale for part in value]
            seen = collections.Counter()
            for timing in child.children:
                if timing.kind != "timing":
                    continue
                key = pin + tuple(timing.first(name, "") for name in ARC_KEYS)
                seen[key] += 1
                # A repeated key is told apart by its order in the pin.
                key += (seen[key],)
                where = f"{path}: {pin[1]} {key[2]} {key[3]}"
                arcs[key] = {table.kind: read_table(table, templates, time_scale, f"{where} {table.kind}")
                             for table in timing.children if "values" in table.attributes}

    for cell in cells:
        walk(cell.arguments[0], cell)
    if not pins or not arcs:
        raise Unreadable(f"{path}: no pins or no timing arcs")
    return pins, arcs


def table_delta(old, new):
    """Largest difference and where, over the grid points of both tables."""
    if old.axes == new.axes:
        pairs = zip(old.points() or [[]], old.values, new.values)
        return max(((abs(after - before), point, before, after) for point, before, after in pairs),
                   key=lambda item: item[0])
    worst = (0.0, None, None, None)
    for table, other, first in ((old, new, True), (new, old, False)):
        for offset, point in enumerate(table.points() or [[]]):
            mine = table.values[offset]
            theirs = other.at(point)
            delta = abs(mine - theirs)
            if delta > worst[0] or worst[1] is None:
                before, after = (mine, theirs) if first else (theirs, mine)
                worst = (delta, point, before, after)
    return worst


def arc_name(key):
    cell, pin, related, kind, sense, condition, when, number = key
    name = f"{pin:22} {related or '-':12} {kind:22}"
    extra = [sense] if sense else []
    if condition:
        extra.append(f"sdf_cond {condition}")
    if when:
        extra.append(f"when {when}")
    if number > 1:
        extra.append(f"#{number}")
    return name + (" " + ",".join(extra) if extra else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--show", type=int, default=8, help="arcs and pins listed")
    options = parser.parse_args()

    models = []
    for path in (options.old, options.new):
        try:
            models.append(read_model(path))
        except (OSError, Unreadable) as error:
            print(f"liberty delta: {error}")
            return 2
        except (ValueError, IndexError) as error:
            print(f"liberty delta: {path}: {error}")
            return 2
    (old_pins, old_arcs), (new_pins, new_arcs) = models

    failed = False
    for what, old, new in (("pins", old_pins, new_pins), ("arcs", old_arcs, new_arcs)):
        for side, only in (("old", set(old) - set(new)), ("new", set(new) - set(old))):
            if only:
                failed = True
                print(f"FAIL: {len(only)} {what} only in the {side} model:")
                for key in sorted(only)[:options.show]:
                    print(f"  {key[1] if what == 'pins' else arc_name(key).rstrip()}")

    # Tables
    deltas = []
    skipped = []
    grids_differ = 0
    for key in sorted(set(old_arcs) & set(new_arcs)):
        old_tables, new_tables = old_arcs[key], new_arcs[key]
        if set(old_tables) != set(new_tables):
            failed = True
            print(f"FAIL: tables differ at {arc_name(key).strip()}: "
                  f"{' '.join(sorted(old_tables))} against {' '.join(sorted(new_tables))}")
        for name in sorted(set(old_tables) & set(new_tables)):
            old, new = old_tables[name], new_tables[name]
            if old.variables != new.variables:
                skipped.append((key, name))
                continue
            grids_differ += old.axes != new.axes
            delta, point, before, after = table_delta(old, new)
            deltas.append((delta, key, name, point, before, after))
    if skipped:
        failed = True
        key, name = skipped[0]
        print(f"FAIL: {len(skipped)} tables index different variables, first {name} of "
              f"{' '.join(arc_name(key).split())}")
    if not deltas:
        print("liberty delta: no table in both models")
        return 2

    # Worst table of each arc
    worst = {}
    for item in deltas:
        if item[1] not in worst or item[0] > worst[item[1]][0]:
            worst[item[1]] = item
    ranked = sorted(worst.values(), key=lambda item: -item[0])
    print(f"{len(set(old_pins) & set(new_pins))} pins, {len(set(old_arcs) & set(new_arcs))} arcs and "
          f"{len(deltas)} tables compared, {grids_differ} tables on different index values "
          f"(compared by linear interpolation)")
    print()
    shown = [item for item in ranked if item[0] > 0][:options.show]
    if shown:
        print(f"{'pin':22} {'related':12} {'timing_type':22} {'worst table':16} {'old ps':>9} {'new ps':>9} "
              f"{'delta ps':>9}  at index")
    for delta, key, name, point, before, after in shown:
        place = ",".join(f"{value:g}" for value in point) or "scalar"
        line = arc_name(key)
        print(f"{line[:58]:58} {name:16} {before:9.2f} {after:9.2f} {delta:9.3f}  ({place}){line[58:]}")
    changed_arcs = sum(item[0] > 0 for item in ranked)
    delta, key, name, *_ = ranked[0]
    if delta > 0:
        print(f"largest table difference: {delta:.3f} ps, {name} of {' '.join(arc_name(key).split())} "
              f"({changed_arcs} arcs differ)")
    else:
        print("largest table difference: 0 ps, no table value differs")

    # Pin capacitances
    changes = []
    for pin in sorted(set(old_pins) & set(new_pins)):
        for name in PIN_CAPACITANCES:
            before, after = old_pins[pin].get(name), new_pins[pin].get(name)
            if (before is None) != (after is None) or (before and len(before) != len(after)):
                failed = True
                print(f"FAIL: {pin[1]} {name} in one model only")
                continue
            if before is None:
                continue
            delta = max(abs(a - b) for a, b in zip(before, after))
            changes.append((delta, pin[1], name, before, after))
    if not changes:
        print("liberty delta: no pin capacitance in both models")
        return 2
    changes.sort(key=lambda item: -item[0])
    print()
    shown = [item for item in changes if item[0] > 0][:options.show]
    if shown:
        print(f"{'pin':22} {'attribute':24} {'old fF':>18} {'new fF':>18} {'delta fF':>9}")
    for delta, pin, name, before, after in shown:
        old_text = ",".join(f"{value:.4f}" for value in before)
        new_text = ",".join(f"{value:.4f}" for value in after)
        print(f"{pin:22} {name:24} {old_text:>18} {new_text:>18} {delta:9.4f}")
    if changes[0][0] > 0:
        print(f"largest capacitance difference: {changes[0][0]:.4f} fF, {changes[0][2]} of {changes[0][1]} "
              f"({len(changes)} values compared)")
    else:
        print(f"largest capacitance difference: 0 fF, none of {len(changes)} values differs")

    print("FAIL" if failed else "pins and arcs: the same in both models")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
