"""Counts the DRC windows of the 1.6 die that the sign-off draws have covered, draw by draw.

Usage: drc_cover.py LAYOUT_DEF DRC_FOLDER...

Each DRC_FOLDER is the drc folder of one sign-off run; the report.json beside it names how many windows the die has
("the deck ran on N of the die's M windows"). The 1.0 to 1.5 dies had 280 windows, a grid of 20 x 14 (grade/drc_cover.py);
the 1.6 die is smaller and its draws name 247. The grid is taken as whole windows of at most 10 um on each side,
ceil(width / 10) x ceil(height / 10), which gives 20 x 14 for the 197.64 x 131.76 um die and 19 x 13 for the 1.6 die, and
the script stops if that count differs from the one the report names. A window file is placed on the grid by the middle
of its small shapes, as grade/drc_cover.py does.
"""
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from drc_windows import read_def  # noqa: E402

WINDOW_UM = 10.0


def grid_of(die):
    return math.ceil((die[2] - die[0]) / WINDOW_UM - 1e-9), math.ceil((die[3] - die[1]) / WINDOW_UM - 1e-9)


def named_count(folder):
    report = os.path.join(os.path.dirname(os.path.normpath(folder)), "report.json")
    notes = json.load(open(report))["checks"]["drc"].get("notes", [])
    for note in notes:
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            return int(match.group(1)), int(match.group(2))
    sys.exit(f"{report}: no note of the windows drawn")


def drawn_windows(folder, die, columns, lines):
    found = set()
    paths = sorted(glob.glob(f"{folder}/window*.gds"))
    if not paths:
        sys.exit(f"{folder}: no window files")
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        xs, ys = [], []
        for layer in layout.layer_indexes():
            for shape in top.shapes(layer).each():
                box = shape.dbbox()
                if box.width() < 2 and box.height() < 2:
                    xs.append(box.center().x)
                    ys.append(box.center().y)
        if len(xs) < 100:
            print(f"{path}: {len(xs)} small shapes, too few to place the window by (a window over the notch or an SRAM)")
            continue
        x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        column = min(columns - 1, max(0, int((x - die[0]) / (die[2] - die[0]) * columns)))
        line = min(lines - 1, max(0, int((y - die[1]) / (die[3] - die[1]) * lines)))
        if (column, line) in found:
            print(f"{path}: placed on window {column},{line} a second time")
        found.add((column, line))
    return found, len(paths)


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    layout_path, folders = sys.argv[1], sys.argv[2:]
    _, die, _, _ = read_def(layout_path)
    columns, lines = grid_of(die)
    covered = set()
    for folder in folders:
        drawn_count, total = named_count(folder)
        if total != columns * lines:
            sys.exit(f"{folder}: the report names {total} windows, the grid of {columns} x {lines} has {columns * lines}")
        drawn, files = drawn_windows(folder, die, columns, lines)
        if files != drawn_count:
            sys.exit(f"{folder}: {files} window files, the report names {drawn_count} windows drawn")
        new = drawn - covered
        covered |= drawn
        print(f"{folder}: {files} window files, {len(drawn)} windows placed, {len(new)} not placed before, "
              f"{len(covered)} of {columns * lines} so far")
    missing = columns * lines - len(covered)
    print(f"Grid {columns} x {lines}; windows not seen drawn: {missing}")
    for line in reversed(range(lines)):
        print("  " + "".join("#" if (column, line) in covered else "." for column in range(columns)))


if __name__ == "__main__":
    main()
