"""Writes a bad copy of a 1.6 layout for the floorplan check: two sample pins swapped, and the notch of the first
draft (90.3 x 60.2 um, the whole L scaled) in the placement blockage and the flow configuration."""
import re
import sys

layout, config, out = sys.argv[1:4]
DRAFT_NOTCH = (90.3, 60.2)
SWAPPED = ("smp_data[0]", "smp_data[1]")

text = open(layout).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
corner = (die[2] - round(DRAFT_NOTCH[0] * units), die[3] - round(DRAFT_NOTCH[1] * units))

# SAMPLE PINS
places = {}
for name in SWAPPED:
    match = re.search(r"^    - " + re.escape(name) + r" \+ NET .*?\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", text,
                      re.M | re.S)
    if not match:
        sys.exit(f"FAIL: {layout} has no placed pin {name}")
    places[name] = match
first, second = (places[name] for name in SWAPPED)
if first.start() > second.start():
    first, second = second, first


def place(match, other):
    whole = match.group(0)
    tail = f"+ {match.group(1)} ( {match.group(2)} {match.group(3)} ) {match.group(4)} ;"
    return whole[: len(whole) - len(tail)] + f"+ {other.group(1)} ( {other.group(2)} {other.group(3)} ) {other.group(4)} ;"


text = (text[: first.start()] + place(first, second) + text[first.end(): second.start()] + place(second, first)
        + text[second.end():])

# NOTCH
placement = re.compile(r"^(    - PLACEMENT RECT \( )(\d+) (\d+)( \) \( " + f"{die[2]} {die[3]}" + r" \) ;)", re.M)
text, count = placement.subn(lambda match: f"{match.group(1)}{corner[0]} {corner[1]}{match.group(4)}", text)
if count != 1:
    sys.exit(f"FAIL: {layout} has {count} placement blockages at the die's northeast corner, not one")
open(f"{out}/layout.def", "w").write(text)

lines = []
found = False
for line in open(config):
    if re.match(r"^\s*export\s+FLOORPLAN_NOTCH\s*=", line):
        line = f"export FLOORPLAN_NOTCH = {corner[0] / units:.3f} {corner[1] / units:.3f}\n"
        found = True
    lines.append(line)
if not found:
    sys.exit(f"FAIL: {config} sets no FLOORPLAN_NOTCH")
open(f"{out}/config.mk", "w").write("".join(lines))
print(f"Bad copy: {SWAPPED[0]} and {SWAPPED[1]} swapped, notch from ({corner[0] / units:.3f}, {corner[1] / units:.3f})")
