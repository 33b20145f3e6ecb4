"""Power of a signed-off layout by kind, SRAM, clock region and unit, from the sign-off command's own output folder."""
import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_activity(path):
    # Each line sets the transitions per second and the share of time high of one pin or port.
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for line in path.open():
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
        elif line.startswith("set "):
            fail(f"unparsed activity line: {line.strip()}")
    return activity


def clock_energy_pj(liberty):
    # Mean of the clock pin's rise and fall energy, flat over slew in the SRAM views.
    text = liberty.read_text()
    pin = text[text.index("pin(clk)"):]
    pin = pin[pin.index("internal_power"):pin.index("pin(", 10)]
    values = [float(value) for value in re.findall(r'values \("([\d.]+),', pin)][:2]
    if len(values) != 2:
        fail(f"no clock pin energy in {liberty}")
    return sum(values) / 2


def unit_of(name):
    if re.match(r"^(clkbuf|clknet|clk_trunk|clk_tap|clk_macro)", name) or "_delay_" in name:
        return "clock tree buffers"
    if re.match(r"^(rebuffer|hold|split|input|output|wire|max_length|place|remap|load_slew|port_buffer|scan_in_buffer|"
                r"scan_out_buffer|scan_out_gate)", name):
        return "repair and port buffers"
    if re.match(r"^_\d+_$", name):
        return "unnamed logic"
    if name.startswith("spare_g"):
        return "spare cells"
    if name.startswith(("FILLER", "TAP", "PHY", "decap")):
        return "fill, taps and end caps"
    return name.split(".")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="the sign-off command's folder of one run")
    parser.add_argument("--limits", type=Path, required=True, help="the locked limits, for the fixed SRAM powers")
    parser.add_argument("--macro-lib", type=Path, required=True, help="an SRAM's timing view, for its clock pin energy")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    report_path = args.signoff / "report.json"
    table_path = args.signoff / "power" / "instances.tsv"
    activity_path = args.signoff / "activity" / "activity.tcl"
    for path in (report_path, table_path, activity_path, args.limits, args.macro_lib):
        if not path.is_file():
            fail(f"missing {path}")
    report = json.load(report_path.open())
    figures = report.get("figures", {})
    kinds = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
             "leakage_power_mw", "workload_ns"]
    for kind in kinds:
        if kind not in figures:
            fail(f"figure {kind} missing from {report_path}")
    fixed = tomllib.load(args.limits.open("rb"))["power"]["macro_mw"]
    activity = read_activity(activity_path)
    clock_rate = activity.get("clk_core")
    if not clock_rate:
        fail("no activity on clk_core")
    energy = clock_energy_pj(args.macro_lib)

    rows = []
    header = None
    for line in table_path.open():
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            continue
        if len(fields) != 6:
            fail(f"unparsed instance line: {line.strip()}")
        rows.append((fields[0], fields[1], *map(float, fields[2:])))

    # KIND
    total = figures["power_mw"]
    srams = [row for row in rows if row[1] in fixed]
    fixed_total = sum(fixed[row[1]] for row in srams)
    print(f"Power breakdown {args.label}".rstrip())
    print()
    print(f"  {'kind':44s} {'mW':>8s} {'share':>7s}")
    for kind, label in [("clock_power_mw", "clock network"), ("sequential_power_mw", "sequential"),
                        ("combinational_power_mw", "combinational")]:
        print(f"  {label:44s} {figures[kind]:8.3f} {100 * figures[kind] / total:6.1f}%")
    liberty_macro = figures["macro_power_mw"] - fixed_total
    print(f"  {'macros, fixed power of the specification':44s} {fixed_total:8.3f} {100 * fixed_total / total:6.1f}%")
    print(f"  {'macros, their timing views':44s} {liberty_macro:8.3f} {100 * liberty_macro / total:6.1f}%")
    print(f"  {'total':44s} {total:8.3f}")
    print(f"  {'of which leakage':44s} {figures['leakage_power_mw']:8.3f}")
    print(f"  Workload {figures['workload_ns']:.1f} ns; clk_core {clock_rate / 2e6:.1f} MHz of edges in it.")

    # SRAMS
    print()
    print(f"  {'SRAM':26s} {'macro':16s} {'clock runs':>10s} {'view (mW)':>10s} {'fixed':>7s} {'at toggles':>11s} "
          f"{'at full rate':>12s}")
    for name, cell, internal, switching, leakage, all_power in sorted(srams):
        rate = activity.get(f"{name}.clk")
        if rate is None:
            fail(f"no activity on {name}.clk")
        charged = energy * rate * 1e-9
        full = energy * clock_rate * 1e-9
        print(f"  {name:26s} {cell:16s} {100 * rate / clock_rate:9.1f}% {1000 * all_power:10.3f} {fixed[cell]:7.2f} "
              f"{charged:11.3f} {full:12.3f}")
    print(f"  Clock pin energy {energy:.3f} pJ an edge; 'at toggles' is that energy at the clock pin's simulated "
          "transitions, 'at full rate' at clk_core's.")

    # CLOCK REGIONS
    print()
    print(f"  {'clock gate':36s} {'clock runs':>10s}")
    for pin in sorted(pin for pin in activity if pin.endswith(".GCLK")):
        print(f"  {pin[:-5]:36s} {100 * activity[pin] / clock_rate:9.1f}%")

    # UNITS
    units = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, all_power in rows:
        unit = unit_of(name)
        units[unit][0] += 1
        units[unit][1] += 1000 * all_power
        if cell in fixed:
            units[unit][2] += 1000 * all_power
    print()
    print(f"  {'unit (instance names)':36s} {'cells':>7s} {'mW':>8s} {'SRAM views':>10s}")
    for unit, (count, power, sram) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"  {unit:36s} {count:7d} {power:8.3f} {sram:10.3f}")
    print(f"  {'total of the instance table':36s} {len(rows):7d} {sum(unit[1] for unit in units.values()):8.3f} "
          f"{sum(unit[2] for unit in units.values()):10.3f}")
    print("  A unit's row holds its named registers and macros; logic that synthesis left unnamed and repair buffers "
          "have rows of their own.")


if __name__ == "__main__":
    main()
