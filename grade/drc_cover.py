"""Counts the DRC windows of the die that the sign-off draws have covered, draw by draw.

Usage: drc_cover.py LAYOUT_DEF DRC_FOLDER...
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from drc_windows import COLUMNS, LINES, drawn_windows, read_def  # noqa: E402


def main():
    layout_path, folders = sys.argv[1], sys.argv[2:]
    _, die, _, _ = read_def(layout_path)
    covered = set()
    for folder in folders:
        drawn = drawn_windows(folder, die)
        new = drawn - covered
        covered |= drawn
        print(f"{folder}: {len(drawn)} windows, {len(new)} not drawn before, {len(covered)} of {COLUMNS * LINES} so far")
    missing = sorted((line, column) for column in range(COLUMNS) for line in range(LINES) if (column, line) not in covered)
    print(f"Windows not drawn: {len(missing)}")
    for line in reversed(range(LINES)):
        print("  " + "".join("#" if (column, line) in covered else "." for column in range(COLUMNS)))


if __name__ == "__main__":
    main()
