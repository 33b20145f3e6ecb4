#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys

LIMIT = 20.0
LEGALIZATION_MARGIN = 2.0
PLANNED_LIMIT = LIMIT - LEGALIZATION_MARGIN
COVERAGE_LIMIT = LIMIT + LEGALIZATION_MARGIN
POINT_INSET = 2.0
SETTLE_SHIFT = 3.0
FINISHED_TRIALS = 4
SAMPLE_STEP = 1.0

# The staggered grid of the plan: its diamonds of 20 um Manhattan radius touch, so a row point where four meet is 20 um
# from each planned group, and the placer's move of a group's centre (2 um at most) comes on top. Blocks keep that
# margin: a control block further than 18 um from a group gets a group of its own.
GRID_PITCH = 2 * LIMIT
GRID_SPACING = LIMIT

BLOCKS = [
    ("u_regfront", "u_regfront.", None, False, "clk_reg"),
    ("u_regs", "u_regs.", None, False, "core_ungated"),
    ("u_input", "u_input.", None, False, "nearest"),
    ("u_kstore", "u_kstore.", None, True, "nearest"),
    ("u_adapt", "u_adapt.", "u_adapt.u_datapath.", True, "nearest"),
    ("u_hist", "u_hist.", None, True, "nearest"),
    ("u_gates", "u_gates.", None, False, "core_ungated"),
    ("u_resolver", "u_resolver.", None, False, "nearest"),
]
CONTROL_BITS = 16

MIX = [
    ("nand2", "NAND2x1", 4),
    ("nor2", "NOR2x1", 4),
    ("inv", "INVx1", 4),
    ("aoi21", "AOI21x1", 1),
    ("oai21", "OAI21x1", 1),
    ("ao22", "AO22x1", 2),
    ("xor2", "XOR2x1", 2),
    ("buf", "BUFx2", 2),
    ("dff", "SDFHx1", 2),
]
TIES = [("tielo", "TIELOx1", "lo"), ("tiehi", "TIEHIx1", "hi")]
CELL_SUFFIX = "_ASAP7_75t_R"
GROUP_SIZE = sum(count for _, _, count in MIX) + len(TIES)
DISTANCE_KINDS = [("nand2", ("nand2",)), ("nor2", ("nor2",)), ("inv", ("inv",)), ("aoi21/oai21", ("aoi21", "oai21")),
                  ("ao22", ("ao22",)), ("xor2", ("xor2",)), ("buf", ("buf",)), ("dff", ("dff",))]
CLOCK_PORTS = ("clk_core", "clk_reg")
SPARE_NAME = re.compile(r"^spare_g(\d\d)_(.+)$")
FLOP_MASTER = re.compile(r"^(SDF|DFF)")


class SpareError(Exception):
    pass


