# ==============================================================================
# hold_drift.py
# Hold slack change between two routes of one block
# ==============================================================================

import argparse
import math
import sys

HEADER = ("corner", "mode", "period", "database", "spef")
PERCENTILES = (0.1, 1, 5, 50, 95, 99, 99.9)
BIN_EDGES = (-8, -6, -4, -2, -1, 0, 1, 2, 4, 6, 8)
SLACK_BANDS = (20, 50, 100, 200)


def fail(message):
    sys.exit(f"hold_drift: {message}")


# ------------------------------------------------------------------------------
# Dumps
# ------------------------------------------------------------------------------

def read_dump(path):
    header = {}
    endpoints = {}
    cells = {}
    counts = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if counts is not None:
                fail(f"{path}:{number}: lines after the end line")
            if kind in HEADER and len(fields) == 2:
                header[kind] = fields[1]
            elif kind == "endpoint" and len(fields) == 9:
                name, slack, arrival, required, start, driver, path_cells, path_nets = fields[1:]
                if name in endpoints:
                    fail(f"{path}:{number}: endpoint {name} appears twice")
                endpoints[name] = {
                    "slack": float(slack),
                    "arrival": float(arrival),
                    "required": float(required),
                    "start": start,
                    "driver": driver,
                    "cells": set(path_cells.split()),
                    "nets": set(path_nets.split()),
                }
            elif kind == "cell" and len(fields) == 4:
                cells[fields[1]] = (fields[2], set(fields[3].split()))
            elif kind == "end" and len(fields) == 3:
                counts = (int(fields[1]), int(fields[2]))
            else:
                fail(f"{path}:{number}: unexpected line")

    # A dump cut short by a failed session has no end line
    if counts is None:
        fail(f"{path}: no end line, the dump is incomplete")
    if counts != (len(endpoints), len(cells)):
        fail(f"{path}: end line gives {counts[0]} endpoints and {counts[1]} cells, "
             f"the dump holds {len(endpoints)} and {len(cells)}")
    missing = [key for key in HEADER if key not in header]
    if missing:
        fail(f"{path}: no {', '.join(missing)} line")
    if not endpoints:
        fail(f"{path}: no endpoints")
    return header, endpoints, cells


def check_pair(before, after):
    for key in ("corner", "mode", "period"):
        if before[key] != after[key]:
            fail(f"the dumps differ in {key}: {before[key]} and {after[key]}")
    if before["spef"] == after["spef"]:
        fail(f"both dumps read {before['spef']}")


# ------------------------------------------------------------------------------
# Touched endpoints
# ------------------------------------------------------------------------------

# A cell is changed when it was added, removed or given another master. Its
# nets carry a new load or driver, so an endpoint is touched when either of
# its worst paths holds such a cell or net, or when its driver differs.
def changed_cells(before_cells, after_cells):
    added = after_cells.keys() - before_cells.keys()
    removed = before_cells.keys() - after_cells.keys()
    resized = {name for name in before_cells.keys() & after_cells.keys()
               if before_cells[name][0] != after_cells[name][0]}
    return added, removed, resized


def touched_nets(cells, before_cells, after_cells):
    nets = set()
    for name in cells:
        for table in (before_cells, after_cells):
            if name in table:
                nets |= table[name][1]
    return nets


def is_touched(before, after, cells, nets):
    if before["driver"] != after["driver"]:
        return True
    for path in (before, after):
        if path["cells"] & cells or path["nets"] & nets:
            return True
    return False


# ------------------------------------------------------------------------------
# Statistics
# ------------------------------------------------------------------------------

def mean_and_deviation(values):
    mean = sum(values) / len(values)
    deviation = math.sqrt(sum((value - mean) ** 2 for value in values) / max(len(values) - 1, 1))
    return mean, deviation


def percentile(ordered, share):
    position = (len(ordered) - 1) * share / 100
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def print_distribution(title, rows, worst):
    print(f"\n{title}: {len(rows)} endpoints")
    if not rows:
        return
    changes = sorted(row[3] for row in rows)
    mean, deviation = mean_and_deviation(changes)
    print(f"  {'mean':>8s} {mean:8.2f} ps")
    print(f"  {'std':>8s} {deviation:8.2f} ps")
    print(f"  {'min':>8s} {changes[0]:8.2f} ps")
    for share in PERCENTILES:
        print(f"  {'p' + format(share, 'g'):>8s} {percentile(changes, share):8.2f} ps")
    print(f"  {'max':>8s} {changes[-1]:8.2f} ps")

    print(f"  {'change ps':>16s} {'endpoints':>9s}")
    edges = (-math.inf,) + BIN_EDGES + (math.inf,)
    for low, high in zip(edges, edges[1:]):
        count = sum(1 for change in changes if low <= change < high)
        print(f"  {f'{low:g} to {high:g}':>16s} {count:9d}")

    # Slack change is the arrival change less the required time change
    print(f"  {'before':>8s} {'after':>8s} {'change':>8s} {'arrival':>8s} {'required':>8s}  endpoint (worst {worst})")
    for name, slack_before, slack_after, change, arrival, required in sorted(rows, key=lambda row: row[3])[:worst]:
        print(f"  {slack_before:8.2f} {slack_after:8.2f} {change:8.2f} {arrival:8.2f} {required:8.2f}  {name}")


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Hold slack change per endpoint between two dumps of hold_drift.tcl")
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--near", type=float, default=20.0,
                    help="also report endpoints whose slack before is below this (ps)")
