"""Whether two LEF abstracts are equal line for line.

Usage: lef_equal.py OLD.lef NEW.lef [--show N]
"""

import argparse
import difflib
import sys


def read_lef(path):
    # Line ends are kept, so that CRLF against LF or a missing last newline counts as a difference.
    with open(path, newline="") as file:
        lines = file.read().splitlines(keepends=True)
    if not any(line.split()[:1] == ["MACRO"] for line in lines):
        raise ValueError(f"{path}: no MACRO, not a LEF abstract")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--show", type=int, default=6, help="differing lines printed")
    options = parser.parse_args()

    try:
        old = read_lef(options.old)
        new = read_lef(options.new)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"lef equal: {error}")
        return 2

    if old == new:
        print(f"equal: {len(old)} lines, {sum(line.split()[:1] == ['MACRO'] for line in old)} macros")
        return 0

    # Differing runs of lines
    matcher = difflib.SequenceMatcher(None, old, new, autojunk=False)
    runs = [opcode for opcode in matcher.get_opcodes() if opcode[0] != "equal"]
    old_lines = sum(old_end - old_start for _, old_start, old_end, _, _ in runs)
    new_lines = sum(new_end - new_start for _, _, _, new_start, new_end in runs)
    print(f"differ: {len(runs)} runs, {old_lines} lines of {options.old} "
          f"against {new_lines} of {options.new}")
    print()
    rows = []
    for _, old_start, old_end, new_start, new_end in runs:
        for offset in range(max(old_end - old_start, new_end - new_start)):
            if old_start + offset < old_end:
                rows.append(("old", old_start + offset + 1, old[old_start + offset]))
            if new_start + offset < new_end:
                rows.append(("new", new_start + offset + 1, new[new_start + offset]))
    print(f"{'file':5} {'line':>6}  text")
    for side, number, text in rows[:options.show]:
        body = text.rstrip("\r\n")
        ending = text[len(body):]
        print(f"{side:5} {number:6d}  {body}" + ("" if ending == "\n" else f"  (line end {ending!r})"))
    if len(rows) > options.show:
        print(f"... {len(rows) - options.show} more differing lines")
    print("FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
