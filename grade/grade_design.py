"""Sets the grade's clk_core period in the copy's design description, which every bench run then takes."""
import json
import sys

PERIOD_NS = 0.909

path = sys.argv[1]
design = json.load(open(path))

core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(core) != 1:
    sys.exit(f"{path}: no single clk_core clock")
core[0]["period_ns"] = PERIOD_NS
core[0]["target_ns"] = PERIOD_NS

with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
