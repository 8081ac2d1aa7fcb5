# ==============================================================================
# design.py
# Design description of the ECO revision
# ==============================================================================

"""Writes the ECO revision's design description from the base revision's.

The patched RTL and bench lie in a copy under the build folder, so their
paths are moved there, and the fairness run continues with the cases named
by the optional third argument (the override's cases by default, none when
it is empty).
"""

import json
import sys

source, target = sys.argv[1], sys.argv[2]
fairness_cases = sys.argv[3] if len(sys.argv) > 3 else "+class7"

with open("design.json") as handle:
    design = json.load(handle)


def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{source}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

# The sign-off allows twelve bench runs and the base revision has twelve, so
# a revision's own cases follow the fairness run instead of adding a run.
if fairness_cases:
    plusargs = design["bench"]["plusargs"]
    host = plusargs.index("+test=fairness")
    plusargs[host] += f" {fairness_cases}"

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
