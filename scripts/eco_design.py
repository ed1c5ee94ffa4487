# ==============================================================================
# eco_design.py : design file of the ECO revision's source copy
# ==============================================================================

import json
import sys

source_design, source_dir = sys.argv[1], sys.argv[2].rstrip("/")

with open(source_design) as handle:
    design = json.load(handle)


def moved(path):
    return f"{source_dir}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])

json.dump(design, sys.stdout, indent=2)
print()
