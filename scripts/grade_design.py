#!/usr/bin/env python3
# ==============================================================================
# grade_design.py
# Design description of a speed grade
# ==============================================================================

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--period-ns", type=float, required=True)
args = parser.parse_args()

with open(args.source) as handle:
    design = json.load(handle)

clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    raise SystemExit(f"{args.source}: expected one clk entry, found {len(clocks)}")
clocks[0]["period_ns"] = args.period_ns
clocks[0]["target_ns"] = args.period_ns

with open(args.target + ".part", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

os.replace(args.target + ".part", args.target)
