#!/usr/bin/env python3
"""Design file of the parity-squash revision"""

import json
import sys

root, path = sys.argv[1:3]
with open(path) as source:
    design = json.load(source)


def moved(files):
    return [f"{root}/{name}" for name in files]


# point the sources, the bench and the model into the copy
design["files"] = moved(design["files"])
design["inc"] = moved(design.get("inc") or [])
bench = design["bench"]
for key in ("files", "inc", "data"):
    if bench.get(key):
        bench[key] = moved(bench[key])
design["model"] = f"{root}/{design['model']}"

json.dump(design, sys.stdout, indent=2)
print()
