import pathlib
import re
import sys

source = pathlib.Path(sys.argv[1])
suffix = sys.argv[2]
target = pathlib.Path(sys.argv[3])

files = sorted(source.glob("rtl/*.sv")) + sorted(source.glob("tb/models/*.v"))
if not files:
    sys.exit(f"FAIL: no RTL in {source}")
texts = {path: path.read_text() for path in files}

# MODULE AND PACKAGE NAMES
# Every name that the release declares gets the suffix, so that two releases build into one simulation. The kit's cells
# keep their names, and both copies use the same models.
names = set()
for text in texts.values():
    names.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", text, re.M))
pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")

# The kit models its cells in RVT only. An LVT or SLVT cell has the same function, so it is simulated with the RVT model.
cell_pattern = re.compile(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b(\s)")

# COPY
target.mkdir(parents=True, exist_ok=True)
for old in target.glob("*"):
    old.unlink()

# The package is compiled first, as in the design's file list.
order = sorted(files, key=lambda path: (path.stem != "rxeq_pkg", path.name))
listing = []
for path in order:
    renamed = target / (path.stem + suffix + path.suffix)
    text = pattern.sub(lambda match: match.group(1) + suffix, texts[path])
    renamed.write_text(cell_pattern.sub(r"\1R\2", text))
    listing.append(str(renamed))
(target / "files.f").write_text("\n".join(listing) + "\n")
print(f"{len(files)} files and {len(names)} names renamed with {suffix} in {target}")
