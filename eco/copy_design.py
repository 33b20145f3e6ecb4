"""Writes the design description of the patched copy, with every path under the copy's folder."""
import json
import sys

copy = sys.argv[1].rstrip("/")
design = json.load(open(f"{copy}/design.json"))


def under_copy(path):
    return f"{copy}/{path}"


design["files"] = [under_copy(path) for path in design["files"]]
design["inc"] = [under_copy(path) for path in design["inc"]]
design["spec"] = under_copy(design["spec"])
design["model"] = under_copy(design["model"])
design["flow"]["sdc"] = [under_copy(path) for path in design["flow"]["sdc"]]

bench = design["bench"]
bench["files"] = [under_copy(path) for path in bench["files"]]
bench["inc"] = [under_copy(path) for path in bench["inc"]]
bench["data"] = [under_copy(path) for path in bench["data"]]

# The bench reads its vectors from the copy's own folder.
bench["plusargs"] = [f"{args} +cases={copy}/tests/cases" for args in bench["plusargs"]]

json.dump(design, sys.stdout, indent=2)
print()
