"""Point a patched copy's design.json at the copy's own files, as seen from the project's root."""

import json
import os
import sys

copy = sys.argv[1]
path = os.path.join(copy, "design.json")
design = json.load(open(path))

# Sources, bench and model come from the copy; the specification and the flow's settings stay the project's.
design["files"] = [os.path.join(copy, name) for name in design["files"]]
design["inc"] = [os.path.join(copy, name) for name in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [os.path.join(copy, name) for name in bench[key]]
design["model"] = os.path.join(copy, design["model"])

for name in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
    if not os.path.exists(name):
        sys.exit(f"{path}: {name} is missing from the copy")
json.dump(design, open(path, "w"), indent=2)
print(f"{path}: {len(design['files'])} sources and {len(bench['files'])} bench files in {copy}")