parser.add_argument("--margin", type=float, default=8.0,
                    help="hold margin of the repair (ps)")
parser.add_argument("--worst", type=int, default=10)
options = parser.parse_args()

before_header, before_endpoints, before_cells = read_dump(options.before)
after_header, after_endpoints, after_cells = read_dump(options.after)
check_pair(before_header, after_header)

# Hold buffers and resized cells add no endpoints, so the two sets must match
only_before = sorted(before_endpoints.keys() - after_endpoints.keys())
only_after = sorted(after_endpoints.keys() - before_endpoints.keys())
if only_before or only_after:
    fail(f"{len(only_before)} endpoints only before ({' '.join(only_before[:3])}) and "
         f"{len(only_after)} only after ({' '.join(only_after[:3])})")

added, removed, resized = changed_cells(before_cells, after_cells)
cells = added | removed | resized
nets = touched_nets(cells, before_cells, after_cells)

rows = []
touched = 0
for name, before in before_endpoints.items():
    after = after_endpoints[name]
    if is_touched(before, after, cells, nets):
        touched += 1
        continue
    rows.append((name, before["slack"], after["slack"], after["slack"] - before["slack"],
                 after["arrival"] - before["arrival"], after["required"] - before["required"]))

print(f"corner {before_header['corner']}, mode {before_header['mode']}, period {before_header['period']} ps")
print(f"before  {before_header['database']}  {before_header['spef']}")
print(f"after   {after_header['database']}  {after_header['spef']}")
print(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, "
      f"their nets {len(nets)}")
print(f"endpoints {len(before_endpoints)}, touched {touched}, compared {len(rows)}")

left = sum(1 for row in rows if row[1] < options.margin)
print(f"untouched endpoints below {options.margin:g} ps before {left}, after "
      f"{sum(1 for row in rows if row[2] < options.margin)}, below 0 ps after "
      f"{sum(1 for row in rows if row[2] < 0)}")

print_distribution("Hold slack change (after - before), untouched endpoints", rows, options.worst)
near = [row for row in rows if row[1] < options.near]
print_distribution(f"Same, slack before below {options.near:g} ps", near, options.worst)

# Short hold paths cross few nets, so the spread is given by slack before
print("\nChange by slack before, untouched endpoints")
print(f"  {'before ps':>14s} {'endpoints':>9s} {'mean':>7s} {'std':>7s} {'min':>7s} {'p1':>7s}")
bands = (-math.inf,) + SLACK_BANDS + (math.inf,)
for low, high in zip(bands, bands[1:]):
    changes = sorted(row[3] for row in rows if low <= row[1] < high)
    if not changes:
        print(f"  {f'{low:g} to {high:g}':>14s} {0:9d}")
        continue
    mean, deviation = mean_and_deviation(changes)
    print(f"  {f'{low:g} to {high:g}':>14s} {len(changes):9d} {mean:7.2f} {deviation:7.2f} "
          f"{changes[0]:7.2f} {percentile(changes, 1):7.2f}")

# Port delays count from the register nearest the mean clock arrival, which
# each session chooses again, so paths from ports move with that choice
print("\nChange by startpoint, untouched endpoints")
print(f"  {'startpoint':>14s} {'endpoints':>9s} {'mean':>7s} {'std':>7s} {'min':>7s} {'max':>7s}")
for kind, from_port in (("port", True), ("register", False)):
    changes = sorted(row[3] for row in rows if ("/" not in before_endpoints[row[0]]["start"]) == from_port)
    if not changes:
        print(f"  {kind:>14s} {0:9d}")
        continue
    mean, deviation = mean_and_deviation(changes)
    print(f"  {kind:>14s} {len(changes):9d} {mean:7.2f} {deviation:7.2f} {changes[0]:7.2f} {changes[-1]:7.2f}")

# Touched endpoints have no slack before the repair to compare with. Their
# slack after shows how many fell back below the repair's margin.
compared = {row[0] for row in rows}
repaired = sorted(after_endpoints[name]["slack"] for name in before_endpoints if name not in compared)
print(f"\nSlack after, touched endpoints: {len(repaired)}")
if repaired:
    below_margin = sum(1 for slack in repaired if slack < options.margin)
    below_zero = sum(1 for slack in repaired if slack < 0)
    print(f"  min {repaired[0]:.2f} ps, p1 {percentile(repaired, 1):.2f} ps, "
          f"p50 {percentile(repaired, 50):.2f} ps, "
          f"below {options.margin:g} ps {below_margin}, below 0 ps {below_zero}")
