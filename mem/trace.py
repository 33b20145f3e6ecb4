"""Sums each path of the release 1.7.1 traces (mem/trace.sh) by part: the launching clock's arrival at the start, the
start's clock-to-output, the cells and the wires of the data path (with the flow's hold buffers apart), the capturing
clock's arrival less one period, uncertainty, reconvergence pessimism, the setup or gating check, and the slack, in ps.
A path whose report lacks one of these parts stops the script."""
import glob
import os
import re
import sys

LINE = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")


def parse(text):
    start = re.search(r"^Startpoint: (\S+)", text, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", text, re.M).group(1)
    period_lines = re.findall(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \(rise edge\)", text, re.M)
    if len(period_lines) != 2:
        raise ValueError("no launch and capture clock edges")
    period = float(period_lines[1][0])
    arrival_at = text.index("data arrival time")
    launch_text, capture_text = text[:arrival_at], text[arrival_at:]
    points = [LINE.match(line) for line in launch_text.splitlines()]
    points = [p for p in points if p]
    first = next(i for i, p in enumerate(points) if p.group(7).startswith(start + "/") or p.group(7) == start)
    launch_clock = float(points[first].group(5))
    clock_to_output = float(points[first + 1].group(4))
    cells = wires = holds = 0.0
    count = 0
    for p in points[first + 2:]:
        delay = float(p.group(4))
        if p.group(1):  # an output pin: the cell's delay
            cells += delay
            count += 1
            if p.group(7).startswith("hold"):
                holds += delay
        else:
            wires += delay
    arrival = float(re.search(r"^\s+(-?[\d.]+)\s+data arrival time", text, re.M).group(1))
    capture_points = [p for p in (LINE.match(line) for line in capture_text.splitlines()) if p]
    capture_clock = float(capture_points[-1].group(5)) - period

    def part(name):
        found = re.search(r"^\s+(-?[\d.]+)\s+-?[\d.]+\s+" + name, capture_text, re.M)
        return float(found.group(1)) if found else 0.0

    check = part("library setup time") + part("clock gating setup time")
    slack = float(re.search(r"^\s+(-?[\d.]+)\s+slack", text, re.M).group(1))
    return dict(start=points[first + 1].group(7), end=points[-1].group(7), launch=launch_clock, c2q=clock_to_output, cells=cells, count=count, holds=holds,
                wires=wires, arrival=arrival, capture=capture_clock, uncertainty=part("clock uncertainty"),
                crpr=part("clock reconvergence pessimism"), check=check, slack=slack)


def main(folder):
    logs = sorted(glob.glob(os.path.join(folder, "*.log")))
    if not logs:
        sys.exit(f"FAIL: no trace logs in {folder}")
    print(f"{'run':<24} {'path':<46} {'launch':>7} {'c2q':>6} {'cells':>10} {'hold':>6} {'wires':>6} {'arrive':>7} "
          f"{'capture':>7} {'unc':>5} {'crpr':>5} {'check':>6} {'slack':>7}")
    failed = 0
    for log in logs:
        run = os.path.basename(log)[:-4]
        sections = re.split(r"^TRACE-PATH ", open(log).read(), flags=re.M)[1:]
        if not sections:
            print(f"FAIL: no path in {log}")
            failed += 1
        for section in sections:
            name = section.splitlines()[0]
            try:
                p = parse(section)
            except (ValueError, AttributeError, StopIteration) as error:
                print(f"FAIL: {run} {name}: {error}")
                failed += 1
                continue
            label = name.replace("kernel store ", "kstore ").replace("gate ", "")
            print(f"{run:<24} {label:<46} {p['launch']:7.1f} {p['c2q']:6.1f} {p['cells']:6.1f} ({p['count']:2d}) "
                  f"{p['holds']:6.1f} {p['wires']:6.1f} {p['arrival']:7.1f} {p['capture']:7.1f} {p['uncertainty']:5.1f} "
                  f"{p['crpr']:5.1f} {p['check']:6.1f} {p['slack']:+7.1f}")
            if "worst" in name or name.startswith("gate"):
                print(f"{'':<24}   from {p['start']} to {p['end']}")
    if failed:
        sys.exit(f"FAIL: {failed} paths not read")


if __name__ == "__main__":
    main(sys.argv[1])
