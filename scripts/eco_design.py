"""Write the design description of a patched copy, its paths taken from the project root."""

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("root", nargs="?", default="")
# a copy made from another copy names that one's folder in every path
parser.add_argument("--strip", default="")
arguments = parser.parse_args()
root = arguments.root.rstrip("/")
strip = arguments.strip.rstrip("/")


def moved(path):
    if strip:
        if not path.startswith(strip + "/"):
            sys.exit(f"eco_design.py: {path} is not under {strip}")
        path = path[len(strip) + 1:]
    return f"{root}/{path}" if root else path


with open(arguments.source) as handle:
    design = json.load(handle)

design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench[key]]

json.dump(design, sys.stdout, indent=2)
print()
