# ==============================================================================
# design.py
# Design description of the ECO revision
# ==============================================================================

"""Writes the ECO revision's design description from the base revision's.

The patched RTL and bench lie in a copy under the build folder, so their
paths are moved there, and the bench gains the override's run.
"""

import json
import sys

source, target = sys.argv[1], sys.argv[2]

with open("design.json") as handle:
    design = json.load(handle)


def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{source}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["plusargs"].append("+test=class7")
design["model"] = moved(design["model"])

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
