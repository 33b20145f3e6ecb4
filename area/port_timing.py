"""Port timing of a block's Liberty model, by port group: the largest setup and hold constraint of the inputs and the
largest clock-to-output delay of the outputs, each over every table entry, with its clock.

Usage: port_timing.py MODEL.lib [MODEL.lib ...]

Used to compare the timing models of two releases that the chip top places in turn. A model without a timed port in a
group, or a table that does not parse, stops the script with an error rather than printing a blank.
"""
import re
import sys

GROUPS = ("smp_", "dec_", "reg_", "scan_")
KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock to output"}


def blocks(text, start):
    """The text of the brace block that opens at or after start, and the index past it."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index], index + 1
    raise ValueError("unbalanced braces")


def table_max(block, names):
    values = []
    for name in names:
        for match in re.finditer(name + r"\s*\([^)]*\)\s*\{\s*values\s*\(([^;]*)\)\s*;", block):
            numbers = re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", match.group(1))
            if not numbers:
                raise ValueError(f"a {name} table without values")
            values.extend(float(number) for number in numbers)
    return max(values) if values else None


def port_timing(path):
    text = open(path).read()
    worst = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z_][\w\[\]]*)"?\s*\)', text):
        name = match.group(1)
        group = next((prefix for prefix in GROUPS if name.startswith(prefix)), None)
        if group is None:
            continue
        body, _ = blocks(text, match.end())
        position = 0
        while True:
            found = re.search(r"\btiming\s*\(\s*\)", body[position:])
            if not found:
                break
            timing, end = blocks(body, position + found.end())
            position = end
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            clock = re.search(r'related_pin\s*:\s*"?(\w+)"?', timing)
            if not kind or kind.group(1) not in KINDS or not clock:
                continue
            label = KINDS[kind.group(1)]
            names = ("cell_rise", "cell_fall") if label == "clock to output" else ("rise_constraint", "fall_constraint")
            value = table_max(timing, names)
            if value is None:
                raise ValueError(f"{path}: {name} has a {kind.group(1)} arc without a table")
            key = (group, label, clock.group(1))
            if key not in worst or value > worst[key][0]:
                worst[key] = (value, name)
    for group in GROUPS:
        if not any(key[0] == group for key in worst):
            raise ValueError(f"{path}: no timed port in the group {group}*")
    return worst


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        print(f"Port timing of {path} (largest table entry, ps)")
        for (group, label, clock), (value, name) in sorted(port_timing(path).items()):
            print(f"  {group + '*':7s} {label:16s} {clock:9s} {value:8.1f}  at {name}")


if __name__ == "__main__":
    main()
