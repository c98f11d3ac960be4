"""Write the design description of a patched copy, its paths taken from the project root."""

import json
import sys

source, root = sys.argv[1], sys.argv[2].rstrip("/")


def moved(path):
    return f"{root}/{path}"


with open(source) as handle:
    design = json.load(handle)

design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench[key]]

json.dump(design, sys.stdout, indent=2)
print()
