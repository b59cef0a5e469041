"""Apply one of the flow-state and cursor row mutants to a copy of the RTL."""

import argparse
import pathlib
import sys

# Name: file, original text, mutated text
MUTANTS = {
    # Bit 2 of the flow-state macro's write word held low, on the net that spray_sram passes to
    # the macro's wdata_in
    "state_bit": (
        "spray_scoreboard.sv",
        ".write_data(write_state)",
        ".write_data(write_state & ~64'h4)",
    ),
    # Bit 50 of the same word, inside the reroute guard's quarantine mask
    "guard_bit": (
        "spray_scoreboard.sv",
        ".write_data(write_state)",
        ".write_data(write_state & ~(64'h1 << 50))",
    ),
    # The update leg of the read bypass carries the write-back register's guard
    "guard_leg": (
        "spray_scoreboard.sv",
        "read_guard <= update_guard;",
        "read_guard <= wb_guard;",
    ),
    "row_address": (
        "spray_cursor_registers.sv",
        ".enable(cursor_enable && cursor_target == 7'(row)),",
        ".enable(cursor_enable && cursor_target == 7'(row == 95 ? row ^ 4 : row)),",
    ),
    "row_enable": (
        "spray_cursor_registers.sv",
        ".enable(cursor_enable && cursor_target == 7'(row)),",
        ".enable(row == 69 ? 1'b0 : cursor_enable && cursor_target == 7'(row)),",
    ),
    # The clock gate passes its clk straight to the cell's CLK pin
    "row_clock": (
        "spray_cursor_registers.sv",
        ".clk(clk),\n      .enable(",
        ".clk(row == 118 ? ~clk : clk),\n      .enable(",
    ),
    "stored_bit": (
        "spray_cursor_registers.sv",
        "assign cursor[row] = cursor_row;",
        "assign cursor[row] = row == 46 ? cursor_row ^ 12'h080 : cursor_row;",
    ),
    # The write-back register always valid: it holds the last event that passed, which it writes
    # back again and offers to the bypass after a sweep
    "wb_valid": (
        "spray_scoreboard.sv",
        "wb_valid <= update_valid;",
        "wb_valid <= 1'b1;",
    ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("folder", type=pathlib.Path)
    arguments = parser.parse_args()

    name, original, mutated = MUTANTS[arguments.mutant]
    path = arguments.folder / name
    text = path.read_text()
    if text.count(original) != 1:
        sys.exit(f"{arguments.mutant}: {original!r} found {text.count(original)} times in {path}")
    path.write_text(text.replace(original, mutated))
    print(f"{arguments.mutant}: {path} changed")


if __name__ == "__main__":
    main()
