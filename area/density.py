"""Standard-cell density of a placed layout by zone: the inner corner (a square beside the notch's inner corner), the
rest of the corner region, the north leg and the east leg, over the rows outside the macros and their keep-outs."""
import re
import sys

CORNER_SIZE = 20.0
HALO = (2.16, 1.08)


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 4 and words[0] == "CLASS" and words[1] == "BLOCK":
                sizes[name] = sizes.get(name, (0.0, 0.0))
    return sizes


def main():
    layout = sys.argv[1]
    sizes = read_sizes(sys.argv[2:])
    text = open(layout).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
    notch = None
    for match in re.finditer(r"^    - PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M):
        box = [int(value) / units for value in match.groups()]
        if box[2] == die[2] and box[3] == die[3]:
            notch = box
    if notch is None:
        sys.exit("FAIL: no placement blockage at the die's northeast corner")
    corner = (notch[0], notch[1])

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        site, x, y, count, step = match.groups()
        width, height = sizes.get(site, (0.054, 0.27))
        rows.append((int(x) / units, int(y) / units, int(x) / units + int(count) * int(step) / units, int(y) / units + height))
    section = text[text.index("\nCOMPONENTS "): text.index("\nEND COMPONENTS")]
    cells = []
    macros = []
    for match in re.finditer(r"^    - (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if not place or master not in sizes:
            continue
        width, height = sizes[master]
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        if height > 5:
            macros.append((x - HALO[0], y - HALO[1], x + width + HALO[0], y + height + HALO[1]))
        elif not re.match(r"(TAPCELL|FILLER|DECAP)", master):
            cells.append((x + width / 2, y + height / 2, width * height))

    def zone(x, y):
        if x >= corner[0]:
            return "east leg"
        if y >= corner[1]:
            return "north leg"
        if corner[0] - x <= CORNER_SIZE and corner[1] - y <= CORNER_SIZE:
            return "inner corner"
        return "corner region"

    # Row area by zone, in strips of one site, outside the macros' keep-outs.
    free = {}
    step = 0.054 * 10
    for x0, y0, x1, y1 in rows:
        x = x0
        while x < x1:
            width = min(step, x1 - x)
            middle = (x + width / 2, (y0 + y1) / 2)
            if not any(m[0] <= middle[0] <= m[2] and m[1] <= middle[1] <= m[3] for m in macros):
                name = zone(*middle)
                free[name] = free.get(name, 0.0) + width * (y1 - y0)
            x += width
    used = {}
    for x, y, area in cells:
        name = zone(x, y)
        used[name] = used.get(name, 0.0) + area
    print(f"Density of {layout}: notch's inner corner at ({corner[0]:.3f}, {corner[1]:.3f}) um, "
          f"inner corner the {CORNER_SIZE:.0f} x {CORNER_SIZE:.0f} um square beside it")
    for name in ("inner corner", "corner region", "north leg", "east leg"):
        if free.get(name, 0.0) <= 0:
            sys.exit(f"FAIL: no rows in the {name}")
        print(f"  {name:14} {used.get(name, 0.0):9.1f} um2 of cells in {free[name]:9.1f} um2 of rows, "
              f"{100 * used.get(name, 0.0) / free[name]:5.1f}%")


main()
