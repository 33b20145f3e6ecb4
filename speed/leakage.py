"""Standard-cell leakage of a placed layout at one corner, from its cell types: each cell's leakage is the mean of its
Liberty leakage over the listed input states (VDD side), summed by threshold voltage. The same cells' twins in SLVT give
what the grade's SLVT share would cost. Macros and fill, tap and tie cells without a leakage entry are counted apart."""
import gzip
import re
import sys
from collections import Counter, defaultdict

VTS = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT"}


def read_leakage(paths):
    leakage = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell, body in re.findall(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)', text, re.S):
            values = [float(value) for value, pin in
                      re.findall(r'leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([-\d.eE+]+)\s*;[^}]*?related_pg_pin\s*:\s*(\w+)', body)
                      if pin == "VDD"]
            if values:
                leakage[cell] = sum(values) / len(values)
    return leakage


def vt_of(master):
    match = re.search(r"_ASAP7_75t(_R|_L|_SL)$", master)
    return VTS[match.group(1)] if match else None


def main():
    def_path, libs = sys.argv[1], sys.argv[2:]
    leakage = read_leakage(libs)
    if not leakage:
        sys.exit("FAIL: no leakage read from the libraries")
    text = open(def_path).read()
    block = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not block:
        sys.exit(f"FAIL: no COMPONENTS in {def_path}")
    masters = Counter(re.findall(r"\n\s*- \S+ (\S+)", block.group(1)))
    counts = Counter()
    power = defaultdict(float)
    twin = 0.0
    unknown = Counter()
    for master, count in masters.items():
        vt = vt_of(master)
        if vt is None:
            unknown["macro or other"] += count
            continue
        if master not in leakage:
            unknown[master] += count
            continue
        counts[vt] += count
        power[vt] += count * leakage[master]
        slvt = re.sub(r"_ASAP7_75t(_R|_L|_SL)$", "_ASAP7_75t_SL", master)
        twin += count * leakage.get(slvt, leakage[master])
    cells = sum(counts.values())
    print(f"Leakage of {def_path}: {cells} standard cells with leakage entries")
    for vt in ("RVT", "LVT", "SLVT"):
        print(f"Leakage {vt:5} {counts[vt]:6d} cells ({100.0 * counts[vt] / cells:5.2f}%), {power[vt] * 1e-9:.4f} mW")
    total = sum(power.values())
    print(f"Leakage total {total * 1e-9:.4f} mW; the same cells all in SLVT {twin * 1e-9:.4f} mW, so a 25% SLVT share "
          f"of these cells at their mean would add about {0.25 * (twin - total) * 1e-9:.4f} mW")
    for name, count in sorted(unknown.items()):
        print(f"Leakage not counted: {count} x {name}")


if __name__ == "__main__":
    main()