# LEF READING
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise SpareError(f"cannot read LEF {path}: {error}")
        macro = None
        pin = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = {"class": "", "size": None, "pins": {}}
                    masters[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and len(words) >= 2:
                    macro["class"] = words[1]
                elif words[0] == "SIZE" and pin is None:
                    try:
                        macro["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise SpareError(f"{path}: bad SIZE line: {line.strip()}")
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = {"direction": "", "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and pin is not None and len(words) >= 2 and words[1] in macro["pins"]:
                    pin = None
    if not masters:
        raise SpareError("no MACRO in the LEF files given")
    return masters


# DEF READING
def statements(lines):
    # Each statement of a section ("- name ... ;") as a token list, up to END.
    tokens = []
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if not tokens:
            if words[0] == "END":
                return
            if words[0] != "-":
                raise SpareError(f"line {number}: expected a statement, found: {line.strip()[:80]}")
        tokens.extend(words)
        if words[-1] == ";":
            yield tokens
            tokens = []
    raise SpareError("the file ends inside a section")


def read_nets(lines):
    # Connections only: the routing after the first "+" of a net is skipped.
    nets = {}
    name = None
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if name is None:
            if words[0] == "END":
                return nets
            if words[0] != "-" or len(words) < 2:
                raise SpareError(f"line {number}: expected a net, found: {line.strip()[:80]}")
            name = words[1]
            pins = []
            pending = []
            reading = True
            words = words[2:]
        ends = bool(words) and words[-1] == ";"
        if reading:
            for token in words:
                if token in ("+", ";"):
                    reading = False
                    break
                pending.append(token)
                if token == ")":
                    if len(pending) != 4 or pending[0] != "(":
                        raise SpareError(f"line {number}: cannot read a connection of net {name}: {' '.join(pending)}")
                    pins.append((pending[1], pending[2]))
                    pending = []
        if ends:
            if pending:
                raise SpareError(f"line {number}: net {name} ends inside a connection")
            nets[name] = pins
            name = None
    raise SpareError("the file ends inside NETS")


def read_def(path, want_nets):
    layout = {"rows": [], "components": {}, "placement_blockages": [], "regions": [], "nets": {}, "ports": set(),
              "die": None}
    try:
        handle = open(path)
    except OSError as error:
        raise SpareError(f"cannot read DEF {path}: {error}")
    units = None
    seen = set()
    with handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "UNITS":
                units = float(words[3])
            elif keyword == "DIEAREA":
                values = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                if len(values) != 4:
                    raise SpareError(f"line {number}: only rectangular dies are read")
                layout["die"] = values
            elif keyword == "ROW":
                try:
                    x, y = float(words[3]), float(words[4])
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x, step_y = float(words[11]), float(words[12])
                except (IndexError, ValueError):
                    raise SpareError(f"line {number}: cannot read row: {line.strip()}")
                layout.setdefault("site", step_x)
                if step_x != layout["site"]:
                    raise SpareError(f"line {number}: rows with different site widths")
                for row_index in range(count_y):
                    layout["rows"].append([x, x + count_x * step_x, y + row_index * step_y])
            elif keyword == "COMPONENTS":
                seen.add(keyword)
                for tokens in statements(lines):
                    place = None
                    for index, token in enumerate(tokens):
                        if token in ("PLACED", "FIXED", "COVER"):
                            try:
                                place = (float(tokens[index + 2]), float(tokens[index + 3]), tokens[index + 5])
                            except (IndexError, ValueError):
                                raise SpareError(f"cannot read the place of component {tokens[1]}")
                    layout["components"][tokens[1]] = (tokens[2], place)
                check_count(keyword, words, len(layout["components"]))
            elif keyword == "PINS":
                seen.add(keyword)
                for tokens in statements(lines):
                    layout["ports"].add(tokens[1])
                check_count(keyword, words, len(layout["ports"]))
            elif keyword == "REGIONS":
                for tokens in statements(lines):
                    numbers = [float(token) for token in tokens if re.fullmatch(r"-?\d+(\.\d+)?", token)]
                    if len(numbers) % 4 or not numbers:
                        raise SpareError(f"cannot read a region: {' '.join(tokens)}")
                    layout["regions"].extend(numbers[index:index + 4] for index in range(0, len(numbers), 4))
            elif keyword == "BLOCKAGES":
                for tokens in statements(lines):
                    if "PLACEMENT" in tokens:
                        numbers = [float(token) for token in tokens if re.fullmatch(r"-?\d+(\.\d+)?", token)]
                        if len(numbers) != 4:
                            raise SpareError(f"cannot read a placement blockage: {' '.join(tokens)}")
                        layout["placement_blockages"].append(numbers)
            elif keyword == "NETS" and want_nets:
                seen.add(keyword)
                layout["nets"] = read_nets(lines)
                check_count(keyword, words, len(layout["nets"]))
            elif keyword == "NETS":
                break
    if units is None or layout["die"] is None:
        raise SpareError("no UNITS or DIEAREA")
    missing = {"COMPONENTS", "PINS"} - seen
    if want_nets:
        missing |= {"NETS"} - seen
    if missing:
        raise SpareError(f"no {', '.join(sorted(missing))} section")
    if not layout["rows"]:
        raise SpareError("no ROW statements")
    if not layout["placement_blockages"]:
        raise SpareError("no placement blockage, so the notch is missing")
    layout["units"] = units
    return layout


def check_count(section, words, found):
    try:
        expected = int(words[1])
    except (IndexError, ValueError):
        raise SpareError(f"cannot read the {section} header")
    if found != expected:
        raise SpareError(f"{section} holds {found} entries, its header says {expected}")


def to_microns(layout, masters):
    units = layout["units"]
    layout["die"] = [value / units for value in layout["die"]]
    layout["placement_blockages"] = [[value / units for value in box] for box in layout["placement_blockages"]]
    layout["regions"] = [[value / units for value in box] for box in layout["regions"]]
    row_ys = sorted({row[2] for row in layout["rows"]})
    gaps = [upper - lower for lower, upper in zip(row_ys, row_ys[1:]) if upper > lower]
    if not gaps:
        raise SpareError("rows have no height (a single row y)")
    layout["row_height"] = min(gaps) / units
    layout["site"] /= units
    layout["rows"] = [[x_low / units, x_high / units, y / units] for x_low, x_high, y in layout["rows"]]
    centres = {}
    for name, (master, place) in layout["components"].items():
        if place is None:
            continue
        x, y = place[0] / units, place[1] / units
        size = masters.get(master, {}).get("size")
        if size:
            width, height = size if place[2] in ("N", "S", "FN", "FS") else (size[1], size[0])
            centres[name] = (x + width / 2, y + height / 2)
        else:
            centres[name] = (x, y)
    layout["centres"] = centres


# FLOORPLAN
def read_halo():
    config = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow", "config.mk")
    halo = {}
    try:
        for line in open(config):
            match = re.match(r"\s*export\s+MACRO_ROWS_HALO_([XY])\s*[:?]?=\s*([\d.]+)", line)
            if match:
                halo[match.group(1)] = float(match.group(2))
    except OSError as error:
        raise SpareError(f"cannot read the macro keep-out from {config}: {error}")
    if set(halo) != {"X", "Y"}:
        raise SpareError(f"{config} sets no MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y")
    return halo["X"], halo["Y"]


def keepouts(layout, masters):
    halo_x, halo_y = read_halo()
    boxes = []
    macros = []
    units = layout["units"]
    for name, (master, place) in layout["components"].items():
        info = masters.get(master)
        if info is None or info["class"] != "BLOCK":
            if info is None and not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_SRAM")):
                raise SpareError(f"{name}: master {master} is in no LEF given, so its size is unknown")
            continue
        if info["size"] is None or place is None:
            raise SpareError(f"macro {name} has no size or place")
        x, y = place[0] / units, place[1] / units
        width, height = info["size"] if place[2] in ("N", "S", "FN", "FS") else info["size"][::-1]
        macros.append((name, x, y, x + width, y + height))
        boxes.append((x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y))
    if not macros:
        raise SpareError("no macro found, so the SRAM LEF files are missing")
    boxes.extend(tuple(box) for box in layout["placement_blockages"])
    return macros, boxes


def free_segments(layout, boxes):
    # Row pieces outside every keep-out. The floorplan already cut its rows there, so this normally changes nothing.
    height = layout["row_height"]
    segments = []
    clipped = 0
    for x_low, x_high, y in layout["rows"]:
        pieces = [(x_low, x_high)]
        for box in boxes:
            if y + height <= box[1] + 1e-6 or y >= box[3] - 1e-6:
                continue
            next_pieces = []
            for low, high in pieces:
                if high <= box[0] or low >= box[2]:
                    next_pieces.append((low, high))
                    continue
                clipped += 1
                if low < box[0]:
                    next_pieces.append((low, box[0]))
                if high > box[2]:
                    next_pieces.append((box[2], high))
            pieces = next_pieces
        segments.extend((low, high, y) for low, high in pieces if high - low > 1e-6)
    return segments, clipped


def row_samples(segments, height, step, row_every=1, inset=0.0, site=None):
    # Points along the centre line of every row piece (every row_every-th row), step apart and at both ends. With a
    # site width they are places for a group, on the site grid.
    samples = []
    for x_low, x_high, y in segments:
        if round(y / height) % row_every:
            continue
        low, high = x_low + inset, x_high - inset
        if low > high:
            low = high = (x_low + x_high) / 2
        xs = [low + index * step for index in range(int((high - low) / step) + 1)]
        if high - xs[-1] > 1e-6:
            xs.append(high)
        if site:
            xs = sorted({round(round(x / site) * site, 3) for x in xs})
        samples.extend((x, round(y + height / 2, 3)) for x in xs)
    return samples


def nearest_place(point, segments, height, inset, site):
    best = None
    for x_low, x_high, y in segments:
        low, high = x_low + inset, x_high - inset
        if low > high:
            low = high = (x_low + x_high) / 2
        x = min(max(point[0], low), high)
        gap = abs(x - point[0]) + abs(y + height / 2 - point[1])
        if best is None or gap < best[0]:
            best = (gap, x, y + height / 2)
    return round(round(best[1] / site) * site, 3), round(best[2], 3)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def nearest_distances(samples, points):
    return [min(abs(x - point_x) + abs(y - point_y) for point_x, point_y in points) for x, y in samples]


def two_nearest(sample, points, alive):
    first = second = (float("inf"), -1)
    for index in alive:
        value = distance(sample, points[index])
        if value < first[0]:
            first, second = (value, index), first
        elif value < second[0]:
            second = (value, index)
    return first, second


# GRID PLANNING
def add_points(points, samples, candidates, radius):
    # Greedy cover of the samples still out of reach: each new point goes where it serves the most of them.
    points = list(points)
    reach = nearest_distances(samples, points) if points else [float("inf")] * len(samples)
    uncovered = [index for index in range(len(samples)) if reach[index] > radius]
    while uncovered:
        worst = samples[max(uncovered, key=lambda index: reach[index])]
        near = [candidate for candidate in candidates if distance(candidate, worst) <= radius]
        if not near:
            raise SpareError(f"no row place lies within {radius:.1f} um of ({worst[0]:.3f}, {worst[1]:.3f})")
        best = max(near, key=lambda candidate: sum(1 for index in uncovered
                                                  if distance(candidate, samples[index]) <= radius))
        points.append(best)
        for index in uncovered:
            reach[index] = min(reach[index], distance(best, samples[index]))
        uncovered = [index for index in uncovered if reach[index] > radius]
    return points


def prune_points(points, samples, radius):
    # Drop points that every sample can do without, the one serving fewest samples first.
    alive = set(range(len(points)))
    nearest = [two_nearest(sample, points, alive) for sample in samples]
    while True:
        owned = {}
        for index, (first, _) in enumerate(nearest):
            owned.setdefault(first[1], []).append(index)
        removable = [point for point in alive
                     if all(nearest[index][1][0] <= radius for index in owned.get(point, []))]
        if not removable:
            break
        gone = min(removable, key=lambda point: (len(owned.get(point, [])), point))
        alive.remove(gone)
        for index, (first, second) in enumerate(nearest):
            if first[1] == gone or second[1] == gone:
                nearest[index] = two_nearest(samples[index], points, alive)
    return [points[index] for index in sorted(alive)]


def grid_points(offset_x, offset_y, die, samples, segments, height, site, radius):
    points = []
    row = 0
    y = offset_y - GRID_SPACING
    while y <= die[3] + GRID_SPACING:
        x = offset_x - GRID_PITCH + (GRID_PITCH / 2 if row % 2 else 0.0)
        while x <= die[2] + GRID_PITCH:
            if any(abs(x - sample_x) + abs(y - sample_y) <= radius for sample_x, sample_y in samples):
                place = nearest_place((x, y), segments, height, POINT_INSET, site)
                if all(distance(place, other) > 1.0 for other in points):
                    points.append(place)
            x += GRID_PITCH
        y += GRID_SPACING
        row += 1
    return points


def settle_points(points, samples, places, radius):
    # Reach a sample just out of range by moving a nearby point a little, where the samples that only that point
    # serves stay in range, and add a point only where no such move exists. The search samples every fourth row, so
    # its grids miss some samples of the rows between by less than a micron.
    points = list(points)
    while True:
        alive = range(len(points))
        nearest = [two_nearest(sample, points, alive) for sample in samples]
        uncovered = [index for index, (first, _) in enumerate(nearest) if first[0] > radius]
        if not uncovered:
            return points
        target = samples[max(uncovered, key=lambda index: nearest[index][0][0])]
        moved = False
        for point_index in sorted(alive, key=lambda index: distance(points[index], target)):
            point = points[point_index]
            if distance(point, target) > radius + SETTLE_SHIFT:
                break
            alone = [samples[index] for index, (first, second) in enumerate(nearest)
                     if first[1] == point_index and second[0] > radius]
            moves = sorted((place for place in places if distance(place, point) <= SETTLE_SHIFT
                            and distance(place, target) <= radius), key=lambda place: distance(place, point))
            for place in moves:
                if all(distance(place, sample) <= radius for sample in alone):
                    points[point_index] = place
                    moved = True
                    break
            if moved:
                break
        if not moved:
            points = add_points(points, [target], places, radius)


def plan_grid(layout, segments, place_segments):
    height = layout["row_height"]
    site = layout["site"]
    coarse = row_samples(segments, height, 2.0, row_every=4)
    coarse_places = row_samples(place_segments, height, 2.0, row_every=4, inset=POINT_INSET, site=site)
    fine = row_samples(segments, height, SAMPLE_STEP)
    fine_places = row_samples(place_segments, height, SAMPLE_STEP, inset=POINT_INSET, site=site)

    trials = []
    step = 2.0
    for offset_y in [index * step for index in range(int(GRID_SPACING / step))]:
        for offset_x in [index * step for index in range(int(GRID_PITCH / step))]:
            points = grid_points(offset_x, offset_y, layout["die"], coarse, place_segments, height, site, LIMIT)
            points = add_points(points, coarse, coarse_places, LIMIT)
            points = prune_points(points, coarse, LIMIT)
            trials.append((len(points), max(nearest_distances(coarse, points)), offset_x, offset_y, points))
    trials.sort(key=lambda trial: trial[:2])

    finished = []
    for count, _, offset_x, offset_y, points in trials[:FINISHED_TRIALS]:
        points = settle_points(points, fine, fine_places, LIMIT)
        points = prune_points(points, fine, LIMIT)
        finished.append((len(points), max(nearest_distances(fine, points)), (offset_x, offset_y), points))
    finished.sort(key=lambda trial: trial[:2])
    count, _, offset, points = finished[0]
    return points, offset, len(trials), fine


def block_registers(layout):
    flops = {name: layout["centres"][name] for name, (master, place) in layout["components"].items()
             if FLOP_MASTER.match(master) and name in layout["centres"] and not SPARE_NAME.match(name)}
    result = {}
    for block, prefix, excluded, control_only, _ in BLOCKS:
        members = {name: place for name, place in flops.items()
                   if name.startswith(prefix) and not (excluded and name.startswith(excluded))}
        if control_only:
            bases = {}
            for name in members:
                bases.setdefault(register_base(name), []).append(name)
            members = {name: members[name] for names in bases.values() if len(names) <= CONTROL_BITS for name in names}
        if not members:
            raise SpareError(f"no registers found for {block}")
        xs = [place[0] for place in members.values()]
        ys = [place[1] for place in members.values()]
        result[block] = (statistics.median(xs), statistics.median(ys), len(members))
    return result


def register_base(name):
    base = re.sub(r"\\?\[\d+\\?\]", "", name)
    return re.sub(r"\$.*$", "", base)


def plan(arguments):
    masters = read_lefs(arguments.lef)
    layout = read_def(arguments.layout, want_nets=False)
    to_microns(layout, masters)
    macros, boxes = keepouts(layout, masters)
    segments, clipped = free_segments(layout, boxes)
    # The placement regions hold their own registers, and the detailed placer keeps other cells out of them.
    place_segments, _ = free_segments(layout, boxes + [tuple(box) for box in layout["regions"]])
    height = layout["row_height"]
    grid, offset, tried, fine = plan_grid(layout, segments, place_segments)
    grid.sort(key=lambda point: (point[1], point[0]))

    registers = block_registers(layout)
    groups = [["grid", point, "nearest"] for point in grid]
    block_notes = []
    for block, _, _, _, clock in BLOCKS:
        ref_x, ref_y, count = registers[block]
        ranked = sorted(range(len(groups)), key=lambda index: distance(groups[index][1], (ref_x, ref_y)))
        serving = None
        for index in ranked:
            if distance(groups[index][1], (ref_x, ref_y)) > PLANNED_LIMIT:
                break
            if clock == "nearest" or groups[index][2] in ("nearest", clock):
                serving = index
                break
        if serving is None:
            place = nearest_place((ref_x, ref_y), place_segments, height, POINT_INSET, layout["site"])
            groups.append([block, place, clock])
            serving = len(groups) - 1
            action = "group added"
        elif clock != "nearest" and groups[serving][2] != clock:
            # A grid group that serves a block clocked from its own tree takes that tree for its flops.
            groups[serving][2] = clock
            action = f"grid group takes {clock}"
        else:
            action = "served by the grid"
        block_notes.append((block, ref_x, ref_y, count, serving, distance(groups[serving][1], (ref_x, ref_y)), action))

    lines = []
    lines.append(f"# Written by spare/spare_plan.py from {os.path.basename(arguments.layout)}.")
    lines.append(f"# Row points lie at most {LIMIT:.0f} um from a planned group, and control blocks at most "
                 f"{PLANNED_LIMIT:.0f} um, which leaves {LEGALIZATION_MARGIN:.0f} um for the placer.")
    lines.append("set spare_groups {")
    for index, (kind, point, clock) in enumerate(groups):
        lines.append(f"  {{{index:02d} {kind} {point[0]:.3f} {point[1]:.3f} {clock}}}")
    lines.append("}")
    print("\n".join(lines))

    points = [point for _, point, _ in groups]
    distances = nearest_distances(fine, points)
    worst = max(range(len(fine)), key=lambda index: distances[index])
    grid_count = sum(1 for kind, _, _ in groups if kind == "grid")
    log = sys.stderr
    print(f"Layout {arguments.layout}: die {layout['die'][2]:.2f} x {layout['die'][3]:.2f} um, "
          f"{len(segments)} free row pieces, {len(macros)} macros, "
          f"{len(layout['placement_blockages'])} placement blockage(s)", file=log)
    if clipped:
        print(f"Note: {clipped} row pieces crossed a macro keep-out or blockage and were clipped", file=log)
    print(f"Grid: pitch {GRID_PITCH:.1f} um along a row, rows {GRID_SPACING:.1f} um apart, stagger "
          f"{GRID_PITCH / 2:.1f} um, offset ({offset[0]:.1f}, {offset[1]:.1f}) um, best of {tried} offsets", file=log)
    print(f"Groups: {len(groups)} ({grid_count} grid, {len(groups) - grid_count} control block), "
          f"{len(groups) * GROUP_SIZE} cells", file=log)
    print(f"Limits: row points {LIMIT:.1f} um from a planned group ({COVERAGE_LIMIT:.1f} um once placed), control blocks "
          f"{PLANNED_LIMIT:.1f} um from a planned group ({LIMIT:.1f} um to each spare kind once placed)", file=log)
    sized = sum(1 for name, (master, _) in layout["components"].items()
                if FLOP_MASTER.match(master) and masters.get(master, {}).get("size"))
    print("Register places: " + ("cell centres" if sized else "cell origins, since no standard-cell LEF was given"),
          file=log)
    print(f"Planned coverage: worst {distances[worst]:.2f} um at ({fine[worst][0]:.2f}, {fine[worst][1]:.2f}) "
          f"over {len(fine)} row samples", file=log)
    print(f"{'block':12s} {'registers':>9s} {'ref x':>8s} {'ref y':>8s} {'group':>5s} {'um':>6s}  {'clock':12s} action",
          file=log)
    failed = distances[worst] > LIMIT
    for block, ref_x, ref_y, count, serving, planned, action in block_notes:
        print(f"{block:12s} {count:9d} {ref_x:8.2f} {ref_y:8.2f} {serving:5d} {planned:6.2f}  {groups[serving][2]:12s} "
              f"{action}", file=log)
        if planned > PLANNED_LIMIT:
            print(f"FAIL: {block} is {planned:.2f} um from its group", file=log)
            failed = True
    if failed:
        print("FAIL: the plan misses its planned limit", file=log)
        return 1
    return 0


# REPORT
def read_groups(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SpareError(f"cannot read the group plan {path}: {error}")
    body = re.search(r"^set spare_groups \{\n(.*?)^\}", text, re.S | re.M)
    if not body:
        raise SpareError(f"{path} sets no spare_groups list")
    groups = {}
    for line in body.group(1).splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*\{(\d\d) (\S+) (-?[\d.]+) (-?[\d.]+) (clk_reg|core_ungated|nearest)\}\s*", line)
        if not match:
            raise SpareError(f"{path}: cannot read group line: {line.strip()}")
        groups[match.group(1)] = (match.group(2), (float(match.group(3)), float(match.group(4))), match.group(5))
    if not groups:
        raise SpareError(f"{path} lists no group")
    return groups


def pin_direction(masters, master, pin):
    info = masters.get(master)
    if info is None or pin not in info["pins"]:
        raise SpareError(f"no LEF pin {master}/{pin}")
    return info["pins"][pin]["direction"]


def net_driver(layout, masters, net):
    drivers = []
    for instance, pin in layout["nets"][net]:
        if instance == "PIN":
            drivers.append((instance, pin))
        elif pin_direction(masters, layout["components"][instance][0], pin) == "OUTPUT":
            drivers.append((instance, pin))
    if len(drivers) != 1:
        raise SpareError(f"net {net} has {len(drivers)} drivers")
    return drivers[0]


def trace_clock(layout, masters, connections, net):
    # Walk from a leaf net back to its clock port through buffers, inverters and clock gates.
    gates = []
    for _ in range(64):
        instance, pin = net_driver(layout, masters, net)
        if instance == "PIN":
            if pin not in CLOCK_PORTS:
                return None, gates, f"reaches port {pin}"
            return pin, gates, None
        master = layout["components"][instance][0]
        if master.startswith("ICG"):
            gates.append(instance)
            through = "CLK"
        else:
            inputs = [name for name, info in masters[master]["pins"].items()
                      if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]
            if not re.match(r"(BUF|INV|CKINV|HB)", master) or len(inputs) != 1:
                return None, gates, f"passes {instance} ({master}), which is no clock buffer, inverter or gate"
            through = inputs[0]
        net = connections.get((instance, through))
        if net is None:
            return None, gates, f"{instance}/{through} is on no net"
    return None, gates, "does not reach a port in 64 stages"


def report(arguments):
    masters = read_lefs(arguments.lef)
    layout = read_def(arguments.layout, want_nets=True)
    to_microns(layout, masters)
    macros, boxes = keepouts(layout, masters)
    segments, _ = free_segments(layout, boxes)
    plan_groups = read_groups(arguments.groups) if arguments.groups else None
    failures = []

    connections = {}
    for net, pins in layout["nets"].items():
        for instance, pin in pins:
            if instance != "PIN" and instance not in layout["components"]:
                raise SpareError(f"net {net} connects {instance}, which is no component")
            connections[(instance, pin)] = net

    # GROUPS AND CELLS
    groups = {}
    for name, (master, place) in layout["components"].items():
        match = SPARE_NAME.match(name)
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = name
    if not groups:
        raise SpareError("the layout holds no spare cell (spare_gNN_*)")
    expected = {}
    for kind, base, count in MIX:
        for index in range(count):
            expected[f"{kind}_{index}"] = base + CELL_SUFFIX
    for kind, base, _ in TIES:
        expected[kind] = base + CELL_SUFFIX
    print(f"Spare groups in {arguments.layout}: {len(groups)} groups, "
          f"{sum(len(cells) for cells in groups.values())} cells")

    # USED SPARES
    # A metal-only change names the spares that it takes into use. They are listed with their group and nets, and left
    # out of the tie and output rules and of the distances, which count the free spares alone.
    used = set(arguments.used)
    for name in sorted(used):
        match = SPARE_NAME.match(name)
        if not match or name not in layout["components"]:
            failures.append(f"used spare {name} is no spare cell of the layout")
            continue
        master = layout["components"][name][0]
        nets = []
        for pin, info in sorted(masters[master]["pins"].items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            nets.append(f"{pin} {connections.get((name, pin)) or '-'}")
        output = [pin for pin, info in masters[master]["pins"].items() if info["direction"] == "OUTPUT"]
        if not output or connections.get((name, output[0])) is None:
            failures.append(f"used spare {name} drives no net")
        print(f"  used: {name} ({master}) of group {match.group(1)}: {', '.join(nets)}")
    if used:
        by_group = {}
        for name in used:
            match = SPARE_NAME.match(name)
            if match:
                by_group.setdefault(match.group(1), []).append(match.group(2))
        print(f"Used spares: {len(used)}, from groups " +
              ", ".join(f"{group} ({' '.join(sorted(kinds))})" for group, kinds in sorted(by_group.items())))

    spares_by_kind = {kind: [] for kind, _, _ in MIX}
    centroids = {}
    for group in sorted(groups):
        cells = groups[group]
        prefix = f"spare_g{group}_"
        if plan_groups and group in plan_groups:
            print(f"\nGroup {group} ({plan_groups[group][0]}, clock {plan_groups[group][2]})")
        else:
            print(f"\nGroup {group} (not planned)")

        # Cells against the planned mix
        problems = []
        for suffix, master in expected.items():
            if suffix not in cells:
                problems.append(f"{prefix}{suffix} missing")
            elif layout["components"][cells[suffix]][0] != master:
                problems.append(f"{cells[suffix]} is {layout['components'][cells[suffix]][0]}, not {master}")
        for suffix in sorted(set(cells) - set(expected)):
            problems.append(f"{cells[suffix]} is not a cell of the group")
        for suffix, name in sorted(cells.items()):
            if layout["components"][name][1] is None:
                problems.append(f"{name} is not placed")
            elif masters.get(layout["components"][name][0], {}).get("size") is None:
                raise SpareError(f"no LEF size for {layout['components'][name][0]}")
        counts = []
        for kind, _, count in MIX + [(kind, None, 1) for kind, _, _ in TIES]:
            found = sum(1 for suffix in cells if suffix == kind or re.fullmatch(rf"{kind}_\d+", suffix))
            counts.append(f"{kind} {found}/{count}")
        print(f"  cells: {len(cells)}/{GROUP_SIZE}: " + ", ".join(counts))
        for problem in problems:
            failures.append(f"group {group} has a wrong mix: {problem}")
        placed = [name for name in cells.values() if name in layout["centres"]]
        if not placed:
            failures.append(f"group {group} has no placed cell")
            continue

        # Place
        xs = [layout["centres"][name][0] for name in placed]
        ys = [layout["centres"][name][1] for name in placed]
        centroid = (sum(xs) / len(xs), sum(ys) / len(ys))
        centroids[group] = centroid
        box = cell_box(layout, masters, placed)
        place_line = (f"  place: centroid ({centroid[0]:.2f}, {centroid[1]:.2f}), box ({box[0]:.2f}, {box[1]:.2f}) "
                      f"to ({box[2]:.2f}, {box[3]:.2f})")
        if plan_groups and group in plan_groups:
            planned = plan_groups[group][1]
            place_line += f", {distance(centroid, planned):.2f} um from its planned point"
        print(place_line)
        for suffix, name in cells.items():
            kind = suffix.rsplit("_", 1)[0]
            if kind in spares_by_kind and name in layout["centres"] and name not in used:
                spares_by_kind[kind].append(layout["centres"][name])

        # Ties
        tie_nets = {}
        for kind, _, level in TIES:
            name = cells.get(kind)
            if name is None:
                continue
            master = layout["components"][name][0]
            outputs = [pin for pin, info in masters[master]["pins"].items() if info["direction"] == "OUTPUT"]
            net = connections.get((name, outputs[0])) if len(outputs) == 1 else None
            wanted = f"{prefix}{level}"
            if net != wanted:
                failures.append(f"{name} drives {net or 'no net'}, not {wanted}")
                continue
            tie_nets[wanted] = name
        tie_counts = []
        for net, tie in sorted(tie_nets.items()):
            loads = [(instance, pin) for instance, pin in layout["nets"][net]
                     if instance != tie and instance not in used]
            tie_counts.append(f"{net} {len(loads)} pins")
            for instance, pin in loads:
                if not instance.startswith(prefix):
                    failures.append(f"tie net {net} reaches {instance}/{pin}, outside its own group")
        print("  ties: " + (", ".join(tie_counts) if tie_counts else "none"))

        # Inputs and outputs
        driven = []
        for suffix, name in sorted(cells.items()):
            if suffix in ("tielo", "tiehi") or name in used:
                continue
            master = layout["components"][name][0]
            if master not in masters:
                raise SpareError(f"no LEF for {master}")
            for pin, info in sorted(masters[master]["pins"].items()):
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = connections.get((name, pin))
                if info["direction"] == "OUTPUT":
                    if net is not None:
                        driven.append(f"{name}/{pin} on {net}")
                    continue
                if suffix.startswith("dff_") and pin == "CLK":
                    continue
                allowed = [f"{prefix}lo"] if suffix.startswith("dff_") else [f"{prefix}lo", f"{prefix}hi"]
                if net not in allowed:
                    failures.append(f"input {name}/{pin} is on {net or 'no net'}, not on {' or '.join(allowed)}")
        if driven:
            print("  outputs: " + ", ".join(driven))
            failures.extend(f"spare output {item}" for item in driven)
        else:
            print("  outputs: none on a net")

        # Flop clocks
        for suffix in sorted(suffix for suffix in cells if suffix.startswith("dff_")):
            name = cells[suffix]
            net = connections.get((name, "CLK"))
            if net is None:
                failures.append(f"spare flop {name} has no clock")
                print(f"  clock of {suffix}: none")
                continue
            srams = [f"{instance}/{pin}" for instance, pin in layout["nets"][net] if instance != "PIN"
                     and masters.get(layout["components"][instance][0], {}).get("class") == "BLOCK"]
            registers = [instance for instance, pin in layout["nets"][net] if instance != "PIN" and pin == "CLK"
                         and FLOP_MASTER.match(layout["components"][instance][0]) and not SPARE_NAME.match(instance)]
            port, gates, problem = trace_clock(layout, masters, connections, net)
            if problem:
                failures.append(f"the clock of spare flop {name} ({net}) {problem}")
                print(f"  clock of {suffix}: {net}, {problem}")
                continue
            tree = f"gated through {', '.join(gates)}" if gates else "ungated"
            print(f"  clock of {suffix}: {net} ({len(registers)} registers) from {port}, {tree}")
            if srams:
                failures.append(f"spare flop {name} is on {net}, which holds SRAM clock pin {srams[0]}")
            if not registers:
                failures.append(f"spare flop {name} is on {net}, which clocks no register, so it is no leaf of the tree")
            if plan_groups and group in plan_groups:
                wanted = plan_groups[group][2]
                if wanted == "clk_reg" and port != "clk_reg":
                    failures.append(f"spare flop {name} is clocked from {port}, not clk_reg as planned")
                if wanted == "core_ungated" and (port != "clk_core" or gates):
                    failures.append(f"spare flop {name} is on the {tree} {port} tree, not on the ungated clk_core tree "
                                    f"as planned")

    if plan_groups:
        for group in sorted(set(plan_groups) - set(groups)):
            failures.append(f"planned group {group} ({plan_groups[group][0]}) is not in the layout")
        for group in sorted(set(groups) - set(plan_groups)):
            failures.append(f"group {group} is not in the plan")

    # CONTROL BLOCK DISTANCES
    registers = block_registers(layout)
    print(f"\nDistance from each control block to the nearest spare of each kind (um, limit {LIMIT:.0f})")
    print(f"{'block':12s} {'ref x':>7s} {'ref y':>7s} " + " ".join(f"{label:>11s}" for label, _ in DISTANCE_KINDS))
    for block, _, _, _, _ in BLOCKS:
        ref_x, ref_y, _ = registers[block]
        cells = []
        for label, kinds in DISTANCE_KINDS:
            places = [place for kind in kinds for place in spares_by_kind[kind]]
            nearest = min((distance(place, (ref_x, ref_y)) for place in places), default=float("inf"))
            cells.append(f"{nearest:11.2f}")
            if nearest > LIMIT:
                failures.append(f"{block}: the nearest {label} is {nearest:.2f} um away, over {LIMIT:.0f} um")
        print(f"{block:12s} {ref_x:7.2f} {ref_y:7.2f} " + " ".join(cells))

    # COVERAGE
    samples = row_samples(segments, layout["row_height"], SAMPLE_STEP)
    points = list(centroids.values())
    reach = nearest_distances(samples, points)
    worst = max(range(len(samples)), key=lambda index: reach[index])
    over = sum(1 for value in reach if value > COVERAGE_LIMIT)
    print(f"\nCoverage: {len(samples)} row samples, worst {reach[worst]:.2f} um from a group centroid at "
          f"({samples[worst][0]:.2f}, {samples[worst][1]:.2f}), {over} samples over {COVERAGE_LIMIT:.0f} um "
          f"(the grid's {LIMIT:.0f} um and the placer's {LEGALIZATION_MARGIN:.0f} um)")
    if reach[worst] > COVERAGE_LIMIT:
        failures.append(f"coverage: the row point ({samples[worst][0]:.2f}, {samples[worst][1]:.2f}) is "
                        f"{reach[worst]:.2f} um from the nearest group, over {COVERAGE_LIMIT:.0f} um ({over} samples over)")

    print()
    for failure in failures:
        print(f"FAIL: {failure}")
    print("SPARE REPORT FAIL" if failures else "SPARE REPORT PASS")
    return 1 if failures else 0


def cell_box(layout, masters, names):
    boxes = []
    units = layout["units"]
    for name in names:
        master, place = layout["components"][name]
        width, height = masters[master]["size"]
        if place[2] not in ("N", "S", "FN", "FS"):
            width, height = height, width
        x, y = place[0] / units, place[1] / units
        boxes.append((x, y, x + width, y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def main():
    parser = argparse.ArgumentParser(prog="spare_plan.py")
    modes = parser.add_subparsers(dest="mode", required=True)
    plan_parser = modes.add_parser("plan")
    plan_parser.add_argument("layout")
    plan_parser.add_argument("lef", nargs="+")
    report_parser = modes.add_parser("report")
    report_parser.add_argument("layout")
    report_parser.add_argument("lef", nargs="+")
    report_parser.add_argument("--groups")
    report_parser.add_argument("--used", nargs="*", default=[])
    arguments = parser.parse_args()
    try:
        if arguments.mode == "plan":
            return plan(arguments)
        return report(arguments)
    except SpareError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
