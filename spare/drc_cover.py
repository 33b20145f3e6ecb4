"""Lists the DRC windows that hold a spare cell, and which of them the sign-off's DRC draws have covered.

Usage: drc_cover.py SPARE_DEF DRC_FOLDER...

It exits 1 while a window that holds a spare cell has not been drawn.
"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from drc_windows import COLUMNS, LINES, drawn_windows, read_def, window_of  # noqa: E402


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: drc_cover.py SPARE_DEF DRC_FOLDER...")
    layout_path, folders = sys.argv[1], sys.argv[2:]
    _, die, components, _ = read_def(layout_path)
    groups = {}
    for name, (_, x, y) in components.items():
        match = re.match(r"spare_g(\d+)_", name)
        if match:
            groups.setdefault(match.group(1), set()).add(window_of(die, x, y))
    if not groups:
        sys.exit(f"FAIL: {layout_path} has no spare cells")
    needed = set().union(*groups.values())
    print(f"Spare groups: {len(groups)}, in {len(needed)} of {COLUMNS * LINES} windows")

    covered = set()
    for folder in folders:
        drawn = drawn_windows(folder, die)
        new = (drawn & needed) - covered
        covered |= drawn
        print(f"{folder}: {len(drawn)} windows, {len(drawn & needed)} with spares ({len(new)} new); "
              f"{len(needed & covered)} of {len(needed)} spare windows so far")
    for group in sorted(groups):
        missing = groups[group] - covered
        state = "drawn" if not missing else "not drawn: " + " ".join(f"{c},{l}" for c, l in sorted(missing))
        print(f"  spare_g{group}: windows " + " ".join(f"{c},{l}" for c, l in sorted(groups[group])) + f", {state}")
    missing = needed - covered
    print(f"Spare windows not drawn: {len(missing)}")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
