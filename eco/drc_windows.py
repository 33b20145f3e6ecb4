"""Lists the DRC windows that hold an ECO cell or a rerouted net, and which of them the sign-off draws have covered.

Usage: drc_windows.py START_DEF ECO_DEF DRC_FOLDER...

The die is cut into 20 x 14 windows of equal size, as the deck's sampling does. Each DRC folder holds one draw's
windowN.gds files; a window file is placed on the grid by the middle of the small shapes in it.
"""
import re
import sys

import klayout.db as db

COLUMNS = 20
LINES = 14


def read_def(path):
    """Die box, component places by name, and the routing text of each net."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section):
        components[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    nets = {}
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for entry in section.split(";\n"):
        match = re.match(r"\s*- (\S+)", entry)
        if match:
            # The last net of the section keeps its closing semicolon.
            nets[match.group(1)] = entry.rstrip().rstrip(";").rstrip()
    return units, die, components, nets


def window_of(die, x, y):
    column = min(COLUMNS - 1, max(0, int((x - die[0]) / (die[2] - die[0]) * COLUMNS)))
    line = min(LINES - 1, max(0, int((y - die[1]) / (die[3] - die[1]) * LINES)))
    return column, line


def route_points(entry, units):
    """Points along the net's wires, at most a micron apart."""
    points = []
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", entry)[1:]:
        corners = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
            last = corners[-1] if corners else (0, 0)
            corners.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
        for (x0, y0), (x1, y1) in zip(corners, corners[1:] or corners):
            steps = max(1, int(max(abs(x1 - x0), abs(y1 - y0))))
            points += [(x0 + (x1 - x0) * k / steps, y0 + (y1 - y0) * k / steps) for k in range(steps + 1)]
    return points


def drawn_windows(folder, die):
    """The window of each windowN.gds of a draw: the middle of its small shapes, which reach a margin past the window."""
    import glob
    found = set()
    for path in sorted(glob.glob(f"{folder}/window*.gds")):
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
        window = window_of(die, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        if window in found:
            print(f"{path}: placed on window {window[0]},{window[1]} a second time")
        found.add(window)
    if not found:
        sys.exit(f"{folder}: no window files")
    return found


def main():
    start_path, eco_path, folders = sys.argv[1], sys.argv[2], sys.argv[3:]
    _, _, start_cells, start_nets = read_def(start_path)
    units, die, eco_cells, eco_nets = read_def(eco_path)

    needed = set()
    added = [name for name in eco_cells if name not in start_cells and not name.startswith("FILLER")]
    for name in added:
        _, x, y = eco_cells[name]
        needed.add(window_of(die, x, y))
    rerouted = [name for name, entry in eco_nets.items() if start_nets.get(name) != entry]
    for name in rerouted:
        needed.update(window_of(die, x, y) for x, y in route_points(eco_nets[name], units))
    print(f"ECO: {len(added)} cells added, {len(rerouted)} nets with other wires, in {len(needed)} windows:")
    print("  " + " ".join(f"{column},{line}" for column, line in sorted(needed)))

    covered = set()
    for folder in folders:
        drawn = drawn_windows(folder, die)
        covered |= drawn
        print(f"{folder}: {len(drawn)} windows, {len(drawn & needed)} of them hold the ECO; "
              f"{len(needed & covered)} of {len(needed)} ECO windows and {len(covered)} of {COLUMNS * LINES} in all so far")
    missing = needed - covered
    print("ECO windows not drawn: " + (" ".join(f"{column},{line}" for column, line in sorted(missing)) or "none"))


if __name__ == "__main__":
    main()
