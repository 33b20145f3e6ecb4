"""Nets whose pins or wires differ between two routed DEF files of the same design."""

import re
import sys


def read_nets(path):
    nets = {}
    inside = False
    name = None
    with open(path) as layout:
        for line in layout:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return nets
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1)
                nets[name] = []
            if name is None:
                raise SystemExit(f"FAIL: {path}: a line outside any net in NETS: {line.strip()}")
            nets[name].append(line.strip())
    raise SystemExit(f"FAIL: {path} has no complete NETS section")


def split(lines):
    text = " ".join(lines)
    head, _, wires = text.partition("+ ROUTED")
    pins = sorted(re.findall(r"\( (\S+ \S+) \)", head.split("+")[0]))
    return pins, wires


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: rerouted.py START.def FINAL.def")
    start = read_nets(sys.argv[1])
    final = read_nets(sys.argv[2])
    removed = sorted(set(start) - set(final))
    added = sorted(set(final) - set(start))
    new_pins = []
    moved = []
    for name in sorted(set(start) & set(final)):
        if start[name] == final[name]:
            continue
        start_pins, start_wires = split(start[name])
        final_pins, final_wires = split(final[name])
        if start_pins != final_pins:
            new_pins.append(name)
        elif start_wires != final_wires:
            moved.append(name)
    print(f"Rerouted nets: {len(new_pins) + len(moved)} of {len(start)} start nets, "
          f"{len(new_pins)} with changed pins, {len(moved)} with the same pins; {len(added)} new nets, {len(removed)} removed")
    for label, names in (("changed pins", new_pins), ("same pins, new wires", moved), ("new", added), ("removed", removed)):
        for name in names:
            print(f"  {label}: {name}")


if __name__ == "__main__":
    main()
